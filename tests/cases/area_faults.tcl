# Area faults for the area report
# expect utilization
# expect hold_buffers
# expect slvt
# expect spare_cells
# expect spare_reach

set block [ord::get_db_block]
set core [$block getCoreArea]

# Add 2,500 um2 of hold buffers at the core's corner
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
for {set i 0} {$i * $area < 2500.0} {incr i} {
  set inst [odb::dbInst_create $block $master hold_fault_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

# Swap every third LVT or RVT cell for its SLVT twin, past the kept ones
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# Swap a spare buffer to SLVT and move a spare NOR2 one site east, as a
# fix that needs new base masks would
set buffer [$block findInst spare_20_buf_2]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set nor [$block findInst spare_40_nor_0]
set box [$nor getBBox]
$nor setPlacementStatus PLACED
$nor setLocation [expr {[$box xMin] + [dbu 0.054]}] [$box yMin]
$nor setPlacementStatus FIRM

# Take out the ten westmost clusters, which leaves the receive lanes'
# west band without one
foreach inst [$block getInsts] {
  if {[regexp {^spare_0[0-9]_} [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}
