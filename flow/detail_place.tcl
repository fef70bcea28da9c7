# Detailed placement

source flow/settings.tcl
source flow/common.tcl
open_stage stitch

set_dont_use $DONT_USE_CELLS
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design

# Legalize
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Run the grade's own timing steps on the legal placement
if {[info exists DETAIL_PLACE_TIMING_TCL]} {
  source $DETAIL_PLACE_TIMING_TCL
}

# Timing at the slow corner in functional mode
estimate_parasitics -placement
set reports $RESULTS_DIR/reports
report_design_area
report_worst_slack -max > $reports/detail_place_slack.rpt
report_tns >> $reports/detail_place_slack.rpt
report_worst_slack -min >> $reports/detail_place_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/detail_place_paths.rpt
set sram_report [open $reports/detail_place_sram.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {kind pins} [list read [get_pins $name/rd_out*] input [get_pins $name/*_in*]] {
    set slack [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
    puts $sram_report [format "%-32s %-6s %8.1f" $name $kind $slack]
  }
}
close $sram_report
report_checks -path_delay max -through [get_pins *u_macro/rd_out*] -group_path_count 3 -digits 1 \
  >> $reports/detail_place_sram.rpt
set port_report [open $reports/detail_place_ports.rpt w]
foreach {interface direction ports} {
  mac from {rx*} stash from {stash_ready} stash to {stash_*} axil from {axil_*} axil to {axil_*}
  scan from {scan_in*} scan to {scan_out*}
} {
  set pins [get_ports $ports -filter "direction == [dict get {from input to output} $direction]"]
  set path [lindex [find_timing_paths -$direction $pins -path_delay max] 0]
  puts $port_report [format "%-6s %-5s %8.1f  %s" $interface $direction [get_property $path slack] \
    [get_full_name [get_property $path [dict get {from startpoint to endpoint} $direction]]]]
}
close $port_report

save_stage detail_place
