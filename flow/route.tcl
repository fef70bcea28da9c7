# Global and detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corners shift_balance
set_propagated_clock [all_clocks]

set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set reports $RESULTS_DIR/reports

# Global route, with a quarter of each layer kept for the detailed router
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"

# Keep the input ports' own buffers through the repairs below, which can
# otherwise move a load onto a port net, where sign-off wants a buffer
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [string match scan_in* [$bterm getName]]} {
    continue
  }
  lappend port_nets [string map {[ \\[ ] \\]} [$net getName]]
}
set_dont_touch [get_nets $port_nets]

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3 {*}$ROUTE_HOLD_OPTIONS
# Repair slew again, the scan enable tree included: case analysis holds
# scan_en in this mode, which hides its tree from repair, and sign-off
# judges its slew all the same
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [get_nets $port_nets]

# Buffer each scan input at its port. Delay cells here to mend the
# shift-mode hold of these paths cost up to 234 ps of setup in func mode,
# where the same paths have only the default input budget.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set index [string map {[ _ ] {}} $name]
  set net_name [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $net_name] \
    -buffer_name scan_port_buffer_$index -net_name scan_port_net_$index
}

set_dont_touch [get_cells scan_port_*]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
clock_report $reports/route_global_clocks.rpt
slack_report $reports/route_global_slack.rpt

# Detailed route
# The SRAM pins lie off the M4 track grid, so tracks are let move to them
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -spread_off_track
check_antennas -report_file $reports/route_antennas.rpt

save_stage route

# Timing on extracted wires
set_via_resistance
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/route.spef
}

# Run the grade's own clock steps on the extracted wires
if {[info exists ROUTE_CLOCK_TCL]} {
  source $ROUTE_CLOCK_TCL
  save_stage route
}
clock_report $reports/route_clocks.rpt
slack_report $reports/route_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/route_paths.rpt
