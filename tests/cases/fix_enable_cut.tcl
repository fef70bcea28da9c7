# Fix case: irq_register's term takes enable bit 1 where it took bit 0
# expect fix: irq_register's D does not take the delayed reset and the enables
# The gate that brings irq_enable[0] into irq_register's fan-in takes
# irq_enable[1] instead, so the interrupt no longer depends on enable bit 0.
set enable [[[register "u_cfg.irq_enable\[0\]"] findITerm QN] getNet]
set other [[[register "u_cfg.irq_enable\[1\]"] findITerm QN] getNet]
set cone [fanin_cone [[register u_cfg.irq_register] findITerm D] 8]
set moved 0
foreach iterm [input_loads $enable] {
  set output [output_iterm [$iterm getInst]]
  if {[[$iterm getInst] findITerm CLK] ne "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $cone [[$output getNet] getName]]} {
    $iterm disconnect
    $iterm connect $other
    puts "connected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$other getName] instead of [$enable getName]"
    incr moved
  }
}
if {$moved == 0} {
  error "no gate of irq_register's fan-in takes [$enable getName]"
}
