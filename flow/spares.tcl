# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents, west to east, with the tie of each input. The flop's
# clock pin goes to the core_clk root, so that the tree takes it as a sink.
set spare_cells {
  tie_low    TIELOx1_ASAP7_75t_R {}
  tie_high   TIEHIx1_ASAP7_75t_R {}
  inv_1      INVx1_ASAP7_75t_R   {A low}
  inv_2      INVx2_ASAP7_75t_R   {A low}
  buf_2      BUFx2_ASAP7_75t_R   {A low}
  buf_4      BUFx4_ASAP7_75t_R   {A low}
  nand_0     NAND2x1_ASAP7_75t_R {A high B high}
  nand_1     NAND2x1_ASAP7_75t_R {A high B high}
  nor_0      NOR2x1_ASAP7_75t_R  {A low B low}
  nor_1      NOR2x1_ASAP7_75t_R  {A low B low}
  ao22       AO22x1_ASAP7_75t_R  {A1 low A2 low B1 low B2 low}
  oa22       OA22x2_ASAP7_75t_R  {A1 high A2 high B1 high B2 high}
  xor        XOR2x2_ASAP7_75t_R  {A low B low}
  flop       SDFHx1_ASAP7_75t_R  {D low SE low SI low CLK clock}
}

# Width of a cluster in sites, with one empty site at each end
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set cluster_sites 2
foreach {role master ties} $spare_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "spare cell master $master not found"
  }
  incr cluster_sites [expr {[$cell getWidth] / $site_width}]
}
set cluster_width [expr {$cluster_sites * $site_width}]
puts "spare cluster: [expr {$cluster_sites - 2}] sites of cells and two empty end sites"

# Keep-outs: macros and every placement blockage, that is the halos and
# the gaps between macros
set keepouts {}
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

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Sample the free area of the core on a 2 um grid
set core [$block getCoreArea]
set step [dbu 2.0]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![inside_keepout $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
set free_area [expr {[llength $samples] * 4.0}]
puts [format "free area outside macros and blockages: %.0f um2" $free_area]

# Start from a square lattice of about the cluster count over the free
# area, then spread the points evenly by Lloyd's method, so that each
# cluster serves an equal share of the free area
set count $SPARE_CLUSTERS
set pitch [dbu [expr {sqrt($free_area / $count)}]]
set centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![inside_keepout $x $y]} {
      lappend centres [list $x $y]
    }
  }
}
while {[llength $centres] > $count} {
  set centres [lrange $centres 0 end-1]
}
for {set i 0} {[llength $centres] < $count} {incr i} {
  lappend centres [lindex $samples [expr {($i * 7919) % [llength $samples]}]]
}

proc nearest {x y points} {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

for {set round 0} {$round < $SPARE_SPREAD_ROUNDS} {incr round} {
  set sums [lrepeat $count {0.0 0.0 0}]
  foreach sample $samples {
    lassign $sample x y
    set index [lindex [nearest $x $y $centres] 0]
    lassign [lindex $sums $index] sx sy n
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sx sy n
    if {$n == 0} {
      lappend moved $centre
    } else {
      lappend moved [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
    }
  }
  set centres $moved
}

# Row segments, and the sites that taps and end caps hold in each
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# A span is legal where it lies in one row segment, clear of keep-outs,
# taps and clusters placed so far
proc span_free {row x} {
  set box [$row getBBox]
  set x_end [expr {$x + $::cluster_width}]
  if {$x < [$box xMin] || $x_end > [$box xMax]} {
    return 0
  }
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x < $kx1 && $x_end > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      return 0
    }
  }
  if {[dict exists $::occupied $y0]} {
    foreach taken [dict get $::occupied $y0] {
      lassign $taken tx0 tx1
      if {$x < $tx1 && $x_end > $tx0} {
        return 0
      }
    }
  }
  return 1
}

# Nearest legal span to a point, in the rows within 12 um of it
proc legal_span {x y} {
  set best ""
  set reach [dbu 12.0]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set origin [$box xMin]
    set start [expr {$x - $::cluster_width / 2}]
    set start [expr {$origin + (($start - $origin) / $::site_width) * $::site_width}]
    set found ""
    for {set shift 0} {$shift <= $reach && $found eq ""} {incr shift $::site_width} {
      foreach candidate [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        if {[span_free $row $candidate]} {
          set found $candidate
          break
        }
      }
    }
    if {$found ne ""} {
      set centre_x [expr {$found + $::cluster_width / 2}]
      set distance [expr {hypot($centre_x - $x, $row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $found]
      }
    }
  }
  return $best
}

# Clock of the spare flops: the core_clk net below the root clock mux
set clock_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
puts "spare flops clocked from [$clock_net getName]"

# Place the clusters from south-west to north-east, each in the legal
# span nearest its point, and tie their inputs
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
set cluster 0
set placed {}
foreach centre $centres {
  lassign $centre x y
  set span [legal_span $x $y]
  if {$span eq ""} {
    error "no legal span for a spare cluster near [microns $x] [microns $y] um"
  }
  lassign $span distance row location
  set prefix [format spare_%02d $cluster]
  set row_y [[$row getBBox] yMin]
  dict lappend occupied $row_y [list $location [expr {$location + $cluster_width}]]
  lappend placed [list [expr {$location + $cluster_width / 2}] [expr {$row_y + $row_height / 2}]]

  set ties [dict create low [odb::dbNet_create $block ${prefix}_low] high [odb::dbNet_create $block ${prefix}_high]]
  set x_cell [expr {$location + $site_width}]
  foreach {role master pins} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_cell $row_y
    $inst setPlacementStatus FIRM
    incr x_cell [[$inst getMaster] getWidth]
    foreach {pin tie} $pins {
      if {$tie eq "clock"} {
        [$inst findITerm $pin] connect $clock_net
      } else {
        [$inst findITerm $pin] connect [dict get $ties $tie]
      }
    }
  }
  # Block the empty site at each end, so that no design cell abuts the
  # cluster; the finishing stage lifts these blockages before fill
  set row_top [expr {$row_y + $row_height}]
  odb::dbBlockage_create $block $location $row_y [expr {$location + $site_width}] $row_top
  odb::dbBlockage_create $block [expr {$location + $cluster_width - $site_width}] $row_y \
    [expr {$location + $cluster_width}] $row_top

  [[$block findInst ${prefix}_tie_low] findITerm L] connect [dict get $ties low]
  [[$block findInst ${prefix}_tie_high] findITerm H] connect [dict get $ties high]
  dict for {tie net} $ties {
    $net setDoNotTouch 1
  }
  puts [format "placed %s at %.3f %.3f, %.1f um from its point" $prefix \
    [microns $location] [microns $row_y] [microns $distance]]
  incr cluster
}

# Keep repair, resizing and hold buffering off every spare cell but the
# flop, which the tree builder must still connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

# Largest distance from a sample of the free area to a cluster's centre
set farthest 0.0
foreach sample $samples {
  lassign $sample x y
  set farthest [expr {max($farthest, sqrt([lindex [nearest $x $y $placed] 1]))}]
}
puts [format "spare clusters: %d, largest distance from the free area to a cluster: %.1f um" \
  [llength $placed] [microns $farthest]]
