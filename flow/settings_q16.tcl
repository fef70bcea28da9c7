# Settings of the 16-queue derivative

# Floorplan
# An outline of its own, with the pins of release 1.1 in their order
set CORE_ROWS 667
set CORE_SITES 4334
set FLOORPLAN_TCL flow/floorplan_q16.tcl

# Spare cells
# Release 1.3's density: 72 clusters over 28,328 um2 of free area
set SPARE_CLUSTERS 77

# Routing
# Leave the cfg_clk row as the tree builds it, which lies within its limit
# at both corners (-2.3 ps SS, -12.1 ps FF)
unset ROUTE_CLOCK_TCL

# Clock balance in shift mode
# Its hold repair mends only the ends under its margin. The ECO times on
# sign-off's extraction and mends the few ends that routing takes under
# it, and the padding of ends that met the margin cost utilization.
set SHIFT_HOLD_OPTIONS $HOLD_REPAIR_MISSED_ONLY
