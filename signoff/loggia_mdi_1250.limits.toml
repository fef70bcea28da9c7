# Speed grade of loggia_mdi at 1.25 GHz: the frozen RTL of release 1.1 on the
# same outline and pins. Port budgets keep the stated shares of the period.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

# Crossings are bounded to one core period
[timing]
max_delay_ns = 0.80

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# MAC ports: 40% of mac_clk
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 1.02]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Stash port: 55% of core_clk out, 50% in on ready
[[timing.port]]
name = "stash_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite: 45% of cfg_clk each way
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Ports with no stated budget (resets, test and scan ports) keep the on-block
# room of release 1.1 under the one-period bound: 470 and 515 ps less the
# 141 ps of period, rounded up
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

# Macro power scaled from the stated 2.0 and 3.0 mW at 1.0625 GHz, rounded up
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.36
macro_mw.fakeram7_64x256 = 3.53

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_lost_beats"
max = 0

[[goal]]
figure = "bench_message_interval_cycles"
max = 2.0

[[goal]]
figure = "macro_area_um2"
min = 9430

# Outline of release 1.1: 651 rows x 4,232 sites, die 239.328 x 186.570 um
[[goal]]
figure = "die_area_um2"
max = 44652
