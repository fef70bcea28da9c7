# Fix case: the spare flops are clocked by cfg_clk
# expect fix: spare_[0-9]+_flop is not clocked by core_clk
# Every spare flop takes its clock from the configuration clock mux instead
# of the core clock mux, so the flop that the fix takes is in another
# domain than the staging registers that it joins.
set block [ord::get_db_block]
set clock_net [[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getNet]
set flops 0
dict for {cluster roles} $::spares {
  set flop [dict get $roles flop]
  $flop setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clock_net
  $flop setDoNotTouch 1
  incr flops
}
puts "connected the clocks of $flops spare flops to [$clock_net getName]"
