# Fix case: a buffer on irq_register's reset branch has an open input
# expect fix: could not trace [^ ]+ to u_cfg\.irq_register[^ ]* because [^ ]+/A is open
# The first buffer or inverter after stage2 on the way to irq_register
# loses its input net, so the search for the reset branch meets a cell
# that carries nothing and cannot tell whether the branch is the reset.
set reset [[[register u_cfg.u_reset_delay.stage2] findITerm QN] getNet]
set cone [fanin_cone [[register u_cfg.irq_register] findITerm D] 8]
set opened 0
foreach iterm [input_loads $reset] {
  set inst [$iterm getInst]
  set output [output_iterm $inst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $cone [[$output getNet] getName]]} {
    $iterm disconnect
    puts "disconnected [$inst getName]/[[$iterm getMTerm] getName] from [$reset getName]"
    incr opened
  }
}
if {$opened == 0} {
  error "no buffer of irq_register's fan-in takes [$reset getName]"
}
