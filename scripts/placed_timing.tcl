# Timing by path group, placed, on global routes or routed

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "$RESULTS_DIR/detail_place.odb"}]
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT) : ""}]

# Slow corner, functional mode. A placed design is timed on estimated
# wires with ideal clocks, each scheduled macro at its offset; a design
# with its clock tree on global routes with the clocks propagated, and a
# routed design on the parasitics that MEASURE_SPEF names.
set routed [expr {[info exists ::env(MEASURE_WIRES)] && $::env(MEASURE_WIRES) eq "global"}]
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
foreach file [concat $LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty $file
}
read_db $database
if {$routed || $spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $SDC_FILE
source $SET_RC_TCL
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set block [ord::get_db_block]
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  puts "measuring $database at $::env(CORE_CLK_PERIOD) ps, propagated clocks, parasitics from $spef"
} elseif {$routed} {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
  set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
  global_route
  estimate_parasitics -global_routing
  puts "measuring $database at $::env(CORE_CLK_PERIOD) ps, propagated clocks on global routes"
} else {
  estimate_parasitics -placement
  puts "measuring $database at $::env(CORE_CLK_PERIOD) ps, ideal clocks with the scheduled macro offsets"
  set_schedule_latency
}

# Groups by where their paths start and end
set groups [list \
  "injector queue check" [list -to [get_cells u_injector.queue_drop*]] \
  "channel entry read" [list -from [get_cells u_arbiter.u_table.u_macro] -to [get_cells u_arbiter.*]] \
  "compare-update loop" [list -from [get_cells u_arbiter.entry*] -to [get_cells u_arbiter.*]] \
  "ring state" [list -from [get_cells u_injector.u_rings.*] -to [get_cells u_injector.*]] \
  "line address to the output" [list -from [get_cells u_injector.line_address*] -to [get_cells u_injector.u_output.*]] \
  "register writes to the rings" [list -from [get_cells u_cfg.*] -to [get_cells u_injector.u_rings.*]] \
  "stash_ready into the output" [list -from [get_ports stash_ready]] \
  "filter way read" [list -from [get_cells u_filter.u_way*_bank*.u_macro]] \
  "line gather" [list -from [get_cells u_stage.u_*.u_macro] -to [get_cells u_injector.*]] \
  "stash outputs" [list -to [get_ports stash_* -filter "direction == output"]] \
  "scan inputs" [list -from [get_ports scan_in*]] \
  "reset ports" [list -from [get_ports {core_rst_n mac_rst_n cfg_rst_n}]] \
  "AXI4-Lite ports" [list -through [get_ports axil_*]] \
  "whole design" {} \
]

# Report worst slack, total negative slack and failing endpoints, with
# the worst path's ends
proc endpoint_unit {name} {
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "ports"}]
}
set lines {}
foreach {name selection} $groups {
  set worst [lindex [find_timing_paths {*}$selection -path_delay max -sort_by_slack] 0]
  if {$worst eq ""} {
    lappend lines [format "%-28s no path" $name]
    continue
  }
  set failing [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  lappend lines [format "%-28s WNS %7.1f ps  TNS %9.1f ps  %5d failing endpoints  %s -> %s" $name \
    [get_property $worst slack] $total [llength $failing] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set unit [endpoint_unit [get_full_name [get_property $path endpoint]]]
  dict incr units $unit
}
lappend lines "failing endpoints by unit: [join [lmap {unit count} $units {format "%s %d" $unit $count}] {, }]"

# Cell area and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lappend lines [format "cells %d, cell area %.1f um2, utilization %.2f%%" [llength [$block getInsts]] $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

foreach line $lines {
  puts $line
}
if {$report_file ne ""} {
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
}

# Worst paths in full, for reading
report_checks -path_delay max -sort_by_slack -group_path_count 12 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
