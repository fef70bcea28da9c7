# Settings of the 1.25 GHz grade

# Detailed placement
# Repair setup on the legal placement, since the grade's paths miss the
# 800 ps period at synthesis by up to 100 ps
set DETAIL_PLACE_TIMING_TCL flow/detail_place_1250.tcl
