# Clock tree synthesis

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
open_corners detail_place

set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
set reports $RESULTS_DIR/reports
estimate_parasitics -placement

# Use LVT for the clock cells that the RTL places: muxes, divider,
# its buffer and the clock gates
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_*_clock_mux.* $name] || [string match u_cfg_divider.* $name] || [string match ICG* $master]} {
    set lvt [[ord::get_db] findMaster [regsub {_(R|SL)$} $master _L]]
    if {$lvt ne "NULL"} {
      $inst swapMaster $lvt
    }
  }
}

# Take the SRAM clock pins and the divider flop off the clock net. The
# tree builder would put them on one macro tree that lands late; they are
# hung on the built tree below, each at its scheduled arrival.
set hung {}
foreach inst [$block getInsts] {
  set pin ""
  if {[[$inst getMaster] isBlock]} {
    set pin clk
  } elseif {[string match u_cfg_divider.divided* [$inst getName]]} {
    set pin CLK
  }
  if {$pin ne ""} {
    set iterm [$inst findITerm $pin]
    dict set hung [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "sinks taken off the tree: [dict size $hung]"

# Keep the divider's own clock mux off the tree too; it joins the output
# of the core_clk port buffer once the tree is built
set divider_mux [$block findInst u_divider_clock_mux.u_mux]
set divider_mux_input [$divider_mux findITerm A1]
$divider_mux_input disconnect

# Put the divider beside the core_clk port: its mux, the divider flop, the
# gates at its D pin and before its buffer, the buffer and the cfg_clk mux,
# so that cfg_clk starts from the port buffer and not from the core_clk
# root at the centre. The cfg_clk tree is then built from there.
set divider_name [lsearch -inline [dict keys $hung] u_cfg_divider.*]
set divider [$block findInst $divider_name]
set divider_buffer [$block findInst u_cfg_divider.u_buffer]
$divider_buffer swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set cluster [list $divider_mux [$block findInst u_divider_clock_mux.u_select_inverter] $divider $divider_buffer]
foreach net [list [[$divider findITerm QN] getNet] [[$divider findITerm D] getNet] [[$divider_buffer findITerm A] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $cluster && ![[$inst getMaster] isSequential] && ![string match SI [[$iterm getMTerm] getName]]} {
      lappend cluster $inst
    }
  }
}
lappend cluster [$block findInst u_cfg_clock_mux.u_mux]
foreach inst [lrange $cluster 4 end-1] {
  set master [[$inst getMaster] getName]
  if {[regexp {^INVx\d+_ASAP7_75t_} $master]} {
    $inst swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_L]
  }
}
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$port_pin getBBox]
set core_box [$block getCoreArea]
set row [dbu 0.27]
set offset 1
foreach inst $cluster {
  $inst setLocation [expr {[$port_box xMax] + [dbu 5.0]}] [expr {[$core_box yMin] + $offset * $row}]
  $inst setPlacementStatus PLACED
  incr offset
}
puts "divider cluster beside the core_clk port: [lmap inst $cluster {$inst getName}]"

# Build the trees of core_clk, mac_clk and cfg_clk below their clock muxes
# with LVT buffers. The skew bound keeps the tree builder from spending
# skew on data paths, which would blur the schedule. Copies of the clock
# muxes would put a second root ahead of the one the taps below use.
set tree_skew 60
set tree_slew 70
clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER \
  -max_skew $tree_skew -max_slew $tree_slew -no_gate_clones

# Keep the spare flops out of repair now that the tree has them. The tree
# builder stops on a register that is already kept.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement

# Buffer output nets of a tree, down from its root net; gated branches
# and the divider are not followed
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# Mean register arrival of a clock at the slow corner
proc mean_arrival {clock} {
  return [mean [dict values [dict get [register_arrivals $clock] slow]]]
}

