# Hand-off views of one corner

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/view_ports.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set header $::env(HANDOFF_HEADER)
set view $::env(HANDOFF_NAME)

# Libraries of this corner alone. With both loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the top.
set libraries [dict get [list slow $LIB_FILES fast $FAST_LIB_FILES] $corner]
foreach file [concat $libraries $ADDITIONAL_LIBS] {
  read_liberty $file
}
read_db $RESULTS_DIR/final.odb

# Constraints without the driving cells, which the timing model would
# otherwise count into every arc from an input, and with the budgets of
# the period as numbers
set views_sdc $handoff/${view}_views.sdc
set copy [open $views_sdc w]
foreach command [sdc_resolved $SDC_FILE] {
  if {![string match set_driving_cell* $command]} {
    puts -nonewline $copy $command
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and read them back. The timer sees no wires
# from the extraction itself until its SPEF is read.
source $SET_RC_TCL
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_via_resistance
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff/${view}_$corner.spef
read_spef $handoff/${view}_$corner.spef

# Skew schedule as built: the mean arrival at the registers of each clock,
# then each scheduled macro with its offset from that mean
set schedule [open $handoff/${view}_skew_$corner.tsv w]
puts $schedule "# Skew schedule at the $corner corner as built, in ps"
puts $schedule "sinks\tclock\tarrival_ps\toffset_ps\tplan_ps\tpath"
set means {}
foreach clock {core_clk mac_clk cfg_clk} {
  dict set means $clock [mean_clock_arrival $clock]
  puts $schedule [format "registers\t%s\t%.1f\t0.0\t0\tmean arrival at the registers" $clock [dict get $means $clock]]
}
set block [ord::get_db_block]
foreach row [read_schedule] {
  lassign $row pattern clock offset path
  if {[dict exists $means $pattern]} {
    puts $schedule [format "%s registers\t%s\t%.1f\t%.1f\t%d\t%s" $pattern $clock [dict get $means $pattern] \
      [expr {[dict get $means $pattern] - [dict get $means $clock]}] $offset $path]
    continue
  }
  foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set master [[$block findInst $inst] getMaster]
    if {![$master isBlock] || ![string match $pattern $inst]} {
      continue
    }
    lassign [edge_arrivals [get_pins $inst/clk] $clock] early late
    set arrival [expr {($early + $late) / 2.0}]
    puts $schedule [format "%s\t%s\t%.1f\t%.1f\t%d\t%s" $inst $clock $arrival \
      [expr {$arrival - [dict get $means $clock]}] $offset $path]
  }
}
close $schedule

# Timing model of this corner. The writer counts the derates into the
# setup and hold arcs but not into the delay arcs, which the top derates
# as it does its own cells.
set model $handoff/${view}_$corner.lib
write_timing_model -library_name ${view}_$corner $model
set file [open $model]
set text [read $file]
close $file

# Measure the pessimism that the worst setup and hold arc of each
# AXI4-Lite input shares with cfg_clk_out inside the block
set pessimism {}
foreach port [get_ports axil_* -filter "direction == input"] {
  dict set pessimism [get_full_name $port] [list [arc_pessimism $port max] [arc_pessimism $port min]]
}

# Add an amount to every value of the named tables of a timing group
proc shift_tables {group tables amount} {
  set result ""
  while {[regexp -indices {(\w+)\(\w+\) \{\s*values\(([^;]*)\);} $group match name values]} {
    append result [string range $group 0 [expr {[lindex $values 0] - 1}]]
    set body [string range $group {*}$values]
    if {[string range $group {*}$name] in $tables} {
      set pieces {}
      foreach piece [split $body \"] {
        if {[regexp {^[-0-9.,e]+$} $piece]} {
          set piece [join [lmap value [split $piece ,] {format %.2f [expr {$value + $amount}]}] ,]
        }
        lappend pieces $piece
      }
      set body [join $pieces \"]
    }
    append result $body
    set group [string range $group [expr {[lindex $values 1] + 1}] end]
  }
  return $result$group
}

# Take that pessimism off the setup and hold arcs of the AXI4-Lite
# inputs. A top sees cfg_clk_out and the model's arcs apart, and can't
# remove it itself. The outputs keep it: their early and late delays,
# which the top reads as a minimum and a maximum, would cross.
dict for {name amounts} $pessimism {
  set start [string first "    pin(\"$name\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $name in $model"
  }
  set pin [string range $text $start $end]
  foreach {type amount} [list setup_rising [lindex $amounts 0] hold_rising [lindex $amounts 1]] {
    set at [string first "timing_type : $type;" $pin]
    if {$at < 0} {
      continue
    }
    set first [string last "      timing() \{" $pin $at]
    set last [expr {[string first "\n      \}\n" $pin $at] + 8}]
    set group [shift_tables [string range $pin $first $last] {rise_constraint fall_constraint} [expr {-$amount}]]
    set pin [string replace $pin $first $last $group]
  }
  set text [string replace $text $start $end $pin]
}
puts "took the shared pessimism off the arcs of [dict size $pessimism] AXI4-Lite inputs"

# Measure the forwarded clock without derates at several loads. The
# model gives cfg_clk_out no arc of its own, so a top could not time
# AXI4-Lite against it.
unset_timing_derate
set port [get_ports cfg_clk_out]
set loads {1 5 10 20 40}
set arcs {}
foreach load $loads {
  set_load $load $port
  lassign [edge_arrivals $port cfg_clk_out] rise_early rise_late fall_early fall_late
  dict lappend arcs early_rise $rise_early
  dict lappend arcs early_fall $fall_early
  dict lappend arcs late_rise $rise_late
  dict lappend arcs late_fall $fall_late
  dict lappend arcs rise_slew [get_property $port slew_max_rise]
  dict lappend arcs fall_slew [get_property $port slew_max_fall]
}

# Write the forwarded clock's arc into the model: a rising-edge arc from
# core_clk, with the early times in the group with an sdf_cond as the
# writer has them
proc table {kind values} {
  return "        $kind\(cfg_clk_out_load\) \{\n values(\"[join [lmap value $values {format %.2f $value}] ,]\");\n        \}"
}
set groups {}
foreach side {early late} {
  set lines [list "      timing() \{" "        related_pin : \"core_clk\";" "        timing_type : rising_edge;"]
  if {$side eq "early"} {
    lappend lines "        sdf_cond : \"1'b1\";"
  }
  lappend lines [table cell_rise [dict get $arcs ${side}_rise]] [table rise_transition [dict get $arcs rise_slew]]
  lappend lines [table cell_fall [dict get $arcs ${side}_fall]] [table fall_transition [dict get $arcs fall_slew]]
  lappend lines "      \}"
  lappend groups [join $lines \n]
}

# Index the tables by the load that a top sees, which adds the pin's
# own capacitance in the model to the load outside
set start [string first "    pin(\"cfg_clk_out\") \{" $text]
if {$start < 0 || ![regexp -start $start {\n\s+capacitance : ([0-9.]+);} $text -> capacitance]} {
  error "no pin cfg_clk_out in $model"
}
set index [lmap load $loads {format %.4f [expr {$load + $capacitance}]}]
set template "  lu_table_template(cfg_clk_out_load) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $index ,]\");\n  }\n"
set at [string first "  lu_table_template(" $text]
set text [string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]
set start [string first "    pin(\"cfg_clk_out\") \{" $text]
set end [string first "\n    \}\n" $text $start]
set text [string replace $text $end $end "\n[join $groups \n]\n"]

# Put the project's header in place of the writer's first line
proc headed {text header open close} {
  set first [string first \n $text]
  if {[string match "*generated-by*" [string range $text 0 $first]]} {
    set text [string range $text [expr {$first + 1}] end]
  }
  return "$open $header$close\n$text"
}
set file [open $model w]
puts -nonewline $file [headed $text $header "/*" " */"]
close $file

# Abstract and netlist, once. The abstract blocks every layer that the
# block uses over its whole area, so that the top keeps out of it.
if {$corner eq "slow"} {
  set lef $handoff/$view.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts -nonewline $file [headed $text $header "#" ""]
  close $file
  write_verilog -remove_cells $FILL_CELLS $handoff/$view.v

  # Functional constraints of the grade, with the budgets as numbers
  set copy [open $handoff/func.sdc w]
  foreach command [sdc_resolved $SDC_FILE] {
    puts -nonewline $copy $command
  }
  close $copy
}
