# Scan shift mode constraints

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Test controls
# Hold test mode on, so that the clock muxes pass scan_clk and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable on, so that every flop shifts and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]
# Hold every reset released, as the tester does while it shifts, so that
# the bypassed synchronizers leave the flops' resets alone.
set_case_analysis 1 [get_ports {core_rst_n mac_rst_n cfg_rst_n}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
# Copy scan_clk onto the forwarded clock port, which its mux selects in
# test mode.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -divide_by 1 \
  [get_ports cfg_clk_out]

# Margins and derates
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Widen the derates on the SRAMs to 10%, since they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan and data ports
set data_inputs [get_ports {rx* stash_ready axil_* scan_in*} -filter "direction == input"]
set data_outputs [get_ports {stash_* axil_* scan_out*} -filter "direction == output"]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 $data_outputs