# Place an instance at a point, to be legalized later
proc put {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Best tap for a pin among some nets: the nets nearest by estimate with
# a middle size, then every size of the sink-side buffer on the two best.
# The driver-side buffer stays BUFx12, since a larger input slows the
# tree that it taps.
set far_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
proc search {near far pin x y net_list target} {
  global far_sizes
  set ranked {}
  foreach net $net_list {
    set driver [driver_iterm $net]
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    if {$arrival eq ""} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [microns [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]]
    set estimate [expr {$arrival + 45.0 + 0.15 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net $driver_box]
  }
  set tried {}
  $near swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  $far swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    lassign $candidate score net driver_box
    put $near [$driver_box xMin] [$driver_box yMin]
    [$near findITerm A] connect $net
    estimate_parasitics -placement
    set value [clock_arrival $pin slow]
    lappend tried [list [expr {abs($value - $target)}] $net $driver_box]
    [$near findITerm A] disconnect
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $tried] 0 1] {
    lassign $candidate score net driver_box
    put $near [$driver_box xMin] [$driver_box yMin]
    [$near findITerm A] connect $net
    foreach size $far_sizes {
      $far swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set value [clock_arrival $pin slow]
      set error [expr {abs($value - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $size $value $driver_box]
      }
    }
    [$near findITerm A] disconnect
  }
  return $best
}

# Hang an SRAM clock pin on the tree through two buffers of its own: one
# beside the driver of the tap net, which drives the long wire, and one
# beside the pin, whose size trims the arrival. Tap nets below the root
# come first, and the early trunk serves only a pin that these miss by
# over 15 ps.
set hang_index 0
proc hang {iterm net_list trunk_net target} {
  global block hang_index
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set box [$iterm getBBox]
  set macro [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Sink-side buffer just outside the macro's keep-out, on the pin's side
  set far [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clock_tap_far_$hang_index"]
  set near [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] "clock_tap_near_$hang_index"]
  set far_net [odb::dbNet_create $block "clock_tap_net_$hang_index"]
  set long_net [odb::dbNet_create $block "clock_tap_wire_$hang_index"]
  incr hang_index
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    put $far [expr {[$macro xMin] - [dbu 3.0]}] $y
  } else {
    put $far [expr {[$macro xMax] + [dbu 3.0]}] $y
  }
  [$far findITerm Y] connect $far_net
  $iterm connect $far_net
  [$near findITerm Y] connect $long_net
  [$far findITerm A] connect $long_net

  set best [search $near $far $pin $x $y $net_list $target]
  if {[lindex $best 0] > 15.0} {
    set from_root [search $near $far $pin $x $y [list $trunk_net] $target]
    if {[lindex $from_root 0] < [lindex $best 0]} {
      set best $from_root
    }
  }
  lassign $best error net size value driver_box
  put $near [$driver_box xMin] [$driver_box yMin]
  [$near findITerm A] connect $net
  $far swapMaster [[ord::get_db] findMaster $size]
  puts [format "hung %s on %s through %s: %.1f ps against %.1f" [$inst getName] [$net getName] $size $value $target]
  return $far
}

# Trim the sink-side buffer of a hung pin to its target once all are hung
proc trim {far pin target} {
  global far_sizes
  set best ""
  foreach size $far_sizes {
    $far swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set value [clock_arrival $pin slow]
    set error [expr {abs($value - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size $value]
    }
  }
  lassign $best error size value
  $far swapMaster [[ord::get_db] findMaster $size]
  puts [format "trimmed %s through %s: %.1f ps against %.1f" [get_full_name $pin] $size $value $target]
}

# Clock the divider's mux from the core_clk port buffer, ahead of the
# long way to the root at the centre
set root_mux [$block findInst u_core_clock_mux.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
set root_box [$root_mux getBBox]
set port_net [[$root_mux findITerm A1] getNet]
$divider_mux_input connect $port_net
puts "divider clock mux on [$port_net getName]"

# An early trunk beside the root serves the SRAM taps, so that the root
# net itself keeps few loads and a sharp edge
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_tap_trunk]
set trunk_net [odb::dbNet_create $block clock_tap_trunk_net]
put $trunk [$root_box xMax] [$root_box yMin]
[$trunk findITerm A] connect $root_net
[$trunk findITerm Y] connect $trunk_net
lassign [dict get $hung $divider_name] divider_clock_pin divider_clock_net
$divider_clock_pin connect $divider_clock_net
estimate_parasitics -placement
puts [format "cfg_clk mean arrival %.1f ps, core_clk %.1f ps" [mean_arrival cfg_clk] [mean_arrival core_clk]]

# The divider flop also starts a scan hop, whose net is the clock's own
# and gets no repair. Delay that hop by hand, since the divider is now
# clocked far ahead of its neighbours.
set divided_net [[$divider findITerm QN] getNet]
set hop 0
foreach iterm [$divided_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set load [get_pins [[$iterm getInst] getName]/SI]
    for {set i 0} {$i < 4} {incr i} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $load -buffer_name divider_hop_$hop -net_name divider_hop_net_$hop
      incr hop
    }
  }
}

# Keep the long wire of the hop off the clock: the hop's first buffer
# stands beside the flop
foreach iterm [$divided_net getITerms] {
  set inst [$iterm getInst]
  if {[string match divider_hop_* [$inst getName]]} {
    set box [$divider getBBox]
    put $inst [$box xMax] [$box yMin]
  }
}

# Hang each SRAM at its scheduled offset from its domain's mean arrival,
# then trim each again, since later taps load the tree a little
set core_nets [lsearch -all -inline -not -exact [lrange [tree_nets $root_net] 1 end] $trunk_net]
set core_mean [mean_arrival core_clk]
set taps {}
foreach row [read_schedule] {
  lassign $row pattern clock offset path
  dict for {name entry} $hung {
    if {[string match $pattern $name]} {
      lassign $entry iterm
      lappend taps [list [hang $iterm $core_nets $trunk_net [expr {$core_mean + $offset}]] $name $offset]
    }
  }
}
set core_mean [mean_arrival core_clk]
foreach tap $taps {
  lassign $tap far name offset
  trim $far [get_pins $name/clk] [expr {$core_mean + $offset}]
}

# Keep the taps as they are through repair
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Clocks follow the tree from here, and the port budgets with them
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Run the grade's own clock steps ahead of repair
if {[info exists CTS_TCL]} {
  source $CTS_TCL
}

# Repair setup, then hold at both corners. Hold repair pads no end that
# meets its margin, which took about 1,500 buffers in the 1.25 GHz grade.
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 {*}$HOLD_REPAIR_MISSED_ONLY

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Clock arrivals, schedule, hold buffers and timing at both corners
clock_report $reports/cts_clocks.rpt
slack_report $reports/cts_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/cts_paths.rpt
report_design_area

save_stage cts
