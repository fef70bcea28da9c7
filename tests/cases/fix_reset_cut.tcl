# Fix case: irq_register's reset branch taps stage1 of the reset delay
# expect fix: no copy of [^ ]+ reaches u_cfg\.irq_register
# The first cell after stage2 on the way to irq_register takes stage1's
# output instead, so no net of irq_register's fan-in carries the delayed
# configuration reset.
set reset [[[register u_cfg.u_reset_delay.stage2] findITerm QN] getNet]
set early [[[register u_cfg.u_reset_delay.stage1] findITerm QN] getNet]
set cone [fanin_cone [[register u_cfg.irq_register] findITerm D] 8]
set moved 0
foreach iterm [input_loads $reset] {
  set output [output_iterm [$iterm getInst]]
  if {[[$iterm getInst] findITerm CLK] ne "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $cone [[$output getNet] getName]]} {
    $iterm disconnect
    $iterm connect $early
    puts "connected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$early getName] instead of [$reset getName]"
    incr moved
  }
}
if {$moved == 0} {
  error "no cell of irq_register's fan-in takes [$reset getName]"
}
