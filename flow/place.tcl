# Global placement

source flow/settings.tcl
source flow/common.tcl
open_stage pdn

set_dont_use $DONT_USE_CELLS

# Place and fix the spare cell clusters, so that the design is placed
# around them
source flow/spares.tcl

# Run the grade's own steps ahead of global placement
if {[info exists PLACE_SETUP_TCL]} {
  source $PLACE_SETUP_TCL
}

set options [list -density $PLACE_DENSITY]
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement {*}$options

save_stage place
