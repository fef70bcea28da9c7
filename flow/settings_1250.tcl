# Settings of the 1.25 GHz grade

# Detailed placement
# Keep AO211x2 out of the repairs, since beside an AND2x2 it breaks
# GATE.ACTIVE.S.4
lappend DONT_USE_CELLS AO211x2_ASAP7_75t_*

# Repair setup on the legal placement, since the grade's paths miss the
# 800 ps period at synthesis by up to 100 ps
set DETAIL_PLACE_TIMING_TCL flow/detail_place_1250.tcl

# Clock tree
# Drive scan_clk to the clock muxes with cells of its own
set CTS_TCL flow/cts_1250.tcl

# Clock balance in shift mode
# Its hold repair mends only the ends under its margin. The ECO times on
# sign-off's extraction and mends the few ends that routing takes under
# it, and the padding of ends that met the margin cost utilization.
set SHIFT_HOLD_OPTIONS $HOLD_REPAIR_MISSED_ONLY

# ECO
# Follow the core_clk mean through the tap trim, and balance cfg_clk again
# after it. The trim's larger near buffers on the net above the tap trunk
# delayed every core_clk register by 26 ps at SS, which left the cfg_clk
# row 22 ps early and one tap 27 ps early.
set ECO_TAP_FOLLOW 1
