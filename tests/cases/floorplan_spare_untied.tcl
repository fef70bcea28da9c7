# Missing spare ties for the floorplan check
# expect spare_ties

set block [ord::get_db_block]

# Leave one input of a spare NAND2 open
set nand [$block findInst spare_50_nand_1]
$nand setDoNotTouch 0
[$block findNet spare_50_high] setDoNotTouch 0
[$nand findITerm B] disconnect
$nand setDoNotTouch 1
[$block findNet spare_50_high] setDoNotTouch 1

# Clock the spare flop of the same cluster from a clock gate's branch
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_domain $inst] eq "core_clk"} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set clock [[$block findInst spare_50_flop] findITerm CLK]
$clock disconnect
$clock connect $gated
