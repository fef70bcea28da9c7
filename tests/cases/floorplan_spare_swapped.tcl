# Swapped spare cell for the floorplan check
# expect spare_mix
# expect spare_dont_touch

set block [ord::get_db_block]

# Swap a spare buffer to SLVT, same footprint on other implant masks
set buffer [$block findInst spare_20_buf_2]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
$buffer setDoNotTouch 1

# Take the dont_touch off a spare inverter
[$block findInst spare_20_inv_1] setDoNotTouch 0
