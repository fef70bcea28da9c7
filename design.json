{
 "top": "loggia_mdi",
 "files": [
  "rtl/mdi_pkg.sv",
  "rtl/cfg_regs.sv",
  "rtl/clock_divider.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/instrument_filter.sv",
  "rtl/line_arbiter.sv",
  "rtl/line_injector.sv",
  "rtl/loggia_mdi.sv",
  "rtl/msg_buffer.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_table.sv",
  "rtl/rx_fifo.sv",
  "rtl/rx_lane.sv",
  "rtl/rx_parser.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/stage_buffer.sv",
  "rtl/stash_output.sv",
  "rtl/sync_cell.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "mac_clk",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "mac_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "loggia_mdi_tb",
  "files": [
   "model/mdi_model.sv",
   "tb/mdi_bench.sv",
   "tb/axil_master.sv",
   "tb/mac_driver.sv",
   "tb/stash_sink.sv",
   "tb/loggia_mdi_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 15,
  "timescale": "1ns/1fs",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=saturation",
   "+test=arbitration",
   "+test=filter",
   "+test=rings",
   "+test=errors",
   "+test=config",
   "+test=resets",
   "+test=lanes",
   "+test=drop_flag"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/mdi_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}