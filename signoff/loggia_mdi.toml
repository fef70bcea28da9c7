include = "signoff/loggia_mdi.limits.toml"
design = "design.json"
patience = 3

# Layout stage of the DEF: -D stage=detail_place runs the checks that
# need no routing on the placed design, spare cells included
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"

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

# Chip connections: one a rail every 50 um on a 25 um checkerboard, each a
# pad about 16 um wide, modelled as points along the M9 straps under it
# (written by flow/power_sources.tcl)
[power]
sources.VDD = [["M9", 12.800, 6.500], ["M9", 12.800, 10.500], ["M9", 12.800, 14.500], ["M9", 12.800, 18.500], ["M9", 12.800, 56.500], ["M9", 12.800, 60.500], ["M9", 12.800, 64.500], ["M9", 12.800, 68.500], ["M9", 12.800, 106.500], ["M9", 12.800, 110.500], ["M9", 12.800, 114.500], ["M9", 12.800, 118.500], ["M9", 12.800, 156.500], ["M9", 12.800, 160.500], ["M9", 12.800, 164.500], ["M9", 12.800, 168.500], ["M9", 34.400, 31.500], ["M9", 34.400, 35.500], ["M9", 34.400, 39.500], ["M9", 34.400, 43.500], ["M9", 45.200, 31.500], ["M9", 45.200, 35.500], ["M9", 45.200, 39.500], ["M9", 45.200, 43.500], ["M9", 34.400, 81.500], ["M9", 34.400, 85.500], ["M9", 34.400, 89.500], ["M9", 34.400, 93.500], ["M9", 45.200, 81.500], ["M9", 45.200, 85.500], ["M9", 45.200, 89.500], ["M9", 45.200, 93.500], ["M9", 34.400, 131.500], ["M9", 34.400, 135.500], ["M9", 34.400, 139.500], ["M9", 34.400, 143.500], ["M9", 45.200, 131.500], ["M9", 45.200, 135.500], ["M9", 45.200, 139.500], ["M9", 45.200, 143.500], ["M9", 56.000, 6.500], ["M9", 56.000, 10.500], ["M9", 56.000, 14.500], ["M9", 56.000, 18.500], ["M9", 66.800, 6.500], ["M9", 66.800, 10.500], ["M9", 66.800, 14.500], ["M9", 66.800, 18.500], ["M9", 56.000, 56.500], ["M9", 56.000, 60.500], ["M9", 56.000, 64.500], ["M9", 56.000, 68.500], ["M9", 66.800, 56.500], ["M9", 66.800, 60.500], ["M9", 66.800, 64.500], ["M9", 66.800, 68.500], ["M9", 56.000, 106.500], ["M9", 56.000, 110.500], ["M9", 56.000, 114.500], ["M9", 56.000, 118.500], ["M9", 66.800, 106.500], ["M9", 66.800, 110.500], ["M9", 66.800, 114.500], ["M9", 66.800, 118.500], ["M9", 56.000, 156.500], ["M9", 56.000, 160.500], ["M9", 56.000, 164.500], ["M9", 56.000, 168.500], ["M9", 66.800, 156.500], ["M9", 66.800, 160.500], ["M9", 66.800, 164.500], ["M9", 66.800, 168.500], ["M9", 88.400, 31.500], ["M9", 88.400, 35.500], ["M9", 88.400, 39.500], ["M9", 88.400, 43.500], ["M9", 88.400, 81.500], ["M9", 88.400, 85.500], ["M9", 88.400, 89.500], ["M9", 88.400, 93.500], ["M9", 88.400, 131.500], ["M9", 88.400, 135.500], ["M9", 88.400, 139.500], ["M9", 88.400, 143.500], ["M9", 110.000, 6.500], ["M9", 110.000, 10.500], ["M9", 110.000, 14.500], ["M9", 110.000, 18.500], ["M9", 110.000, 56.500], ["M9", 110.000, 60.500], ["M9", 110.000, 64.500], ["M9", 110.000, 68.500], ["M9", 110.000, 106.500], ["M9", 110.000, 110.500], ["M9", 110.000, 114.500], ["M9", 110.000, 118.500], ["M9", 110.000, 156.500], ["M9", 110.000, 160.500], ["M9", 110.000, 164.500], ["M9", 110.000, 168.500], ["M9", 131.600, 31.500], ["M9", 131.600, 35.500], ["M9", 131.600, 39.500], ["M9", 131.600, 43.500], ["M9", 142.400, 31.500], ["M9", 142.400, 35.500], ["M9", 142.400, 39.500], ["M9", 142.400, 43.500], ["M9", 131.600, 81.500], ["M9", 131.600, 85.500], ["M9", 131.600, 89.500], ["M9", 131.600, 93.500], ["M9", 142.400, 81.500], ["M9", 142.400, 85.500], ["M9", 142.400, 89.500], ["M9", 142.400, 93.500], ["M9", 131.600, 131.500], ["M9", 131.600, 135.500], ["M9", 131.600, 139.500], ["M9", 131.600, 143.500], ["M9", 142.400, 131.500], ["M9", 142.400, 135.500], ["M9", 142.400, 139.500], ["M9", 142.400, 143.500], ["M9", 164.000, 6.500], ["M9", 164.000, 10.500], ["M9", 164.000, 14.500], ["M9", 164.000, 18.500], ["M9", 164.000, 56.500], ["M9", 164.000, 60.500], ["M9", 164.000, 64.500], ["M9", 164.000, 68.500], ["M9", 164.000, 106.500], ["M9", 164.000, 110.500], ["M9", 164.000, 114.500], ["M9", 164.000, 118.500], ["M9", 164.000, 156.500], ["M9", 164.000, 160.500], ["M9", 164.000, 164.500], ["M9", 164.000, 168.500], ["M9", 185.600, 31.500], ["M9", 185.600, 35.500], ["M9", 185.600, 39.500], ["M9", 185.600, 43.500], ["M9", 185.600, 81.500], ["M9", 185.600, 85.500], ["M9", 185.600, 89.500], ["M9", 185.600, 93.500], ["M9", 185.600, 131.500], ["M9", 185.600, 135.500], ["M9", 185.600, 139.500], ["M9", 185.600, 143.500], ["M9", 207.200, 6.500], ["M9", 207.200, 10.500], ["M9", 207.200, 14.500], ["M9", 207.200, 18.500], ["M9", 218.000, 6.500], ["M9", 218.000, 10.500], ["M9", 218.000, 14.500], ["M9", 218.000, 18.500], ["M9", 207.200, 56.500], ["M9", 207.200, 60.500], ["M9", 207.200, 64.500], ["M9", 207.200, 68.500], ["M9", 218.000, 56.500], ["M9", 218.000, 60.500], ["M9", 218.000, 64.500], ["M9", 218.000, 68.500], ["M9", 207.200, 106.500], ["M9", 207.200, 110.500], ["M9", 207.200, 114.500], ["M9", 207.200, 118.500], ["M9", 218.000, 106.500], ["M9", 218.000, 110.500], ["M9", 218.000, 114.500], ["M9", 218.000, 118.500], ["M9", 207.200, 156.500], ["M9", 207.200, 160.500], ["M9", 207.200, 164.500], ["M9", 207.200, 168.500], ["M9", 218.000, 156.500], ["M9", 218.000, 160.500], ["M9", 218.000, 164.500], ["M9", 218.000, 168.500]]
sources.VSS = [["M9", 7.400, 31.500], ["M9", 7.400, 35.500], ["M9", 7.400, 39.500], ["M9", 7.400, 43.500], ["M9", 18.200, 31.500], ["M9", 18.200, 35.500], ["M9", 18.200, 39.500], ["M9", 18.200, 43.500], ["M9", 7.400, 81.500], ["M9", 7.400, 85.500], ["M9", 7.400, 89.500], ["M9", 7.400, 93.500], ["M9", 18.200, 81.500], ["M9", 18.200, 85.500], ["M9", 18.200, 89.500], ["M9", 18.200, 93.500], ["M9", 7.400, 131.500], ["M9", 7.400, 135.500], ["M9", 7.400, 139.500], ["M9", 7.400, 143.500], ["M9", 18.200, 131.500], ["M9", 18.200, 135.500], ["M9", 18.200, 139.500], ["M9", 18.200, 143.500], ["M9", 39.800, 6.500], ["M9", 39.800, 10.500], ["M9", 39.800, 14.500], ["M9", 39.800, 18.500], ["M9", 39.800, 56.500], ["M9", 39.800, 60.500], ["M9", 39.800, 64.500], ["M9", 39.800, 68.500], ["M9", 39.800, 106.500], ["M9", 39.800, 110.500], ["M9", 39.800, 114.500], ["M9", 39.800, 118.500], ["M9", 39.800, 156.500], ["M9", 39.800, 160.500], ["M9", 39.800, 164.500], ["M9", 39.800, 168.500], ["M9", 61.400, 31.500], ["M9", 61.400, 35.500], ["M9", 61.400, 39.500], ["M9", 61.400, 43.500], ["M9", 61.400, 81.500], ["M9", 61.400, 85.500], ["M9", 61.400, 89.500], ["M9", 61.400, 93.500], ["M9", 61.400, 131.500], ["M9", 61.400, 135.500], ["M9", 61.400, 139.500], ["M9", 61.400, 143.500], ["M9", 83.000, 6.500], ["M9", 83.000, 10.500], ["M9", 83.000, 14.500], ["M9", 83.000, 18.500], ["M9", 93.800, 6.500], ["M9", 93.800, 10.500], ["M9", 93.800, 14.500], ["M9", 93.800, 18.500], ["M9", 83.000, 56.500], ["M9", 83.000, 60.500], ["M9", 83.000, 64.500], ["M9", 83.000, 68.500], ["M9", 93.800, 56.500], ["M9", 93.800, 60.500], ["M9", 93.800, 64.500], ["M9", 93.800, 68.500], ["M9", 83.000, 106.500], ["M9", 83.000, 110.500], ["M9", 83.000, 114.500], ["M9", 83.000, 118.500], ["M9", 93.800, 106.500], ["M9", 93.800, 110.500], ["M9", 93.800, 114.500], ["M9", 93.800, 118.500], ["M9", 83.000, 156.500], ["M9", 83.000, 160.500], ["M9", 83.000, 164.500], ["M9", 83.000, 168.500], ["M9", 93.800, 156.500], ["M9", 93.800, 160.500], ["M9", 93.800, 164.500], ["M9", 93.800, 168.500], ["M9", 104.600, 31.500], ["M9", 104.600, 35.500], ["M9", 104.600, 39.500], ["M9", 104.600, 43.500], ["M9", 115.400, 31.500], ["M9", 115.400, 35.500], ["M9", 115.400, 39.500], ["M9", 115.400, 43.500], ["M9", 104.600, 81.500], ["M9", 104.600, 85.500], ["M9", 104.600, 89.500], ["M9", 104.600, 93.500], ["M9", 115.400, 81.500], ["M9", 115.400, 85.500], ["M9", 115.400, 89.500], ["M9", 115.400, 93.500], ["M9", 104.600, 131.500], ["M9", 104.600, 135.500], ["M9", 104.600, 139.500], ["M9", 104.600, 143.500], ["M9", 115.400, 131.500], ["M9", 115.400, 135.500], ["M9", 115.400, 139.500], ["M9", 115.400, 143.500], ["M9", 137.000, 6.500], ["M9", 137.000, 10.500], ["M9", 137.000, 14.500], ["M9", 137.000, 18.500], ["M9", 137.000, 56.500], ["M9", 137.000, 60.500], ["M9", 137.000, 64.500], ["M9", 137.000, 68.500], ["M9", 137.000, 106.500], ["M9", 137.000, 110.500], ["M9", 137.000, 114.500], ["M9", 137.000, 118.500], ["M9", 137.000, 156.500], ["M9", 137.000, 160.500], ["M9", 137.000, 164.500], ["M9", 137.000, 168.500], ["M9", 158.600, 31.500], ["M9", 158.600, 35.500], ["M9", 158.600, 39.500], ["M9", 158.600, 43.500], ["M9", 169.400, 31.500], ["M9", 169.400, 35.500], ["M9", 169.400, 39.500], ["M9", 169.400, 43.500], ["M9", 158.600, 81.500], ["M9", 158.600, 85.500], ["M9", 158.600, 89.500], ["M9", 158.600, 93.500], ["M9", 169.400, 81.500], ["M9", 169.400, 85.500], ["M9", 169.400, 89.500], ["M9", 169.400, 93.500], ["M9", 158.600, 131.500], ["M9", 158.600, 135.500], ["M9", 158.600, 139.500], ["M9", 158.600, 143.500], ["M9", 169.400, 131.500], ["M9", 169.400, 135.500], ["M9", 169.400, 139.500], ["M9", 169.400, 143.500], ["M9", 180.200, 6.500], ["M9", 180.200, 10.500], ["M9", 180.200, 14.500], ["M9", 180.200, 18.500], ["M9", 191.000, 6.500], ["M9", 191.000, 10.500], ["M9", 191.000, 14.500], ["M9", 191.000, 18.500], ["M9", 180.200, 56.500], ["M9", 180.200, 60.500], ["M9", 180.200, 64.500], ["M9", 180.200, 68.500], ["M9", 191.000, 56.500], ["M9", 191.000, 60.500], ["M9", 191.000, 64.500], ["M9", 191.000, 68.500], ["M9", 180.200, 106.500], ["M9", 180.200, 110.500], ["M9", 180.200, 114.500], ["M9", 180.200, 118.500], ["M9", 191.000, 106.500], ["M9", 191.000, 110.500], ["M9", 191.000, 114.500], ["M9", 191.000, 118.500], ["M9", 180.200, 156.500], ["M9", 180.200, 160.500], ["M9", 180.200, 164.500], ["M9", 180.200, 168.500], ["M9", 191.000, 156.500], ["M9", 191.000, 160.500], ["M9", 191.000, 164.500], ["M9", 191.000, 168.500], ["M9", 212.600, 31.500], ["M9", 212.600, 35.500], ["M9", 212.600, 39.500], ["M9", 212.600, 43.500], ["M9", 212.600, 81.500], ["M9", 212.600, 85.500], ["M9", 212.600, 89.500], ["M9", 212.600, 93.500], ["M9", 212.600, 131.500], ["M9", 212.600, 135.500], ["M9", 212.600, 139.500], ["M9", 212.600, 143.500]]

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
from = ["u_lane*.u_fifo.*"]
to = ["scan_out"]
reason = "the last flop of a mac_clk scan chain, in a lane's receive FIFO, drives its scan_out port, which is read only in shift mode; which FIFO flop ends a chain follows the placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mac_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through reset_sync in each domain"

# Hand-off views: the committed LEF and Liberty models equal those that
# make handoff rebuilds from the same layout
[[rebuilt]]
committed = "views/loggia_mdi.lef"
built = "build/handoff/loggia_mdi.lef"

[[rebuilt]]
committed = "views/loggia_mdi_slow.lib"
built = "build/handoff/loggia_mdi_slow.lib"

[[rebuilt]]
committed = "views/loggia_mdi_fast.lib"
built = "build/handoff/loggia_mdi_fast.lib"

# Planted faults: the lane reset and the staging drop flag
[[fault]]
patch = "tests/cases/lane_holds_lines_after_mac_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/stage_clear_beats_drop.patch"
fails = "bench:run/test=drop_flag"
