# Functional mode constraints

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Test controls
# Hold test mode off, so that the clock muxes pass the functional clocks
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable off, so that the flops load their functional data and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# core_clk
# Take the period in ps from CORE_CLK_PERIOD: 941 for the 1.0625 GHz
# grade and 800 for the 1.25 GHz grade. The budgets on core_clk and
# cfg_clk and every bound below follow it.
if {[info exists ::env(CORE_CLK_PERIOD)]} {
  set core_period [expr {int($::env(CORE_CLK_PERIOD))}]
} else {
  set core_period 941
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk
# Define the divided clock on the buffer after the divider flop, never on
# the flop itself, which stops the tree builder.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_cfg_divider.u_buffer/Y]
# Forward cfg_clk to the configuration master. The AXI4-Lite budgets
# count from this pin.
create_generated_clock -name cfg_clk_out -source [get_pins u_cfg_divider.u_buffer/Y] \
  -divide_by 1 [get_ports cfg_clk_out]

# mac_clk
create_clock -name mac_clk -period 2560 [get_ports mac_clk]

# Budgets and bounds of the period
# The stash budgets are 50% in and 55% out of core_clk, rounded down to
# 5 ps, and the AXI4-Lite budgets 45% of cfg_clk, rounded up to 5 ps, as
# the specification rounds them. Ports with no stated budget keep the
# on-block room that they have at 941 ps, 471 ps in and 426 ps out.
# Every set_max_delay bound is one core period, rounded down to 10 ps.
set stash_input_budget [expr {$core_period * 50 / 500 * 5}]
set stash_output_budget [expr {$core_period * 55 / 500 * 5}]
set axil_budget [expr {(2 * $core_period * 45 + 499) / 500 * 5}]
set port_input_budget [expr {($core_period - 471 + 4) / 5 * 5}]
set port_output_budget [expr {($core_period - 426 + 4) / 5 * 5}]
set crossing_bound [expr {$core_period / 10 * 10}]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx* stash_* axil_*} -filter "direction == input"]
set_load 5 [all_outputs]
set_load 10 [get_ports stash_* -filter "direction == output"]

# MAC receive ports
set mac_inputs [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}[at_mean_arrival mac_clk] -max 1020 $mac_inputs
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 $mac_inputs

# L2 stash port
set stash_outputs [get_ports stash_* -filter "direction == output"]
set_input_delay {*}[at_mean_arrival core_clk] -max $stash_input_budget [get_ports stash_ready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports stash_ready]
set_output_delay {*}[at_mean_arrival core_clk] -max $stash_output_budget $stash_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $stash_outputs

# AXI4-Lite slave, against the forwarded clock pin
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay -clock cfg_clk_out -max $axil_budget $axil_inputs
set_input_delay -clock cfg_clk_out -min 0 $axil_inputs
set_output_delay -clock cfg_clk_out -max $axil_budget $axil_outputs
set_output_delay -clock cfg_clk_out -min 0 $axil_outputs

# Resets
set_input_delay {*}[at_mean_arrival core_clk] -max $port_input_budget [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival mac_clk] -max $port_input_budget [get_ports mac_rst_n]
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 [get_ports mac_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -max $port_input_budget [get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports cfg_rst_n]
set resets [get_ports {core_rst_n mac_rst_n cfg_rst_n}]
# Bound the asynchronous reset inputs. Each asserts the flops of its
# synchronizers at once and is released through two of their stages.
set_max_delay -ignore_clock_latency $crossing_bound -from $resets -to [all_registers -async_pins]
# Cut hold on the asynchronous resets, whose release the synchronizers retime.
set_false_path -hold -from $resets

# mac_clk and core_clk crossings
set write_pointers [get_pins {u_lane*.u_fifo.u_write_sync.stage1*/D u_lane*.u_fifo.u_stamp_write_sync.stage1*/D}]
set read_pointers [get_pins {u_lane*.u_fifo.u_read_sync.stage1*/D u_lane*.u_fifo.u_stamp_read_sync.stage1*/D}]
set fifo_words [get_cells {u_lane*.u_fifo.g_entry*.word* u_lane*.u_fifo.g_stamp*.word*}]
# Bound the Gray write pointers into their core-side synchronizers to one
# core period, so that each pointer settles before the second stage
# samples it.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mac_clk] -to $write_pointers
# Cut hold on the write pointers. Their capture is asynchronous and the
# synchronizer absorbs it.
set_false_path -hold -from [get_clocks mac_clk] -to $write_pointers
# Bound the Gray read pointers into their MAC-side synchronizers to one
# core period, for the same reason.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $read_pointers
# Cut hold on the read pointers, whose capture is asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to $read_pointers
# Bound the FIFO data words to one core period. A word is read only after
# its write pointer has passed two synchronizer stages, so it has settled
# for at least two core periods by then.
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to [get_clocks core_clk]
# Cut hold on the FIFO data words, which stay still while they are read.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# Scan ports
# Time the scan inputs against mac_clk. They carry no data in this mode:
# the equivalence check of the stitched netlist against the RTL, with
# scan_en held at 0, proves that no scan input reaches any state. Against
# mac_clk the MAC chains meet them as plain paths, and the core_clk and
# cfg_clk chains as crossings with a one-period bound. Against core_clk,
# the bound left the MAC chain heads too little room for the delay that
# their shift-mode hold needs.
set_input_delay {*}[at_mean_arrival mac_clk] -max $port_input_budget [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival mac_clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival core_clk] -max $port_output_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]
# Bound the scan inputs of the core_clk and cfg_clk chains to one core
# period, as every crossing.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_in*] -to [get_clocks {core_clk cfg_clk}]
# Cut hold on the same crossings, whose capture is asynchronous.
set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {core_clk cfg_clk}]
# Bound the scan outputs of the MAC-domain chains, for the same reason.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mac_clk] -to [get_ports scan_out*]
# Cut hold on the same crossings, whose capture is asynchronous.
set_false_path -hold -from [get_clocks mac_clk] -to [get_ports scan_out*]
