# Fix case: the scan chains are not stitched
# expect fix: no core_clk scan hop within 40 um of spare_[0-9]+_flop
# Every register but the spare flops loses its scan input, so no chain
# passes near the flop that the fix takes.
set unstitched 0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  $scan_in disconnect
  incr unstitched
}
puts "disconnected the scan inputs of $unstitched registers"
