# Floorplan faults for the floorplan check
# expect macro_orientation
# expect keepouts
# expect pin_sides
# expect scan_chains
# expect routing_layers

set block [ord::get_db_block]

# Turn the channel table upside down
set table [find_instance fakeram_256x64 *u_arbiter*u_table*]
$table setPlacementStatus PLACED
$table setOrient R180
$table setPlacementStatus FIRM

# Drop the keep-out of the high staging SRAM
set high [[find_instance fakeram7_64x256 *u_stage*u_high*] getBBox]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < [$high xMin] && [$box xMax] > [$high xMax] && [$box yMin] < [$high yMin] && [$box yMax] > [$high yMax]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Move a MAC pin onto the east edge
set port [$block findBTerm rx0_tvalid]
set layer [[ord::get_db_tech] findLayer M4]
set die [$block getDieArea]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 80000 [$die xMax] 80024
$pin setPlacementStatus PLACED

# Swap the scan inputs of a MAC flop and a core flop
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![info exists picked($domain)]} {
    set picked($domain) $inst
  }
}
set mac_input [$picked(mac_clk) findITerm SI]
set core_input [$picked(core_clk) findITerm SI]
set mac_net [$mac_input getNet]
set core_net [$core_input getNet]
$mac_input disconnect
$core_input disconnect
$mac_input connect $core_net
$core_input connect $mac_net

# Route signals on M8
set MAX_ROUTING_LAYER M8
