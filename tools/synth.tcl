# Synthesis of loggia_mdi

lassign $argv top netlist sdc report_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner in three thresholds, LVT first. The macros come
# last, since the first library sets the time unit (ps).
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib

# Bar the platform's small cells, scan and gate cells (placed by the
# source or swapped in after the floorplan) and DFFHQx4, which has no
# scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_liberty -dont_use $dont_use {*}$libs

# Estimate wires from the kit's layers
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_clock_gating -off
set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
link_design $top

# Keep the cells that the wrappers place
set wrapper_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_*" \
  {*u_select_inverter *u_mux *u_test_inverter *u_bypass *u_cfg_divider.u_buffer *u_cell}]
set_dont_touch $wrapper_cells
puts "wrapper cells kept: [llength $wrapper_cells]"

read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages beside the netlist for the equivalence check
synthesize -stages [file rootname $netlist]_stages

file mkdir $report_dir
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist $netlist
