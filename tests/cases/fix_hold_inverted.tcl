# Fix case: the read-data hold of axil_rdata[0] inverts its inputs
# expect fix: read bus bit 0
# The hold gate becomes an AOI32 of the same pins, so the register no
# longer follows the read data bus in its own polarity.
set hold [[lindex [dict get $::registers u_cfg.axil_rdata\[0\]] 0] findITerm D]
set gate [[driver_iterm [$hold getNet]] getInst]
while {![string match AO32* [[$gate getMaster] getName]]} {
  set gate [[driver_iterm [[$gate findITerm A] getNet]] getInst]
}
puts "changed [$gate getName] from [[$gate getMaster] getName] to AOI32xp33_ASAP7_75t_R"
$gate swapMaster [[ord::get_db] findMaster AOI32xp33_ASAP7_75t_R]
