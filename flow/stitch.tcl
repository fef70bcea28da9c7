# Scan chain stitching

source flow/settings.tcl
source flow/common.tcl
open_stage place

set block [ord::get_db_block]
set chain_count 16

# Group the scan flops by clock domain, so that no chain crosses one
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [unused_spare_flop $inst]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    error "no clock domain found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Share the chains out by flop count, at least one a domain
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {domain flops} $domains {
  set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
  dict set shares $domain $share
  incr given $share
}
while {$given != $chain_count} {
  set step [expr {$given < $chain_count ? 1 : -1}]
  set pick ""
  dict for {domain share} $shares {
    set length [expr {double([llength [dict get $domains $domain]]) / $share}]
    if {$step < 0 && $share == 1} {
      continue
    }
    if {$pick eq "" || ($step > 0 && $length > $best) || ($step < 0 && $length < $best)} {
      set pick $domain
      set best $length
    }
  }
  dict incr shares $pick $step
  incr given $step
}

# Order a strip of flops so that its chain starts and ends at the south
# edge, where the scan ports are: north through the west half of the
# strip, south through the east half, alternating within each band
proc snake {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 $half-1] [lrange $flops $half end]] direction {1 -1} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$direction * ($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# A flop whose clock comes from a clock gate
proc gated {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A flop that may not end a chain: a synchronizer's first stage, the
# cfg_clk divider's flop, and a receive FIFO's Gray pointer register, whose
# output may reach only the other domain's synchronizer
proc chain_end_barred {inst} {
  set name [$inst getName]
  return [expr {[string match *stage1* $name] || [string match u_cfg_divider.* $name]
                || [string match *.u_fifo.*_gray* $name]}]
}

# Keep the flops of each clock branch together along a chain. A scan hop
# between two clock gates' branches sees their skew in shift mode, and
# needs hold buffers for it far more often than a hop within one branch.
# The branches keep the order of their flops' mean place along the snake,
# and the flops of each branch keep the snake's order.
proc group_by_branch {order} {
  set branches {}
  set rank 0
  foreach inst $order {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] [list $rank $inst]
    incr rank
  }
  set keyed {}
  dict for {name members} $branches {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $name $members]
  }
  set grouped {}
  foreach branch [lsort -real -index 0 [lsort -index 1 $keyed]] {
    foreach member [lindex $branch 2] {
      lappend grouped [lindex $member 1]
    }
  }
  return $grouped
}

# Cut each domain into strips from west to east, one chain a strip
set band [dbu 5.0]
set chains {}
dict for {domain flops} $domains {
  set flops [lsort -integer -index 1 $flops]
  set share [dict get $shares $domain]
  set count [llength $flops]
  for {set i 0} {$i < $share} {incr i} {
    set first [expr {$i * $count / $share}]
    set last [expr {($i + 1) * $count / $share - 1}]
    set order [group_by_branch [snake [lrange $flops $first $last] $band]]

    # Start every chain on a flop of an ungated clock branch. Gated branches
    # land late, and the hold of the scan input into such a flop in shift
    # mode needs more delay than the functional bound on the same path
    # leaves room for.
    if {[gated [lindex $order 0]]} {
      for {set j 1} {$j < [llength $order]} {incr j} {
        if {![gated [lindex $order $j]]} {
          set order [concat [list [lindex $order $j]] [lreplace $order $j $j]]
          break
        }
      }
    }

    # End no chain on a flop that chain_end_barred names. The tree clocks
    # the divider flop early, ahead of the divided clock, and the scan
    # output port would make it a port register.
    if {[chain_end_barred [lindex $order end]]} {
      for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
        if {![chain_end_barred [lindex $order $j]]} {
          set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
          break
        }
      }
    }
    set x [lindex $flops $first 1]
    lappend chains [list $x $domain $order]
  }
}

# Net of an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Pair chains and scan ports from west to east
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set pin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
  lappend ports [list $i [[$pin getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 0 $chains]

set report [open $RESULTS_DIR/reports/scan_chains.rpt w]
puts $report "chain domain flops first last"
foreach chain $chains port $ports {
  lassign $chain x domain order
  set index [lindex $port 0]

  # Scan input port to the first flop
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set previous $in_net

  # Each flop's inverted output to the next scan input
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Last flop to the scan output port, in place of its tie cell
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts "chain $index: $domain, [llength $order] flops"
}
close $report

save_stage stitch
