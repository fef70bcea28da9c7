# Liberty check against flat timing

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/view_ports.tcl

# Run settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set view [setting VIEWS_NAME loggia_mdi]
set corner [setting VIEWS_CORNER slow]
set side [setting VIEWS_SIDE flat]
set folder [setting VIEWS_DIR build/views_check]
set handoff [setting VIEWS_HANDOFF build/handoff]
set views_sdc [setting VIEWS_SDC $handoff/${view}_views.sdc]
set flat_arcs $folder/arcs_flat_$corner.tsv
puts "measuring the $side timing at the $corner corner"

# Two arcs agree within 1% or 2 ps
set share 0.01
set floor_ps 2.0

# Measure with every timed port at zero delay from its clock and without
# uncertainty, so that each slack reads as one arc of the model
proc zero_port_delays {} {
  foreach port [get_ports *] {
    set clock [port_clock [get_full_name $port]]
    if {$clock eq ""} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay -clock $clock 0 $port
    } else {
      set_output_delay -clock $clock 0 $port
    }
  }
}

# Worst slack of the paths that a port starts or ends, or an empty string
proc port_slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from $port -path_delay $side -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arcs of every timed port: {port check} -> {slack arc}. An input's setup
# arc is the clock period less its slack and its hold arc the slack's
# negative; an output's late and early arcs are its arrival times.
proc measure_arcs {} {
  set arcs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set clock [port_clock $name]
    if {$clock eq ""} {
      continue
    }
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
      set checks [list setup max $period -1 hold min 0 -1]
    } else {
      set checks [list clock_to_output_late max $period -1 clock_to_output_early min 0 1]
    }
    foreach {check side offset sign} $checks {
      set slack [port_slack $port $side]
      if {$slack eq ""} {
        continue
      }
      # Compare the AXI4-Lite outputs without the credit for the clock
      # tree that they share with cfg_clk_out, which the model can't carry
      if {$::side eq "flat" && $clock eq "cfg_clk_out" && [get_property $port direction] eq "output"} {
        set credit [path_pessimism -to $port -path_delay $side]
        set slack [expr {$slack - $credit}]
        if {$credit > $::credit} {
          set ::credit $credit
          set ::credit_port "$name $check"
        }
      }
      dict set arcs [list $name $check] [list $slack [expr {$offset + $sign * $slack}]]
    }
  }

  # Forwarded clock: the arrival of each edge at cfg_clk_out
  set times [edge_arrivals [get_ports cfg_clk_out] cfg_clk_out]
  foreach check {rise_early rise_late fall_early fall_late} time $times {
    dict set arcs [list cfg_clk_out forwarded_$check] [list [expr {-$time}] $time]
  }
  return $arcs
}

# Libraries of the corner
set libraries [dict get [list slow $LIB_FILES fast $FAST_LIB_FILES] $corner]
foreach file [concat $libraries $ADDITIONAL_LIBS] {
  read_liberty $file
}

if {$side eq "flat"} {
  set database [setting VIEWS_DB build/flow/final.odb]
  puts "reading $database"
  read_db $database

  # Constraints as the model writer takes them. It leaves out the
  # exceptions with -to or -through, and the port delays and uncertainty
  # give way to the measurement's.
  set sdc $folder/flat_$corner.sdc
  set file [open $sdc w]
  foreach command [sdc_commands $views_sdc] {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name in {set_input_delay set_output_delay set_clock_uncertainty}} {
      continue
    }
    if {$name in {set_max_delay set_min_delay set_false_path set_multicycle_path}
        && [regexp {\s-(to|through)\s} $command]} {
      continue
    }
    puts -nonewline $file $command
  }
  close $file
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  zero_port_delays

  # Extract the routed wires afresh and read them back
  source $SET_RC_TCL
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $folder/flat_$corner.spef
  read_spef $folder/flat_$corner.spef

  set credit 0.0
  set arcs [measure_arcs]
  if {$credit > 0} {
    puts [format "NOTE credit: the AXI4-Lite outputs are compared without the credit for the clock tree that they share with cfg_clk_out, up to %.1f ps (%s)" $credit $credit_port]
  }
  set file [open $flat_arcs w]
  dict for {key value} $arcs {
    puts $file [join [concat $key $value] \t]
  }
  close $file
  puts "saved $flat_arcs with [dict size $arcs] arcs"
  exit 0
}

