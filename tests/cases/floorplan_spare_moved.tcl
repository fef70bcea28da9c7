# Moved spare cells for the floorplan check
# expect spare_layout
# expect spare_ends
# expect spare_reach

set block [ord::get_db_block]

# Move a spare buffer 10 um east of its cluster, still FIRM
set buffer [$block findInst spare_30_buf_4]
set box [$buffer getBBox]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {[$box xMin] + [dbu 10.0]}] [$box yMin]
$buffer setPlacementStatus FIRM

# Move cluster 33 and every cluster within 25 um of it whole against the
# east end of cluster 0, one after another, and leave their area without a
# cluster in reach
set anchor [$block findInst spare_00_flop]
set centre [[$block findInst spare_33_flop] getBBox]
set centre_x [expr {([$centre xMin] + [$centre xMax]) / 2}]
set centre_y [expr {([$centre yMin] + [$centre yMax]) / 2}]
set moved_clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> cluster] && $cluster ne "00"} {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $centre_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $centre_y}]
    if {hypot($dx, $dy) <= [dbu 25.0]} {
      lappend moved_clusters $cluster
    }
  }
}
set x [[$anchor getBBox] xMax]
set y [[$anchor getBBox] yMin]
foreach cluster [lsort $moved_clusters] {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lappend cells [list [[$inst getBBox] xMin] $inst]
    }
  }
  foreach cell [lsort -integer -index 0 $cells] {
    set inst [lindex $cell 1]
    $inst setPlacementStatus PLACED
    $inst setOrient [$anchor getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}
puts "moved clusters [lsort $moved_clusters] against cluster 00"
