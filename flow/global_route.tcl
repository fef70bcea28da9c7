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
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/global_route_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/global_route_paths.rpt
report_design_area

save_stage global_route
