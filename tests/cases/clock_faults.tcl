# Clock tree faults for the clock report
# expect insertion
# expect skew
# expect offsets
# expect slew

set block [ord::get_db_block]

# Delay mac_clk at its source, as a late clock from the MAC would
set_clock_latency -source 400 [get_clocks mac_clk]

# Hang one core_clk register on the clock port, ahead of the tree
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [[$block findBTerm core_clk] getNet]
    puts "moved [$inst getName] onto the core_clk port"
    break
  }
}

# A plan off by 40 ps, an offset over the limit and a sink that is missing
set schedule {
  {u_filter.u_way*_bank*.u_macro core_clk -140 {way read, plan off by 40 ps}}
  {u_arbiter.u_table.u_macro core_clk -180 {entry read, over the limit}}
  {u_no_such_macro core_clk -50 {a sink that is missing}}
}

# Limit the clock slew to a value that no tree meets
set_max_transition -clock_path 5 [all_clocks]
