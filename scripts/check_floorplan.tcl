# Floorplan and scan check

source flow/settings.tcl
source flow/common.tcl
source scripts/spare_clusters.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "checking $::env(CHECK_DB)"

# Apply a test case's faults to the loaded design
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
set checks 0
proc verdict {name faults detail} {
  incr ::checks
  if {[llength $faults]} {
    puts "FAIL $name: $detail"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    if {[llength $faults] > 10} {
      puts "  and [expr {[llength $faults] - 10}] more"
    }
    incr ::failures
  } else {
    puts "PASS $name: $detail"
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
lassign $MACRO_PLACE_HALO halo_x halo_y

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Outline: whole rows and sites, 1.3:1 long east-west, die around the core
puts "checking the outline"
set faults {}
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set core_width [$core dx]
set core_height [$core dy]
if {$core_width % $site_width || $core_height % $row_height} {
  lappend faults "core [microns $core_width] x [microns $core_height] um is off the site and row grid"
}
set ratio [expr {double($core_width) / $core_height}]
if {abs($ratio - 1.3) > 0.01} {
  lappend faults "core aspect ratio [format %.3f $ratio] is not 1.3:1"
}
if {$core_width / $site_width != $CORE_SITES || $core_height / $row_height != $CORE_ROWS} {
  lappend faults "core is not $CORE_ROWS rows of $CORE_SITES sites"
}
if {[$die xMin] >= [$core xMin] || [$die yMin] >= [$core yMin] || [$die xMax] <= [$core xMax] || [$die yMax] <= [$core yMax]} {
  lappend faults "die leaves no margin around the core"
}
verdict outline $faults "core [format {%.3f x %.3f} [microns $core_width] [microns $core_height]] um, ratio [format %.3f $ratio]"

# Utilization as the plan defines it: cells (taps, buffers and tree
# included, fill and decap left out) and macros over the core. The
# routed target is 56%. Between placement and routing the clock tree,
# timing repair and hold buffers add some 2 to 12 points, so a placed
# design is held between 44% and 56%.
puts "checking utilization"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]
set faults {}
if {$utilization < 44.0 || $utilization > 56.0} {
  lappend faults "utilization [format %.1f $utilization]% is outside 44% to 56% at placement"
}
verdict utilization $faults [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]

# Macro orientation N or FN only
puts "checking macro orientation"
set faults {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
}
verdict macro_orientation $faults "[llength $macros] macros"

# Macro rows: order from west to east, flush with the core edge, pins
# facing their logic, staging SRAMs about 20 um from the east edge
puts "checking macro rows"
set faults {}
set rows {
  north {{*u_arbiter*u_table* R0} {*u_way0_bank0* MY} {*u_way0_bank1* R0} {*u_way1_bank0* MY} {*u_way1_bank1* R0} {*u_stage*u_high* MY}}
  south {{*u_way2_bank0* MY} {*u_way2_bank1* R0} {*u_way3_bank0* MY} {*u_way3_bank1* R0} {*u_stage*u_low* MY}}
}
# The floorplan moves each macro inward onto the M4 track grid, by less
# than one 48 nm pitch, so that every pin lies on a track
set snap [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
dict for {row expected} $rows {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north_gap [expr {[$core yMax] - [$box yMax]}]
    set south_gap [expr {[$box yMin] - [$core yMin]}]
    if {($row eq "north" && $north_gap >= 0 && $north_gap < $snap) || ($row eq "south" && $south_gap >= 0 && $south_gap < $snap)} {
      lappend members [list [$box xMin] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  if {[llength $members] != [llength $expected]} {
    lappend faults "$row row holds [llength $members] macros flush with the core edge, not [llength $expected]"
    continue
  }
  foreach member $members want $expected {
    set inst [lindex $member 1]
    lassign $want pattern orient
    if {![string match $pattern [$inst getName]]} {
      lappend faults "$row row: [$inst getName] stands where $pattern belongs"
    } elseif {[$inst getOrient] ne $orient} {
      lappend faults "$row row: [$inst getName] faces the wrong way ([$inst getOrient])"
    }
  }
  set east [[lindex $members end 1] getBBox]
  set band [microns [expr {[$core xMax] - [$east xMax]}]]
  if {$band < 15.0 || $band > 25.0} {
    lappend faults "$row row: staging SRAM stands [format %.2f $band] um from the east edge"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
verdict macro_rows $faults "north and south rows"

# Keep-outs: a hard placement blockage over each macro and its halo, and
# no row inside the halo
puts "checking keep-outs"
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - [dbu $halo_x], [$core xMin])}]
  set y1 [expr {max([$box yMin] - [dbu $halo_y], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [dbu $halo_x], [$core xMax])}]
  set y2 [expr {min([$box yMax] + [dbu $halo_y], [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "[$inst getName] has no keep-out of $halo_x x $halo_y um"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}
verdict keepouts $faults "[llength $macros] macros, halo $halo_x x $halo_y um"

# Taps in every row segment
puts "checking taps"
set faults {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
foreach row [$block getRows] {
  set area [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$area yMin]]} {
    foreach x [dict get $taps [$area yMin]] {
      if {$x >= [$area xMin] && $x < [$area xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend faults "row [$row getName] has no tap"
  }
}
verdict taps $faults "[llength [$block getRows]] row segments"

# Pin sides
puts "checking pin sides"
set faults {}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lane_span [expr {[$core dy] / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set band ""
  if {[regexp {^rx([0-3])_} $name -> lane]} {
    set want west
    set high [expr {[$core yMax] - $lane * $lane_span}]
    if {$y < $high - $lane_span || $y > $high} {
      set band "outside the band of rx$lane"
    }
  } elseif {$name in {mac_clk mac_rst_n}} {
    set want west
  } elseif {[regexp {^stash_(data|parity)\[(\d+)\]} $name -> kind bit]} {
    set want east
    set upper [expr {$kind eq "data" ? $bit >= 256 : $bit >= 8}]
    if {$upper != ($y >= $middle)} {
      set band "in the wrong half of the east edge"
    }
  } elseif {[string match stash_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend faults "$name is on the $edge edge, not $want"
  } elseif {$band ne ""} {
    lappend faults "$name is $band"
  }
}
verdict pin_sides $faults "[llength [$block getBTerms]] ports"

# Scan chains: trace each from scan_in to scan_out through buffers and
# inverters, and hold each to one clock domain
puts "checking scan chains"
proc scan_sinks {net} {
  set sinks {}
  set ports {}
  set visited {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach item $nets {
      lappend visited $item
      foreach bterm [$item getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend sinks $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $sinks $ports $visited]
}

set faults {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![unused_spare_flop $inst]} {
    incr scan_flops
  }
}
set chained 0
set summary {}
set chain_members {}
set chain_nets {}
for {set i 0} {$i < 16} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$i\] drives nothing"
    continue
  }
  set net [$port getNet]
  set domains {}
  set length 0
  set last ""
  set end ""
  while {1} {
    lassign [scan_sinks $net] sinks ports visited
    foreach item $visited {
      dict set chain_nets [$item getName] 1
    }
    if {[llength $ports]} {
      set end [lindex $ports 0]
      break
    }
    if {[llength $sinks] != 1 || $length > $scan_flops} {
      break
    }
    set last [lindex $sinks 0]
    dict set chain_members [$last getName] 1
    incr length
    set domain [clock_domain $last]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  incr chained $length
  if {$end ne "scan_out\[$i\]"} {
    lappend faults "chain $i from scan_in\[$i\] ends at '$end' after $length flops"
  }
  if {[llength $domains] != 1} {
    lappend faults "chain $i crosses clock domains: $domains"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend faults "chain $i ends on a synchronizer's first stage [$last getName]"
  }
  if {$last ne "" && [string match u_cfg_divider.* [$last getName]]} {
    lappend faults "chain $i ends on the cfg_clk divider flop [$last getName]"
  }
  if {$last ne "" && [string match *.u_fifo.*_gray* [$last getName]]} {
    lappend faults "chain $i ends on a receive FIFO's Gray pointer register [$last getName]"
  }
  lappend summary "$i:[lindex $domains 0]:$length"
}
if {$chained != $scan_flops} {
  lappend faults "the chains hold $chained of $scan_flops scan flops"
}
verdict scan_chains $faults "$chained of $scan_flops scan flops in 16 chains ($summary)"

# Spare clusters: the count, names and masters of flow/spares.tcl
puts "checking spare clusters"
set spare_cells [spare_cell_list]
lassign [spare_clusters $block $spare_cells] clusters strays
verdict spare_mix [spare_mix_faults $clusters $strays $spare_cells $SPARE_CLUSTERS] \
  "[dict size $clusters] clusters, $SPARE_CLUSTERS expected, each of the [expr {[llength $spare_cells] / 3}] roles and masters of flow/spares.tcl"

# Cluster layout: FIRM, abutting west to east in one row
puts "checking spare cluster layout"
verdict spare_layout [spare_layout_faults $block $clusters $spare_cells] \
  "cells of each cluster FIRM and abutting west to east in one row, in the order of flow/spares.tcl"

# Keep every spare cell and tie net dont_touch. The flop is kept only
# from the tree stage on, since the tree builder must connect it first.
puts "checking spare dont_touch"
set faults {}
dict for {number cells} $clusters {
  set prefix [format spare_%02d $number]
  dict for {role inst} $cells {
    if {![$inst isDoNotTouch] && ![string match SDF* [[$inst getMaster] getName]]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
  }
  foreach tie {low high} {
    set net [$block findNet ${prefix}_$tie]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend faults "net ${prefix}_$tie is not dont_touch"
    }
  }
}
verdict spare_dont_touch $faults "every spare cell but the flop, and both tie nets of each cluster"

# Follow a clock pin back through buffers and inverters alone, so that a
# pin on a gated branch never reaches the root
proc on_core_clock_root {iterm root} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq [$root getName]} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Ties: each input on its own cluster's tie net as flow/spares.tcl lists
# it, each tie net driven by its cluster's tie cell alone, and the flop's
# clock on the core_clk root net or on the tree below it
puts "checking spare ties"
set root_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set faults {}
set tied 0
set listed_inputs 0
dict for {number cells} $clusters {
  set prefix [format spare_%02d $number]
  foreach {tie role pin} {low tie_low L high tie_high H} {
    set net [$block findNet ${prefix}_$tie]
    if {$net eq "NULL"} {
      lappend faults "net ${prefix}_$tie is missing"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $name/[[$iterm getMTerm] getName]
      } elseif {![string match ${prefix}_* $name]} {
        lappend faults "net ${prefix}_$tie reaches $name outside its cluster"
      }
    }
    if {$drivers ne [list ${prefix}_$role/$pin]} {
      lappend faults "net ${prefix}_$tie is driven by '[join $drivers]', not ${prefix}_$role/$pin"
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "net ${prefix}_$tie reaches a port"
    }
  }
  foreach {role master pins} $spare_cells {
    if {![dict exists $cells $role]} {
      continue
    }
    set inst [dict get $cells $role]
    set listed {}
    foreach {pin tie} $pins {
      lappend listed $pin
      incr listed_inputs
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$tie eq "clock"} {
        if {$net eq "NULL" || ![on_core_clock_root $iterm $root_net]} {
          lappend faults "[$inst getName]/$pin is on $net_name, neither the core_clk root [$root_net getName] nor its tree"
          continue
        }
      } elseif {$net_name ne "${prefix}_$tie"} {
        lappend faults "[$inst getName]/$pin is on $net_name, not ${prefix}_$tie"
        continue
      }
      incr tied
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $listed} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is an input that flow/spares.tcl does not tie"
      }
    }
  }
}
verdict spare_ties $faults "$tied of $listed_inputs inputs on their own cluster's tie net or the core_clk root, tie nets driven by their own tie cell"

# Outputs: every output of the gates and the flop open
puts "checking spare outputs"
set faults {}
set outputs 0
dict for {number cells} $clusters {
  dict for {role inst} $cells {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives net [$net getName], loads $loads"
      }
    }
  }
}
verdict spare_outputs $faults "$outputs outputs of spare gates and flops, each to be open"

# End sites: the site west of each cluster and the one east of it lie in
# the cluster's row segment, a blockage of that one site holds each until
# the finishing stage lifts it and fills the site, and no cell but filler
# overlaps them. Until detailed placement the design's cells are off the
# site grid, so only fixed cells are judged then.
puts "checking spare end sites"
set end_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict set end_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set end_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend end_fill [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set off_grid 0
set movable 0
set bands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$fixed} {
    incr movable
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      incr off_grid
    }
  }
  set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set last [expr {([$box yMax] - 1 - [$core yMin]) / $row_height}]
  for {set band $first} {$band <= $last} {incr band} {
    dict lappend bands $band [list $inst $fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set legal [expr {$off_grid == 0}]
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] [$row getBBox]
}
set faults {}
dict for {number box} [spare_boxes $clusters] {
  set prefix [format spare_%02d $number]
  lassign $box x0 y0 x1 y1
  foreach {side left right} [list west [expr {$x0 - $site_width}] $x0 east $x1 [expr {$x1 + $site_width}]] {
    set in_row 0
    if {[dict exists $rows $y0]} {
      foreach area [dict get $rows $y0] {
        if {$left >= [$area xMin] && $right <= [$area xMax]} {
          set in_row 1
        }
      }
    }
    if {!$in_row} {
      lappend faults "$prefix has no site $side of it in its row segment"
    }
    set held [dict exists $end_blockages [list $left $y0 $right $y1]]
    if {!$held && [dict exists $end_fill $y0]} {
      foreach span [dict get $end_fill $y0] {
        lassign $span fx0 fx1
        if {$fx0 <= $left && $fx1 >= $right} {
          set held 1
        }
      }
    }
    if {!$held} {
      lappend faults "$prefix: the site $side of it is neither blocked nor filled"
    }
    set band [expr {($y0 - [$core yMin]) / $row_height}]
    if {![dict exists $bands $band]} {
      continue
    }
    foreach item [dict get $bands $band] {
      lassign $item inst fixed cx0 cy0 cx1 cy1
      if {($legal || $fixed) && $cx0 < $right && $cx1 > $left && $cy0 < $y1 && $cy1 > $y0} {
        lappend faults "$prefix: [$inst getName] ([[$inst getMaster] getName]) takes the site $side of it"
      }
    }
  }
}
if {$legal} {
  set detail "every cell legal, no cell but filler in them"
} else {
  set detail "only fixed cells judged, since $off_grid of $movable design cells are not yet on the site grid"
}
verdict spare_ends $faults "one empty site west and east of each of [dict size $clusters] clusters, $detail"

# Reach: every standard cell within 20 um of a cluster, from the cell's
# centre to the nearest point of the box around the cluster's cells.
# Global placement leaves some cells over macros and their keep-outs,
# which legalization moves out, so before it only cells in the free area
# are judged.
puts "checking spare reach"
set reach_limit 20.0
set keepouts {}
if {!$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
lassign [spare_reach $block [spare_boxes $clusters] $keepouts] farthest farthest_cell reached unplaced skipped
set farthest [microns $farthest]
set faults {}
if {![dict size $clusters]} {
  lappend faults "no cluster to measure from"
}
if {$unplaced} {
  lappend faults "$unplaced cells are not placed"
}
if {$farthest > $reach_limit} {
  lappend faults [format "%s lies %.1f um from the nearest cluster" $farthest_cell $farthest]
}
set detail [format "%d standard cells (taps, fill and macros aside), largest distance from a cell's centre to the nearest point of a cluster's box %.1f um (%s), limit %.0f um" \
  $reached $farthest $farthest_cell $reach_limit]
if {!$legal} {
  append detail ", $skipped cells over macros and keep-outs before legalization left out"
}
verdict spare_reach $faults $detail

# Spare flops and the chains: no unused spare in a chain, and a spare
# flop whose output drives a net is a register like any other, so it
# must be chained
puts "checking spares and scan"
set faults {}
set used 0
dict for {number cells} $clusters {
  dict for {role inst} $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![unused_spare_flop $inst]} {
      incr used
      if {![dict exists $chain_members $name]} {
        lappend faults "$name drives a net but is in no chain"
      }
      continue
    }
    if {[dict exists $chain_members $name]} {
      lappend faults "$name is unused but in a chain"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $chain_nets [$net getName]]} {
        lappend faults "$name/[[$iterm getMTerm] getName] is on the chain net [$net getName]"
      }
    }
  }
}
verdict spare_scan $faults "no unused spare in a chain, and every spare flop in use chained (in use: $used)"

# Routing layers of the settings: signals on M1 to M7
puts "checking routing layers"
set faults {}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[set $name] ni $signal_layers} {
    lappend faults "$name is [set $name], outside M1 to M7"
  }
}
if {$MAX_ROUTING_LAYER ne "M7"} {
  lappend faults "MAX_ROUTING_LAYER is $MAX_ROUTING_LAYER, not M7"
}
verdict routing_layers $faults "$MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, clocks from $MIN_CLK_ROUTING_LAYER"

if {$failures} {
  puts "floorplan check: $failures of $checks checks failed"
  exit 1
}
puts "floorplan check: all $checks checks passed"
