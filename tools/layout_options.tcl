# Layout tool options beyond OpenROAD's

# Hold repair that mends only the ends under its margin. This tool's
# repair also pads ends that meet the margin narrowly, unless told not to;
# OpenROAD's pads none, so with OpenROAD this stays empty.
set HOLD_REPAIR_MISSED_ONLY -hold_missed_only
