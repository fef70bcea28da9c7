# Flow settings

# Design
set DESIGN_NAME loggia_mdi
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set RESULTS_DIR $::env(FLOW_BUILD)
set NUM_CORES 8
set SDC_FILE constraints/func.sdc

# Libraries, slow corner, three thresholds and the SRAMs
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF {}
set LIB_FILES {}
foreach vt {L R SL} {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeram_256x64.lef $PLATFORM_DIR/lef/fakeram7_64x256.lef]
set ADDITIONAL_LIBS [list $PLATFORM_DIR/lib/NLDM/fakeram_256x64.lib $PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib]
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Options of the layout tool's own, by name
source tools/layout_options.tcl

# Floorplan
set PLACE_SITE asap7sc7p5t
set CORE_ROWS 651
set CORE_SITES 4232
set CORE_MARGIN 5.4
set MACRO_PLACE_HALO {2.0 2.0}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
set IO_PLACER_H M4
set IO_PLACER_V M5
# Keep the pins of release 1.1, as its abstract has them
set FLOORPLAN_TCL flow/floorplan_pins.tcl
set RELEASE_ABSTRACT flow/release_pins.lef

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Spare cells: clusters, and rounds that spread them over the free area
set SPARE_CLUSTERS 72
set SPARE_SPREAD_ROUNDS 20

# Global placement
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1

# Detailed placement
set CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0

# Routing: the hold repair on the global routes mends the ends under its
# margin and pads no other, since padding took cells that the utilization
# band cannot carry
set ROUTE_HOLD_OPTIONS $HOLD_REPAIR_MISSED_ONLY

# Clock balance in shift mode: its hold repair also pads the ends that
# meet its margin narrowly. Without that padding the shift-mode hold of
# the receive FIFOs' input registers and of the stash skid words fell
# under the margin on the routed wires at about 1,400 ends, which the ECO
# then mended with larger cells.
set SHIFT_HOLD_OPTIONS {}

# Centre the cfg_clk registers on the core_clk registers across both
# corners, on the extracted wires
set ROUTE_CLOCK_TCL flow/route_clock.tcl

# Settings of a speed grade that has its own
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/settings_$::env(FLOW_GRADE).tcl
}