# Model side: the block's Liberty in a top of its own
set model [setting VIEWS_LIB $handoff/${view}_$corner.lib]
puts "reading $model"
read_liberty $model
set top $folder/liberty_top_$corner.v
write_top $top liberty_top loggia_mdi u_block [liberty_ports $model]
read_verilog $top
link_design liberty_top

# Clocks, loads and derates of the block's constraints. The forwarded
# clock comes from core_clk through the model's own arc.
foreach command [sdc_select $views_sdc {set_units create_clock set_load set_timing_derate}] {
  if {![string match {*\[get_lib_cells*} $command]} {
    eval $command
  }
}
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 2 [get_pins u_block/cfg_clk_out]
set_propagated_clock [all_clocks]
zero_port_delays

# The model gives the AXI4-Lite arcs against core_clk, whose every second
# edge is an edge of cfg_clk_out. Paths between the two take two core
# periods for setup and hold at the launching edge.
set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]

set arcs [measure_arcs]

# Compare each arc with the flat one
if {![file exists $flat_arcs]} {
  puts "FAIL arcs: no flat timing in $flat_arcs"
  exit 1
}
set flat {}
set file [open $flat_arcs]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name check slack arc
  dict set flat [list $name $check] [list $slack $arc]
}
close $file
puts "comparing [dict size $arcs] arcs of the model with [dict size $flat] flat arcs"

set missing {}
set worst {}
set faults {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $arcs]]] {
  lassign $key name check
  set group [regsub {_(early|late|rise_early|rise_late|fall_early|fall_late)$} $check ""]
  if {![dict exists $arcs $key] || ![dict exists $flat $key]} {
    set where [expr {[dict exists $arcs $key] ? "in the model alone" : "in the flat timing alone"}]
    lappend missing "$check of $name $where"
    continue
  }
  lassign [dict get $flat $key] flat_slack flat_arc
  lassign [dict get $arcs $key] model_slack model_arc
  set difference [expr {$flat_slack - $model_slack}]
  set tolerance [expr {max($floor_ps, $share * abs($flat_arc))}]
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $name $flat_arc $model_arc]
  }
  if {abs($difference) > $tolerance} {
    dict lappend faults $group [format "%s %s: model %.1f ps, flat %.1f ps" $name $check $model_arc $flat_arc]
  }
}

# Verdicts
set failures 0
if {[llength $missing]} {
  puts "FAIL arcs: [llength $missing] arcs are on one side only"
  foreach item [lrange $missing 0 9] {
    puts "  $item"
  }
  incr failures
} else {
  puts "PASS arcs: every timed port has the same arcs in the model as in the flat timing"
}
foreach group {setup hold clock_to_output forwarded} {
  if {![dict exists $worst $group]} {
    puts "FAIL $group: no arc measured"
    incr failures
    continue
  }
  lassign [dict get $worst $group] difference name flat_arc model_arc
  set detail [format "worst difference %+.2f ps at %s (model %.1f ps, flat %.1f ps)" $difference $name $model_arc $flat_arc]
  if {[dict exists $faults $group]} {
    set items [dict get $faults $group]
    puts "FAIL $group: [llength $items] arcs differ by more than 1% or 2 ps, $detail"
    foreach item [lrange $items 0 9] {
      puts "  $item"
    }
    incr failures
  } else {
    puts "PASS $group: within 1% or 2 ps, $detail"
  }
}
puts "liberty check at the $corner corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
