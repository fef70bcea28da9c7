# Worst setup path of each architectural group

source flow/settings.tcl
source flow/common.tcl
set ::clock_tree_built 1
set database [expr {[info exists ::env(MEASURE_DB)] ? $::env(MEASURE_DB) : "build/flow/final.odb"}]
set spef [file rootname $database].spef

# Slow corner alone, functional mode, extracted wires
foreach file [concat $LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty $file
}
read_db $database
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
read_spef $spef

# Groups by where their paths start and end
set groups [list \
  "worst path of the design" {-sort_by_slack -group_path_count 1} \
  "channel entry read to the compare-update" \
    [list -from [get_cells u_arbiter.u_table.u_macro] -to [get_cells u_arbiter.*]] \
  "compare-update on the registered entry" \
    [list -from [get_cells u_arbiter.entry*] -to [get_cells u_arbiter.*]] \
  "filter way read through the bank mux to the hit register" \
    [list -from [get_cells u_filter.u_way*_bank*.u_macro]] \
  "512-bit line gather to the stash registers" \
    [list -from [get_cells u_stage.u_*.u_macro] -to [get_cells u_injector.*]] \
  "stash port" \
    [list -through [get_ports stash_*]] \
  "AXI4-Lite inputs" \
    [list -from [get_ports axil_* -filter "direction == input"]] \
  "AXI4-Lite outputs" \
    [list -to [get_ports axil_* -filter "direction == output"]] \
]

# Report slack, both ends and their clock arrivals
foreach {name selection} $groups {
  with_output_to_variable text {report_checks -path_delay max {*}$selection -digits 1 -format full}
  set start ""
  set end ""
  set slack ""
  set latencies {}
  foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      lappend latencies $delay
    }
  }
  if {$slack eq ""} {
    puts "$name: no path found"
    continue
  }
  lassign $latencies launch capture
  puts [format "%s: %s ps, %s -> %s, launch clock %s ps, capture clock %s ps" $name $slack $start $end \
    [expr {$launch eq "" ? "-" : $launch}] [expr {$capture eq "" ? "-" : $capture}]]
}
