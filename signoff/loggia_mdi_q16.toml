include = "signoff/loggia_mdi_q16.limits.toml"
design = "design_q16.json"
patience = 3

# Layout stage of the DEF: -D stage=detail_place runs the checks that
# need no routing on the placed design, spare cells included
[vars]
stage = "final"

[files]
synth = "build/flow_q16/synth.v"
def = "build/flow_q16/$stage.def"
gds = "build/flow_q16/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite access is answered OKAY, so both response codes are tied to zero"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits select nothing"

# Scan is stitched after placement: compare in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_fifo.write_gray", "u_lane*.u_fifo.read_gray", "u_lane*.u_fifo.stamp_write_gray", "u_lane*.u_fifo.stamp_read_gray"]
reason = "Gray-coded pointers of the receive FIFOs, through two sync_cell stages in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_fifo.g_entry[*].word", "u_lane*.u_fifo.g_stamp[*].word"]
to = ["u_lane*.u_fifo.beat_*"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "other"
from = ["u_lane*.u_fifo.g_entry[*].word", "u_lane*.u_fifo.g_stamp[*].word"]
to = ["scan_out"]
reason = "the last flop of a mac_clk scan chain drives its scan_out port, which is read only in shift mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through reset_sync in each domain"

# Hand-off views: none yet, the derivative's views come with its closure

# Planted faults, in the patched copies: the release 1.3 fault of the lane
# reset, planted in rtl/ and copied by make q16-sources, and one in the
# staging drop flag
[[fault]]
patch = "tests/cases/lane_holds_lines_after_mac_reset.patch"
build = "make q16-sources"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/q16_clear_beats_drop.patch"
fails = "bench:run/test=drop_flag"
