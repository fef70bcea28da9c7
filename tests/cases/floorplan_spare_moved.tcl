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

# Move cluster 33 whole against the east end of cluster 0, onto its
# empty end site, and leave its own area without a cluster in reach
set anchor [$block findInst spare_00_flop]
set x [[$anchor getBBox] xMax]
set y [[$anchor getBBox] yMin]
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_33_* [$inst getName]]} {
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
