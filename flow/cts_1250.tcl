# Scan clock to the clock muxes

# In the functional mode scan_clk is no clock, so repair sizes the cells
# on its way to the clock muxes for area alone. On the grade it put two
# INVx1 in front of the core_clk mux at the centre, and scan_clk reached
# the muxes over 100 ps later in shift mode, which took the room of the
# scan-input heads between their shift hold and their functional bound.
# Drive the way with a BUFx12f at the port and one midway to the two far
# muxes, and keep both out of repair.
set scan_net [[[$block findBTerm scan_clk] getNet] getITerms]
set port_buffer [[lindex $scan_net 0] getInst]
$port_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far {}
set x 0
set y 0
foreach name {u_core_clock_mux.u_mux u_mac_clock_mux.u_mux} {
  set mux [$block findInst $name]
  lappend far [get_pins $name/B1]
  set box [$mux getBBox]
  incr x [expr {[$box xMin] / 2}]
  incr y [expr {[$box yMin] / 2}]
}
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far -buffer_name scan_clock_repeater \
  -net_name scan_clock_repeater_net
set repeater [[driver_iterm [[[$block findInst u_core_clock_mux.u_mux] findITerm B1] getNet]] getInst]
put $repeater $x $y
set_dont_touch [get_cells [list [$port_buffer getName] [$repeater getName]]]
puts "scan_clk driven by [$port_buffer getName] and [$repeater getName] at ([microns $x], [microns $y])"
