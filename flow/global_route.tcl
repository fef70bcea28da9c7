# Global route alone, to judge a layout before detailed routing

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corners shift_balance
set_propagated_clock [all_clocks]

set_dont_use $DONT_USE_CELLS
set reports $RESULTS_DIR/reports

# Global route as the routing stage does
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"
clock_report $reports/global_route_clocks.rpt
slack_report $reports/global_route_slack.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/global_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/global_route_paths.rpt
report_design_area

# Repair on the global routes as the routing stage does, and time again
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route after repair: slow setup [corner_slack slow max], fast hold [corner_slack fast min]"
slack_report $reports/global_route_repaired_slack.rpt
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $reports/global_route_repaired_paths.rpt
report_design_area

save_stage global_route
