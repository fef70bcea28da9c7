# Sign-off extraction of a saved layout

source flow/settings.tcl
source flow/common.tcl
set stage $::env(EXTRACT_STAGE)

# Read the stage's DEF
foreach lef [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $RESULTS_DIR/$stage.def

# Extract one model of the platform's rules, with resistive vias
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/${stage}_rcx.spef
