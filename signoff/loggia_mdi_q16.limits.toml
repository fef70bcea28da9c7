# Derivative of loggia_mdi with 16 queues at 1.0625 GHz: the function of
# release 1.4 on an outline of its own, with the targets of loggia_mdi.
kind = "block"
kit = "asap7"
# Twice the estimate of 53,700: 50,000 scaled by the synthesized count at
# 16 queues against 8 (64,165 / 59,807)
cells = 108000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.94

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["func"]
period_ns = 1.882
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

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 1.02]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "stash_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.515]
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

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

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

# Outline fixed at the first layout: 667 rows x 4,334 sites, core 234.036 x
# 180.090 um, die 244.836 x 190.890 um
[[goal]]
figure = "die_area_um2"
max = 46737
