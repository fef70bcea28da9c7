# Timing repair of the 1.25 GHz grade on the legal placement

source flow/corners.tcl

# Time the macros at their scheduled offsets, as the tree will clock them
set_schedule_latency

# Repair setup at the slow corner. The margin keeps room for the skew
# of the tree to come.
repair_timing -setup -setup_margin 20

# Legalize the resized and added cells
detailed_placement
optimize_mirroring
check_placement -verbose
