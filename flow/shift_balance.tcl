# Clock balance in shift mode

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corners cts constraints/shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $RESULTS_DIR/reports
estimate_parasitics -placement

# Registers of each functional tree, found from their clock mux
set members {core_clk {} mac_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set domain [clock_domain $inst]
  if {[dict exists $members $domain]} {
    dict lappend members $domain [get_pins [$inst getName]/CLK]
  }
}

# Mean arrival of scan_clk at some register clock pins, at the slow corner
proc shift_mean {pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin slow]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [mean $values]
}

# In shift mode each clock mux passes scan_clk, which reaches the muxes of
# mac_clk and cfg_clk, near the south edge, well before the core_clk
# registers behind the central root. Delay scan_clk into those two muxes
# until their registers meet the core_clk ones, so that shift paths
# between the trees hold. Functional timing does not pass these cells.
set core_mean [shift_mean [dict get $members core_clk]]
set report [open $reports/shift_balance.rpt w]
puts $report [format "core_clk registers %.1f ps" $core_mean]
foreach {domain mux} {mac_clk u_mac_clock_mux.u_mux cfg_clk u_cfg_clock_mux.u_mux} {
  set pins [dict get $members $domain]
  set gap [expr {$core_mean - [shift_mean $pins]}]
  set added 0
  while {$gap > 10.0 && $added < 24} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/B1] \
      -buffer_name scan_delay_$domain -net_name scan_delay_net_$domain
    incr added
    estimate_parasitics -placement
    set last $gap
    set gap [expr {$core_mean - [shift_mean $pins]}]
    # Stop where the next cell would overshoot by more than it gains
    if {$gap < ($last - $gap) / 2.0} {
      break
    }
  }
  puts $report [format "%s registers %.1f ps after %d delay cells" $domain [expr {$core_mean - $gap}] $added]
}
close $report

# Repair hold in shift mode, where the ports' minimum delays count from
# the mean arrival. The reset ports' buffer trees stay as they are: their
# bound in functional mode leaves no room for delay, and in shift the
# resets are held by the tester. Whether the repair also pads the ends
# that meet its margin is a setting of each configuration.
set kept {}
foreach port {core_rst_n mac_rst_n cfg_rst_n} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend kept [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
}
foreach name $kept {
  set_dont_touch [get_nets $name]
}
repair_timing -hold -hold_margin 10 {*}$SHIFT_HOLD_OPTIONS
foreach name $kept {
  unset_dont_touch [get_nets $name]
}

# Legalize the delay cells and hold buffers
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
check_placement -verbose

save_stage shift_balance
