# Abstract check, timing at the top

source flow/settings.tcl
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
set folder [setting VIEWS_DIR build/views_check]
set handoff [setting VIEWS_HANDOFF build/handoff]
set model [setting VIEWS_LIB $handoff/${view}_$corner.lib]
set views_sdc [setting VIEWS_SDC $handoff/${view}_views.sdc]
set skew [setting VIEWS_SKEW $handoff/${view}_skew_$corner.tsv]
# Setup must be met at the slow corner and hold at the fast one
set required [dict get {slow setup fast hold} $corner]
puts "timing $model at the top, $corner corner"

# Libraries of the corner and the block's model
set libraries [dict get [list slow $LIB_FILES fast $FAST_LIB_FILES] $corner]
foreach file $libraries {
  read_liberty $file
}
read_liberty $model
set ports [liberty_ports $model]

# Stand-in registers of the top: launching registers for the block's
# inputs and capturing ones for its outputs, one a bit, on the clock
# that the interface's budgets count from. The AXI4-Lite master's clock
# is buffered from cfg_clk_out, so that the pin drives a load like the
# one in the block's constraints.
set register DFFHQNx1_ASAP7_75t_R
set internal {}
set lines [list "  wire cfg_clock;" "  BUFx12_ASAP7_75t_L u_cfg_clock_buffer (.A(cfg_clk_out), .Y(cfg_clock));"]
set standins {}
foreach name [lsort [dict keys $ports]] {
  set interface [port_interface $name]
  if {$interface eq ""} {
    continue
  }
  lappend internal $name
  lassign [dict get $ports $name] direction msb lsb
  set bits {}
  if {$msb eq ""} {
    lappend bits ""
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend bits $bit
    }
  }
  set clock [dict get $interfaces $interface clock]
  set net [expr {$clock eq "cfg_clk_out" ? "cfg_clock" : $clock}]
  foreach bit $bits {
    set signal [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
    set instance [expr {$bit eq "" ? "u_standin_$name" : "u_standin_${name}_$bit"}]
    if {$direction eq "input"} {
      lappend lines "  $register $instance (.CLK($net), .D(standin_data), .QN($signal));"
    } else {
      lappend lines "  $register $instance (.CLK($net), .D($signal), .QN());"
    }
    if {[port_lookup [list untimed $untimed_ports] $signal] eq ""} {
      lappend standins [list $instance $signal $interface $direction]
    }
  }
}
set top $folder/abstract_top_$corner.v
write_top $top abstract_top loggia_mdi u_block $ports $internal [list {standin_data input} $lines]
read_verilog $top
link_design abstract_top
puts "top of [llength $standins] stand-in registers around the block"

# Clocks and loads of the block's constraints on the top's ports, and
# the forwarded clock from core_clk through the model's arc
foreach command [sdc_select $views_sdc {set_units create_clock set_clock_uncertainty set_load}] {
  eval $command
}
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 2 [get_pins u_block/cfg_clk_out]
set_propagated_clock [all_clocks]

# Derate the block's delay arcs as sign-off derates its cells. Its setup
# and hold arcs already hold the derates.
set_timing_derate -early 0.95 -cell_delay [get_cells u_block]
set_timing_derate -late 1.05 -cell_delay [get_cells u_block]

# The model gives the AXI4-Lite arcs against core_clk, whose every second
# edge is an edge of cfg_clk_out. Paths between the two take two core
# periods for setup and hold at the launching edge.
set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]

# Mean register arrival of the block at this corner. The MAC and L2
# stand-ins hang on the clock ports, so their budgets count from that
# arrival, to which a top's tree would balance their clocks.
set means {}
set file [open $skew]
while {[gets $file line] >= 0} {
  lassign [split $line \t] sinks clock arrival
  if {$sinks eq "registers"} {
    dict set means $clock $arrival
  }
}
close $file
dict set means cfg_clk_out 0.0
foreach clock {core_clk mac_clk} {
  if {![dict exists $means $clock]} {
    puts "FAIL arrival: no mean arrival of $clock in $skew"
    exit 1
  }
}
puts "budgets count from core_clk at [dict get $means core_clk] ps and mac_clk at [dict get $means mac_clk] ps"

# Budgets: each stand-in launches or needs its data at the interface's
# delay from that arrival, or for AXI4-Lite from the pin of cfg_clk_out.
# The budget takes the place of a launching stand-in's own clock-to-output
# delay, which would otherwise reach the block first on hold paths.
foreach standin $standins {
  lassign $standin instance signal interface direction
  set clock [dict get $interfaces $interface clock]
  set mean [dict get $means $clock]
  lassign [dict get $interfaces $interface $direction] late early
  set options [list -clock $clock]
  if {$clock eq "cfg_clk_out"} {
    lappend options -reference_pin [get_pins u_block/cfg_clk_out]
  }
  if {$direction eq "input"} {
    set_disable_timing -from CLK -to QN [get_cells $instance]
    set_input_delay {*}$options -max [expr {$mean + $late}] [get_pins $instance/QN]
    set_input_delay {*}$options -min [expr {$mean + $early}] [get_pins $instance/QN]
  } else {
    set_output_delay {*}$options -max [expr {$late - $mean}] [get_pins $instance/D]
    set_output_delay {*}$options -min [expr {$early - $mean}] [get_pins $instance/D]
  }
}

# Forwarded clock at the AXI4-Lite master
set failures 0
if {[catch {edge_arrivals [get_pins u_block/cfg_clk_out] cfg_clk_out} times] || [lindex $times 1] <= 0} {
  puts "FAIL forwarded: cfg_clk_out reaches the AXI4-Lite master with no delay through the block"
  incr failures
} else {
  puts [format "PASS forwarded: cfg_clk_out rises %.1f to %.1f ps after core_clk" {*}[lrange $times 0 1]]
}

# Worst slack of every port path, setup and hold, by interface
set worst {}
set unconstrained {}
foreach standin $standins {
  lassign $standin instance signal interface direction
  set pin [get_pins u_block/$signal]
  foreach side {max min} check {setup hold} {
    set slack ""
    foreach path [find_timing_paths -through $pin -path_delay $side -sort_by_slack] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      lappend unconstrained "$signal $check"
      continue
    }
    if {![dict exists $worst $interface $check] || $slack < [lindex [dict get $worst $interface $check] 0]} {
      dict set worst $interface $check [list $slack $signal]
    }
  }
}

# Verdicts
if {[llength $unconstrained]} {
  puts "FAIL unconstrained: [llength $unconstrained] port checks have no path"
  foreach item [lrange $unconstrained 0 9] {
    puts "  $item"
  }
  incr failures
} else {
  puts "PASS unconstrained: every port bit has a setup and a hold path"
}
dict for {interface checks} $worst {
  foreach check {setup hold} {
    if {![dict exists $checks $check]} {
      continue
    }
    lassign [dict get $checks $check] slack signal
    set detail [format "%s worst %s slack %+.1f ps at %s" $interface $check $slack $signal]
    if {$check ne $required} {
      puts "NOTE $check: $detail"
    } elseif {$slack < 0} {
      puts "FAIL $check: $detail"
      incr failures
    } else {
      puts "PASS $check: $detail"
    }
  }
}
puts "abstract timing at the $corner corner: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
