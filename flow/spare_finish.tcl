# Final views of a metal-only fix

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

set out $::env(FIX_BUILD)
set reports $out/reports
file mkdir $reports
set_thread_count $NUM_CORES

# Both corners, then the spliced layout
define_corners slow fast
foreach file [concat $LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner slow $file
}
foreach file [concat $FAST_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner fast $file
}
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $out/spliced.def
set block [ord::get_db_block]

# Database, DEF and netlist; the netlist leaves out the fill
save_stage final
write_verilog -remove_cells $FILL_CELLS $out/final.v

# Timing on extracted wires at both corners
read_sdc $SDC_FILE
source $SET_RC_TCL
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_via_resistance
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
set_propagated_clock [all_clocks]
clock_report $reports/final_clocks.rpt
slack_report $reports/final_slack.rpt

# The paths through the changed nets
set file [open $out/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
set pins {}
foreach name $changed {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
}
report_checks -path_delay max -scenes slow -through $pins -group_path_count 10 -digits 1 \
  -fields {cap slew} > $reports/changed_paths.rpt
report_checks -path_delay min -scenes fast -through $pins -group_path_count 10 -digits 1 \
  -fields {cap slew} >> $reports/changed_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/final_paths.rpt
