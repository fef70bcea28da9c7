# Flow faults for the flow check
# expect constrained
# expect macros
# expect supplies
# expect unmatched

set block [ord::get_db_block]

# Name a port that does not exist
set_false_path -from [get_ports no_such_port]

# Leave the stash outputs without a delay
unset_output_delay -clock core_clk [get_ports stash_data*]

# Slide way 0's second bank onto its first
set bank0 [find_instance fakeram_256x64 *u_way0_bank0*]
set bank1 [find_instance fakeram_256x64 *u_way0_bank1*]
$bank1 setPlacementStatus PLACED
$bank1 setLocation [expr {[[$bank0 getBBox] xMin] + 1000}] [[$bank0 getBBox] yMin]

# Cut one cell from the ground net
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    break
  }
}
