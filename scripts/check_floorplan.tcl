# Floorplan and scan check

source flow/settings.tcl
source flow/common.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "checking $::env(CHECK_DB)"

# Apply a test case's faults to the loaded design
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name faults detail} {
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
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach item $nets {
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
  return [list $sinks $ports]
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
    lassign [scan_sinks $net] sinks ports
    if {[llength $ports]} {
      set end [lindex $ports 0]
      break
    }
    if {[llength $sinks] != 1 || $length > $scan_flops} {
      break
    }
    set last [lindex $sinks 0]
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
  lappend summary "$i:[lindex $domains 0]:$length"
}
if {$chained != $scan_flops} {
  lappend faults "the chains hold $chained of $scan_flops scan flops"
}
verdict scan_chains $faults "$chained of $scan_flops scan flops in 16 chains ($summary)"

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
  puts "floorplan check: $failures of 9 checks failed"
  exit 1
}
puts "floorplan check: all 9 checks passed"
