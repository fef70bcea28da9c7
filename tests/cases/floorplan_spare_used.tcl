# Spare flop in use for the floorplan check
# expect spare_outputs
# expect spare_ties
# expect spare_scan
# expect scan_chains

set block [ord::get_db_block]

# Drive the buffer of cluster 40 from its flop, as a fix would, and chain
# neither, so that the flop is a register outside every chain
set net [odb::dbNet_create $block spare_40_flop_QN]
[[$block findInst spare_40_flop] findITerm QN] connect $net
set buffer [$block findInst spare_40_buf_2]
$buffer setDoNotTouch 0
[$block findNet spare_40_low] setDoNotTouch 0
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$buffer setDoNotTouch 1
[$block findNet spare_40_low] setDoNotTouch 1
