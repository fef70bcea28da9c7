// Loggia-MDI market-data receive injector

module loggia_mdi
  import mdi_pkg::*;
(
  // clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mac_clk,
  input  logic mac_rst_n,
  input  logic cfg_rst_n,
  output logic cfg_clk_out,
  input  logic scan_clk,

  // MAC receive port 0
  input  logic rx0_tvalid,
  input  logic [63:0] rx0_tdata,
  input  logic [7:0] rx0_tkeep,
  input  logic rx0_tlast,
  input  logic rx0_tuser,
  input  logic [1:0] rx0_tparity,
  input  logic [63:0] rx0_tstamp,
  input  logic [1:0] rx0_tstamp_parity,

  // MAC receive port 1
  input  logic rx1_tvalid,
  input  logic [63:0] rx1_tdata,
  input  logic [7:0] rx1_tkeep,
  input  logic rx1_tlast,
  input  logic rx1_tuser,
  input  logic [1:0] rx1_tparity,
  input  logic [63:0] rx1_tstamp,
  input  logic [1:0] rx1_tstamp_parity,

  // MAC receive port 2
  input  logic rx2_tvalid,
  input  logic [63:0] rx2_tdata,
  input  logic [7:0] rx2_tkeep,
  input  logic rx2_tlast,
  input  logic rx2_tuser,
  input  logic [1:0] rx2_tparity,
  input  logic [63:0] rx2_tstamp,
  input  logic [1:0] rx2_tstamp_parity,

  // MAC receive port 3
  input  logic rx3_tvalid,
  input  logic [63:0] rx3_tdata,
  input  logic [7:0] rx3_tkeep,
  input  logic rx3_tlast,
  input  logic rx3_tuser,
  input  logic [1:0] rx3_tparity,
  input  logic [63:0] rx3_tstamp,
  input  logic [1:0] rx3_tstamp_parity,

  // L2 stash port
  output logic stash_valid,
  input  logic stash_ready,
  output logic [33:0] stash_addr,
  output logic [1:0] stash_addr_parity,
  output logic [511:0] stash_data,
  output logic [15:0] stash_parity,

  // AXI4-Lite configuration slave
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [15:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_irq,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_clock;
  logic mac_clock;
  logic cfg_divided;
  logic cfg_clock;
  logic core_reset_n;
  logic divider_clock;
  logic divider_hold_n;
  logic divider_reset_n;
  logic cfg_reset_n;
  logic lane_core_reset_n;
  logic lane_reset_hold_n;
  logic lane_reset_n;
  logic lane_mac_reset_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  clock_mux u_core_clock_mux (
    .clock_a(core_clk),
    .clock_b(scan_clk),
    .select(test_mode),
    .clock_out(core_clock)
  );

  clock_mux u_mac_clock_mux (
    .clock_a(mac_clk),
    .clock_b(scan_clk),
    .select(test_mode),
    .clock_out(mac_clock)
  );

  // core reset
  reset_sync u_core_reset (
    .clock(core_clock),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  // Hold the divider from two further core flops, so that an asynchronous
  // reset assertion never changes its input inside the setup window.
  always_ff @(posedge core_clock) begin
    divider_hold_n <= core_reset_n;
    divider_reset_n <= divider_hold_n;
  end

  // The divider takes core_clk from a mux of its own, which stands beside
  // the core_clk port, so that cfg_clk does not wait for the core_clk root.
  clock_mux u_divider_clock_mux (
    .clock_a(core_clk),
    .clock_b(scan_clk),
    .select(test_mode),
    .clock_out(divider_clock)
  );

  clock_divider u_cfg_divider (
    .clock_in(divider_clock),
    .reset_n(divider_reset_n),
    .clock_out(cfg_divided)
  );

  clock_mux u_cfg_clock_mux (
    .clock_a(cfg_divided),
    .clock_b(scan_clk),
    .select(test_mode),
    .clock_out(cfg_clock)
  );

  assign cfg_clk_out = cfg_clock;

  // configuration reset
  reset_sync u_cfg_reset (
    .clock(cfg_clock),
    .reset_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .reset_out_n(cfg_reset_n)
  );

  // lane resets, either port clears both sides of every lane
  reset_sync u_lane_core_reset (
    .clock(core_clock),
    .reset_in_n(core_rst_n & mac_rst_n),
    .test_mode(test_mode),
    .reset_out_n(lane_core_reset_n)
  );

  // Hand the lane reset to the core side through two further core flops.
  // Its assertion is asynchronous, and the lanes and the arbiter use it as
  // data, so every one of their flops must see it at the same edge.
  always_ff @(posedge core_clock) begin
    lane_reset_hold_n <= lane_core_reset_n;
    lane_reset_n <= lane_reset_hold_n;
  end

  reset_sync u_lane_mac_reset (
    .clock(mac_clock),
    .reset_in_n(core_rst_n & mac_rst_n),
    .test_mode(test_mode),
    .reset_out_n(lane_mac_reset_n)
  );

  // register bus
  logic cfg_reg_write;
  logic cfg_outputs_enabled;
  logic bus_hold_enabled;
  logic bus_enabled;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [NUM_LANES-1:0][31:0] lane_read_data;
  logic [31:0] arbiter_read_data;
  logic [31:0] filter_read_data;
  logic [31:0] stage_read_data;
  logic [31:0] injector_read_data;
  logic [31:0] reg_read_data;
  logic [NUM_LANES-1:0] lane_irq;
  logic arbiter_irq;
  logic filter_irq;
  logic stage_irq;
  logic injector_irq;
  logic block_enable;
  logic [1:0][8:0] session_base;

  // Take the register bus into the core only while the configuration logic
  // is out of reset, through two core flops because its reset asserts
  // asynchronously. A combined core and configuration reset stops cfg_clk
  // before that logic can clear the bus, and the core units leave reset
  // before cfg_clk restarts.
  always_ff @(posedge core_clock) begin
    bus_hold_enabled <= cfg_outputs_enabled;
    bus_enabled <= bus_hold_enabled;
  end

  assign reg_write = cfg_reg_write && bus_enabled;

  assign reg_read_data = lane_read_data[0] | lane_read_data[1] | lane_read_data[2] | lane_read_data[3] | arbiter_read_data | filter_read_data | stage_read_data | injector_read_data;

  // arbiter requests and verdicts
  logic [NUM_LANES-1:0] arb_valid;
  logic [NUM_LANES-1:0] arb_ready;
  logic [NUM_LANES-1:0][1:0] arb_kind;
  logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] arb_channel;
  logic [NUM_LANES-1:0][31:0] arb_sequence;
  logic [NUM_LANES-1:0] verdict_valid;
  logic [1:0] verdict;
  logic verdict_gap;
  logic sweep_active;
  logic [7:0] sweep_address;
  logic sweep_done;
  logic lane_enable;

  assign lane_enable = sweep_done & block_enable;

  // filter lookups and results
  logic [NUM_LANES-1:0] lookup_valid;
  logic [NUM_LANES-1:0] lookup_ready;
  logic [NUM_LANES-1:0][31:0] lookup_id;
  logic [NUM_LANES-1:0] lookup_tag;
  logic [NUM_LANES-1:0] result_valid;
  logic result_tag;
  logic result_hit;
  logic [QUEUE_BITS-1:0] result_queue;

  // completed lines
  logic [NUM_LANES-1:0] line_valid;
  logic [NUM_LANES-1:0] line_ready;
  logic [NUM_LANES-1:0][LINE_BITS-1:0] line_data;
  logic [NUM_LANES-1:0][LINE_PARITY_BITS-1:0] line_parity;
  logic [NUM_LANES-1:0][QUEUE_BITS-1:0] line_queue;
  logic [NUM_LANES-1:0][1:0] buffers_busy;

  // staged lines toward the injector
  logic staged_valid;
  logic staged_ready;
  logic [SLOT_BITS-1:0] staged_slot;
  logic [QUEUE_BITS-1:0] staged_queue;
  logic staged_error;
  logic staged_needed;
  logic drain_valid;
  logic drain_taken;
  logic [SLOT_BITS-1:0] drain_slot;
  logic [QUEUE_BITS-1:0] drain_queue;
  logic read_valid;
  logic read_ready;
  logic [SLOT_BITS-1:0] read_slot;
  logic read_data_valid;
  logic [LINE_BITS-1:0] read_data;
  logic [LINE_PARITY_BITS-1:0] read_parity;
  logic free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic drop_valid;
  logic [QUEUE_BITS-1:0] drop_queue;

  // receive lanes
  rx_lane #(
    .LANE(0)
  ) u_lane0 (
    .core_clock(core_clock),
    .core_reset_n(lane_reset_n),
    .block_reset_n(core_reset_n),
    .mac_clock(mac_clock),
    .mac_reset_n(lane_mac_reset_n),
    .scan_en(scan_en),
    .rx_tvalid(rx0_tvalid),
    .rx_tdata(rx0_tdata),
    .rx_tkeep(rx0_tkeep),
    .rx_tlast(rx0_tlast),
    .rx_tuser(rx0_tuser),
    .rx_tparity(rx0_tparity),
    .rx_tstamp(rx0_tstamp),
    .rx_tstamp_parity(rx0_tstamp_parity),
    .lane_enable(lane_enable),
    .session_base(session_base[0]),
    .arb_valid(arb_valid[0]),
    .arb_ready(arb_ready[0]),
    .arb_kind(arb_kind[0]),
    .arb_channel(arb_channel[0]),
    .arb_sequence(arb_sequence[0]),
    .verdict_valid(verdict_valid[0]),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .lookup_valid(lookup_valid[0]),
    .lookup_ready(lookup_ready[0]),
    .lookup_id(lookup_id[0]),
    .lookup_tag(lookup_tag[0]),
    .result_valid(result_valid[0]),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .line_valid(line_valid[0]),
    .line_ready(line_ready[0]),
    .line_data(line_data[0]),
    .line_parity(line_parity[0]),
    .line_queue(line_queue[0]),
    .buffers_busy(buffers_busy[0]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(lane_read_data[0]),
    .irq(lane_irq[0])
  );

  rx_lane #(
    .LANE(1)
  ) u_lane1 (
    .core_clock(core_clock),
    .core_reset_n(lane_reset_n),
    .block_reset_n(core_reset_n),
    .mac_clock(mac_clock),
    .mac_reset_n(lane_mac_reset_n),
    .scan_en(scan_en),
    .rx_tvalid(rx1_tvalid),
    .rx_tdata(rx1_tdata),
    .rx_tkeep(rx1_tkeep),
    .rx_tlast(rx1_tlast),
    .rx_tuser(rx1_tuser),
    .rx_tparity(rx1_tparity),
    .rx_tstamp(rx1_tstamp),
    .rx_tstamp_parity(rx1_tstamp_parity),
    .lane_enable(lane_enable),
    .session_base(session_base[0]),
    .arb_valid(arb_valid[1]),
    .arb_ready(arb_ready[1]),
    .arb_kind(arb_kind[1]),
    .arb_channel(arb_channel[1]),
    .arb_sequence(arb_sequence[1]),
    .verdict_valid(verdict_valid[1]),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .lookup_valid(lookup_valid[1]),
    .lookup_ready(lookup_ready[1]),
    .lookup_id(lookup_id[1]),
    .lookup_tag(lookup_tag[1]),
    .result_valid(result_valid[1]),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .line_valid(line_valid[1]),
    .line_ready(line_ready[1]),
    .line_data(line_data[1]),
    .line_parity(line_parity[1]),
    .line_queue(line_queue[1]),
    .buffers_busy(buffers_busy[1]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(lane_read_data[1]),
    .irq(lane_irq[1])
  );

  rx_lane #(
    .LANE(2)
  ) u_lane2 (
    .core_clock(core_clock),
    .core_reset_n(lane_reset_n),
    .block_reset_n(core_reset_n),
    .mac_clock(mac_clock),
    .mac_reset_n(lane_mac_reset_n),
    .scan_en(scan_en),
    .rx_tvalid(rx2_tvalid),
    .rx_tdata(rx2_tdata),
    .rx_tkeep(rx2_tkeep),
    .rx_tlast(rx2_tlast),
    .rx_tuser(rx2_tuser),
    .rx_tparity(rx2_tparity),
    .rx_tstamp(rx2_tstamp),
    .rx_tstamp_parity(rx2_tstamp_parity),
    .lane_enable(lane_enable),
    .session_base(session_base[1]),
    .arb_valid(arb_valid[2]),
    .arb_ready(arb_ready[2]),
    .arb_kind(arb_kind[2]),
    .arb_channel(arb_channel[2]),
    .arb_sequence(arb_sequence[2]),
    .verdict_valid(verdict_valid[2]),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .lookup_valid(lookup_valid[2]),
    .lookup_ready(lookup_ready[2]),
    .lookup_id(lookup_id[2]),
    .lookup_tag(lookup_tag[2]),
    .result_valid(result_valid[2]),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .line_valid(line_valid[2]),
    .line_ready(line_ready[2]),
    .line_data(line_data[2]),
    .line_parity(line_parity[2]),
    .line_queue(line_queue[2]),
    .buffers_busy(buffers_busy[2]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(lane_read_data[2]),
    .irq(lane_irq[2])
  );

  rx_lane #(
    .LANE(3)
  ) u_lane3 (
    .core_clock(core_clock),
    .core_reset_n(lane_reset_n),
    .block_reset_n(core_reset_n),
    .mac_clock(mac_clock),
    .mac_reset_n(lane_mac_reset_n),
    .scan_en(scan_en),
    .rx_tvalid(rx3_tvalid),
    .rx_tdata(rx3_tdata),
    .rx_tkeep(rx3_tkeep),
    .rx_tlast(rx3_tlast),
    .rx_tuser(rx3_tuser),
    .rx_tparity(rx3_tparity),
    .rx_tstamp(rx3_tstamp),
    .rx_tstamp_parity(rx3_tstamp_parity),
    .lane_enable(lane_enable),
    .session_base(session_base[1]),
    .arb_valid(arb_valid[3]),
    .arb_ready(arb_ready[3]),
    .arb_kind(arb_kind[3]),
    .arb_channel(arb_channel[3]),
    .arb_sequence(arb_sequence[3]),
    .verdict_valid(verdict_valid[3]),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .lookup_valid(lookup_valid[3]),
    .lookup_ready(lookup_ready[3]),
    .lookup_id(lookup_id[3]),
    .lookup_tag(lookup_tag[3]),
    .result_valid(result_valid[3]),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .line_valid(line_valid[3]),
    .line_ready(line_ready[3]),
    .line_data(line_data[3]),
    .line_parity(line_parity[3]),
    .line_queue(line_queue[3]),
    .buffers_busy(buffers_busy[3]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(lane_read_data[3]),
    .irq(lane_irq[3])
  );

  // feed arbitration
  line_arbiter u_arbiter (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .lane_reset_n(lane_reset_n),
    .scan_en(scan_en),
    .arb_valid(arb_valid),
    .arb_ready(arb_ready),
    .arb_kind(arb_kind),
    .arb_channel(arb_channel),
    .arb_sequence(arb_sequence),
    .verdict_valid(verdict_valid),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .sweep_done(sweep_done),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(arbiter_read_data),
    .irq(arbiter_irq)
  );

  // instrument filter
  instrument_filter u_filter (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_id(lookup_id),
    .lookup_tag(lookup_tag),
    .lane_busy(buffers_busy),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(filter_read_data),
    .irq(filter_irq)
  );

  // staging buffer
  stage_buffer u_stage (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_parity(line_parity),
    .line_queue(line_queue),
    .lane_busy(buffers_busy),
    .staged_valid(staged_valid),
    .staged_ready(staged_ready),
    .staged_slot(staged_slot),
    .staged_queue(staged_queue),
    .staged_error(staged_error),
    .staged_needed(staged_needed),
    .drain_valid(drain_valid),
    .drain_taken(drain_taken),
    .drain_slot(drain_slot),
    .drain_queue(drain_queue),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_slot(read_slot),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .read_parity(read_parity),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(stage_read_data),
    .irq(stage_irq)
  );

  // ring state and stash port
  line_injector u_injector (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .staged_valid(staged_valid),
    .staged_ready(staged_ready),
    .staged_slot(staged_slot),
    .staged_queue(staged_queue),
    .staged_error(staged_error),
    .staged_needed(staged_needed),
    .drain_valid(drain_valid),
    .drain_taken(drain_taken),
    .drain_slot(drain_slot),
    .drain_queue(drain_queue),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_slot(read_slot),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .read_parity(read_parity),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .drop_valid(drop_valid),
    .drop_queue(drop_queue),
    .stash_valid(stash_valid),
    .stash_ready(stash_ready),
    .stash_addr(stash_addr),
    .stash_addr_parity(stash_addr_parity),
    .stash_data(stash_data),
    .stash_parity(stash_parity),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(injector_read_data),
    .irq(injector_irq)
  );

  // configuration registers
  cfg_regs u_cfg (
    .clock(cfg_clock),
    .reset_n(cfg_reset_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_irq(axil_irq),
    .outputs_enabled(cfg_outputs_enabled),
    .reg_write(cfg_reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .sweep_done(sweep_done),
    .unit_irq({injector_irq, stage_irq, filter_irq, arbiter_irq, lane_irq}),
    .block_enable(block_enable),
    .session_base(session_base)
  );

endmodule
