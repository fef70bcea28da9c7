# Scan chain faults for the scan shift simulation
# expect chain 3
# expect chain 7

# Skip the tenth flop of chain 3: the eleventh takes the tenth's scan input
set flops [lindex [dict get $chains 3] 0]
set skipped [[lindex $flops 9] findITerm SI]
set next [[lindex $flops 10] findITerm SI]
$next disconnect
$next connect [$skipped getNet]

# Leave the scan input of a flop in the middle of chain 7 open
set flops [lindex [dict get $chains 7] 0]
[[lindex $flops 500] findITerm SI] disconnect
