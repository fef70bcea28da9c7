# Fill and final views

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corners eco "" $RESULTS_DIR/eco.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $RESULTS_DIR/reports

# Trim the schedule on the routed wires. The tree's estimates put the long
# tap wires slower than extraction finds them, so a tap that lands over
# 10 ps early moves its buffers to RVT, and one that lands late to SLVT.
# The flavours share one footprint, so no wire changes.
set core_mean [mean [dict values [dict get [register_arrivals core_clk] slow]]]
foreach row [read_schedule] {
  lassign $row pattern clock offset path
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || ![string match $pattern $name]} {
      continue
    }
    set pin [get_pins $name/clk]
    set far [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
    set near [[driver_iterm [[$far findITerm A] getNet]] getInst]
    foreach buffer [list $far $near] {
      set error [expr {[clock_arrival $pin slow] - $core_mean - $offset}]
      if {abs($error) <= 10.0} {
        break
      }
      set master [[$buffer getMaster] getName]
      set flavour [expr {$error < 0 ? "R" : "SL"}]
      unset_dont_touch [get_cells [$buffer getName]]
      $buffer swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _$flavour]]
      set_dont_touch [get_cells [$buffer getName]]
    }
    puts [format "%s: %.1f ps from plan" $name [expr {[clock_arrival $pin slow] - $core_mean - $offset}]]
  }
}

# Lift the blockages of the sites at the ends of the spare clusters
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_*_tie_low $name] || [string match spare_*_flop $name]} {
    set box [$inst getBBox]
    set x [expr {[string match *_tie_low $name] ? [$box xMin] - $site_width : [$box xMax]}]
    dict set spare_ends [list $x [$box yMin]] 1
  }
}
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] == $site_width && [dict exists $spare_ends [list [$box xMin] [$box yMin]]]} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "blockages lifted at the ends of the spare clusters: $lifted of [dict size $spare_ends]"
if {$lifted != [dict size $spare_ends]} {
  error "the spare clusters have [dict size $spare_ends] end sites, but $lifted blockages were found there"
}

# Fill every row gap, the taps stay
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Final database, DEF and netlist; the netlist leaves out the fill
save_stage final
write_verilog -remove_cells $FILL_CELLS $RESULTS_DIR/final.v

# Timing on extracted wires at both corners
set_via_resistance
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/final.spef
}
clock_report $reports/final_clocks.rpt
slack_report $reports/final_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/final_paths.rpt
report_design_area
