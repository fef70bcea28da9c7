# Scan chain that ends on a receive FIFO's Gray pointer register, for the
# floorplan check
# expect scan_chains

set chain_end_pattern {u_lane0.u_fifo.write_gray*}
source tests/cases/floorplan_chain_end.tcl
