# Tools of the flow

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# threads of synthesis and layout
FLOW_THREADS := 8

# synthesis: tools/synth.tcl TOP NETLIST SDC REPORT_DIR, sources in RTL_FILES
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout: one OpenROAD Tcl script a run
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# layout log checks: a stage fails on any error line, and the flow
# check on a constraint that matches nothing
LAYOUT_ERRORS := '^\[ERROR'
LAYOUT_UNMATCHED := 'not found|does nothing'
