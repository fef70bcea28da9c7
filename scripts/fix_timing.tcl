# Timing of a metal-only fix's new paths

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

set database $::env(MEASURE_DB)
set spef_slow $::env(MEASURE_SPEF_SLOW)
set spef_fast $::env(MEASURE_SPEF_FAST)
set mode $::env(MEASURE_MODE)
set spares [expr {[info exists ::env(MEASURE_SPARES)] ? $::env(MEASURE_SPARES) : ""}]

# Both corners on the given parasitics, in one mode
set_thread_count $NUM_CORES
define_corners slow fast
foreach file [concat $LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner slow $file
}
foreach file [concat $FAST_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner fast $file
}
read_db $database
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
read_sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $SDC_FILE}]
set_propagated_clock [all_clocks]
puts "measuring $database in mode $mode on $spef_slow and $spef_fast"

# Registers whose inputs the fix joins: the read data hold and the merge
# of bits 0, 1 and 6, and the interrupt
set joined {}
foreach bit {0 1 6} {
  lappend joined {*}[get_pins "u_cfg.axil_rdata\\\[$bit\\\]*/D u_cfg.reg_write_data\\\[$bit\\\]*/D"]
}
lappend joined {*}[get_pins u_cfg.irq_register*/D]
set groups [list "read and interrupt registers" [list -to $joined]]

# The used spares, and the flop among them: paths into the flag, out of
# it, and through the new read and interrupt terms
if {$spares ne ""} {
  set file [open $spares]
  set used {}
  foreach line [split [string trim [read $file]] \n] {
    lappend used [lindex $line 0]
  }
  close $file
  set flop [lsearch -inline $used *_flop]
  set gates [lsearch -all -inline -not $used *_flop]
  if {$mode eq "shift"} {
    lappend groups "into the flag's scan input" [list -to [get_pins $flop/SI]] \
      "out of the flag, shift" [list -from [get_cells $flop]]
  } else {
    lappend groups "into the flag" [list -to [get_pins $flop/D]] \
      "out of the flag" [list -from [get_cells $flop]] \
      "through the spare gates" [list -through [get_cells $gates]]
  }
}
lappend groups "whole design" {}

proc worst {selection delay scene} {
  set path [lindex [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  return [list [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {name selection} $groups {
  lassign [worst $selection max slow] setup setup_from setup_to
  lassign [worst $selection min fast] hold hold_from hold_to
  puts [format "%-28s setup SS %7s ps  %s -> %s" $name $setup $setup_from $setup_to]
  puts [format "%-28s hold FF  %7s ps  %s -> %s" "" $hold $hold_from $hold_to]
}
