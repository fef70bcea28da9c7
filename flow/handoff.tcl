# Hand-off views of one corner

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# Libraries of this corner alone. With both loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the top.
set_thread_count $NUM_CORES
set libraries [dict get [list slow $LIB_FILES fast $FAST_LIB_FILES] $corner]
foreach file [concat $libraries $ADDITIONAL_LIBS] {
  read_liberty $file
}
read_db $RESULTS_DIR/final.odb

# Constraints without the driving cells, which the timing model would
# otherwise count into every arc from an input
set source [open $SDC_FILE]
set views_sdc $handoff/loggia_mdi_views.sdc
set copy [open $views_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
source $SET_RC_TCL
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $handoff/loggia_mdi_$corner.spef

# Timing model of this corner
write_timing_model -library_name loggia_mdi_$corner $handoff/loggia_mdi_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef $handoff/loggia_mdi.lef
  write_verilog -remove_cells $FILL_CELLS $handoff/loggia_mdi.v
}
