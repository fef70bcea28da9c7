// Loggia-MDI top-level testbench
`timescale 1ns / 1fs

module loggia_mdi_tb;

  import mdi_pkg::*;
  import mdi_model::*;
  import mdi_bench::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.941;
  int period_ps = 941;
  real mac_period = 2.56;
  real mac_phase = 0.3137;
  int errors = 0;
  bit verbose = 1'b0;

  // The bench cannot see the core-side read of a beat. The specification puts it at the third
  // core_clk edge after the mac_clk edge that writes the beat into the FIFO storage, which is
  // the edge after the one at which the port presents it. The latency run counts core edges
  // from there to the edge of the stash handshake.
  int crossing_edges = 3;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  // resets fall just after time 0, so that they act before the first clock edge
  logic core_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_clk_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  longint core_edges = 0;
  longint mac_edges = 0;
  longint cfg_edges = 0;

  // MAC ports
  logic rx_tvalid [NUM_LANES];
  logic [63:0] rx_tdata [NUM_LANES];
  logic [7:0] rx_tkeep [NUM_LANES];
  logic rx_tlast [NUM_LANES];
  logic rx_tuser [NUM_LANES];
  logic [1:0] rx_tparity [NUM_LANES];
  logic [63:0] rx_tstamp [NUM_LANES];
  logic [1:0] rx_tstamp_parity [NUM_LANES];

  // stash port
  logic stash_valid;
  logic stash_ready;
  logic [33:0] stash_addr;
  logic [1:0] stash_addr_parity;
  logic [511:0] stash_data;
  logic [15:0] stash_parity;

  // configuration port
  logic axil_awvalid;
  logic axil_awready;
  logic [15:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [15:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;

  // start the clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.941;
    end
    period_ps = int'(core_period * 1000.0);
    mac_phase = 0.3137 + 0.000123 + 0.0371 * (seed % 17);
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(0.01);
    #(mac_phase);
    forever begin
      #(mac_period / 2.0);
      mac_clk = !mac_clk;
    end
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge mac_clk) begin
    mac_edges <= mac_edges + 1;
  end

  always @(posedge cfg_clk_out) begin
    cfg_edges <= cfg_edges + 1;
  end

  // design under test
  loggia_mdi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mac_clk(mac_clk),
    .mac_rst_n(mac_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_clk_out(cfg_clk_out),
    .scan_clk(scan_clk),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tkeep(rx_tkeep[0]),
    .rx0_tlast(rx_tlast[0]),
    .rx0_tuser(rx_tuser[0]),
    .rx0_tparity(rx_tparity[0]),
    .rx0_tstamp(rx_tstamp[0]),
    .rx0_tstamp_parity(rx_tstamp_parity[0]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tkeep(rx_tkeep[1]),
    .rx1_tlast(rx_tlast[1]),
    .rx1_tuser(rx_tuser[1]),
    .rx1_tparity(rx_tparity[1]),
    .rx1_tstamp(rx_tstamp[1]),
    .rx1_tstamp_parity(rx_tstamp_parity[1]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tdata(rx_tdata[2]),
    .rx2_tkeep(rx_tkeep[2]),
    .rx2_tlast(rx_tlast[2]),
    .rx2_tuser(rx_tuser[2]),
    .rx2_tparity(rx_tparity[2]),
    .rx2_tstamp(rx_tstamp[2]),
    .rx2_tstamp_parity(rx_tstamp_parity[2]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tdata(rx_tdata[3]),
    .rx3_tkeep(rx_tkeep[3]),
    .rx3_tlast(rx_tlast[3]),
    .rx3_tuser(rx_tuser[3]),
    .rx3_tparity(rx_tparity[3]),
    .rx3_tstamp(rx_tstamp[3]),
    .rx3_tstamp_parity(rx_tstamp_parity[3]),
    .stash_valid(stash_valid),
    .stash_ready(stash_ready),
    .stash_addr(stash_addr),
    .stash_addr_parity(stash_addr_parity),
    .stash_data(stash_data),
    .stash_parity(stash_parity),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench components
  axil_master u_axil (
    .clock(cfg_clk_out),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  mac_driver #(
    .LANE(0)
  ) u_port0 (
    .clock(mac_clk),
    .core_edges(core_edges),
    .tvalid(rx_tvalid[0]),
    .tdata(rx_tdata[0]),
    .tkeep(rx_tkeep[0]),
    .tlast(rx_tlast[0]),
    .tuser(rx_tuser[0]),
    .tparity(rx_tparity[0]),
    .tstamp(rx_tstamp[0]),
    .tstamp_parity(rx_tstamp_parity[0])
  );

  mac_driver #(
    .LANE(1)
  ) u_port1 (
    .clock(mac_clk),
    .core_edges(core_edges),
    .tvalid(rx_tvalid[1]),
    .tdata(rx_tdata[1]),
    .tkeep(rx_tkeep[1]),
    .tlast(rx_tlast[1]),
    .tuser(rx_tuser[1]),
    .tparity(rx_tparity[1]),
    .tstamp(rx_tstamp[1]),
    .tstamp_parity(rx_tstamp_parity[1])
  );

  mac_driver #(
    .LANE(2)
  ) u_port2 (
    .clock(mac_clk),
    .core_edges(core_edges),
    .tvalid(rx_tvalid[2]),
    .tdata(rx_tdata[2]),
    .tkeep(rx_tkeep[2]),
    .tlast(rx_tlast[2]),
    .tuser(rx_tuser[2]),
    .tparity(rx_tparity[2]),
    .tstamp(rx_tstamp[2]),
    .tstamp_parity(rx_tstamp_parity[2])
  );

  mac_driver #(
    .LANE(3)
  ) u_port3 (
    .clock(mac_clk),
    .core_edges(core_edges),
    .tvalid(rx_tvalid[3]),
    .tdata(rx_tdata[3]),
    .tkeep(rx_tkeep[3]),
    .tlast(rx_tlast[3]),
    .tuser(rx_tuser[3]),
    .tparity(rx_tparity[3]),
    .tstamp(rx_tstamp[3]),
    .tstamp_parity(rx_tstamp_parity[3])
  );

  stash_sink u_sink (
    .clock(core_clk),
    .core_edges(core_edges),
    .stash_valid(stash_valid),
    .stash_ready(stash_ready),
    .stash_addr(stash_addr),
    .stash_addr_parity(stash_addr_parity),
    .stash_data(stash_data),
    .stash_parity(stash_parity)
  );

  // models
  bench_env env;
  bit judge_axil = 1'b0;
  bit cfg_in_reset = 1'b1;

  task automatic fail(input string text);
    errors++;
    if (errors < 60) begin
      $display("BENCH ERROR %t %s: %s", $time, test_name, text);
    end
  endtask

  // configuration outputs stay quiet while the configuration reset is asserted
  always @(posedge cfg_clk_out) begin
    if (judge_axil && !cfg_rst_n) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || axil_irq) begin
        fail($sformatf("AXI4-Lite output high in configuration reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, axil_irq));
      end
    end
  end

  // -------------------------------------------------------------------------
  // port access by lane

  function automatic bit ports_idle();
    return u_port0.idle() && u_port1.idle() && u_port2.idle() && u_port3.idle();
  endfunction

  function automatic longint delivered_edge(input int lane, input int tag);
    case (lane)
      0: return u_port0.delivered.exists(tag) ? u_port0.delivered[tag] : -1;
      1: return u_port1.delivered.exists(tag) ? u_port1.delivered[tag] : -1;
      2: return u_port2.delivered.exists(tag) ? u_port2.delivered[tag] : -1;
      default: return u_port3.delivered.exists(tag) ? u_port3.delivered[tag] : -1;
    endcase
  endfunction

  function automatic longint last_write_mac_edge();
    longint last;
    last = u_port0.last_write_edge;
    if (u_port1.last_write_edge > last) last = u_port1.last_write_edge;
    if (u_port2.last_write_edge > last) last = u_port2.last_write_edge;
    if (u_port3.last_write_edge > last) last = u_port3.last_write_edge;
    return last;
  endfunction

  // -------------------------------------------------------------------------
  // register access

  // register accesses go through one process for writes and one for reads, so that the
  // AXI4-Lite sequences exist once instead of being expanded at every call
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
    int hold;
  } access_t;

  access_t write_requests[$];
  access_t read_requests[$];
  logic [31:0] read_results[$];
  int writes_asked = 0;
  int writes_done = 0;
  int reads_asked = 0;
  int reads_done = 0;

  initial begin
    forever begin
      access_t request;
      wait (writes_asked > writes_done);
      request = write_requests.pop_front();
      u_axil.write(request.address, request.data, request.strobe, request.order, request.hold);
      writes_done++;
    end
  end

  initial begin
    forever begin
      access_t request;
      logic [31:0] data;
      wait (reads_asked > reads_done);
      request = read_requests.pop_front();
      u_axil.read(request.address, data, request.hold);
      read_results.push_back(data);
      reads_done++;
    end
  end

  function automatic int ask_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input int order, input int hold);
    access_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    request.hold = hold;
    write_requests.push_back(request);
    writes_asked++;
    return writes_asked;
  endfunction

  function automatic int ask_read(input logic [15:0] address, input int hold);
    access_t request;
    request.address = address;
    request.data = '0;
    request.strobe = '0;
    request.order = 0;
    request.hold = hold;
    read_requests.push_back(request);
    reads_asked++;
    return reads_asked;
  endfunction

  // The callers below wait on each change of a count. A wait on a condition with a local ticket
  // is evaluated by the simulator at every step, which made the runs five times slower.
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                            input int order = 0, input int hold = 0);
    int ticket;
    env.board.write_ring_register(address, data, strobe, core_edges, u_sink.received.size() != 0);
    ticket = ask_write(address, data, strobe, order, hold);
    while (writes_done < ticket) begin
      @(writes_done);
    end
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, input int hold = 0);
    int ticket;
    ticket = ask_read(address, hold);
    while (reads_done < ticket) begin
      @(reads_done);
    end
    data = read_results.pop_front();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    axil_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    axil_read(address, data);
  endtask

  task automatic do_reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s at %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // table command, then wait while busy
  task automatic table_command(input logic [15:0] base, input logic [31:0] command);
    logic [31:0] value;
    reg_write(base + 16'(TABLE_COMMAND), command);
    for (int i = 0; i < 40; i++) begin
      reg_read(base + 16'(TABLE_COMMAND), value);
      if (!value[31]) begin
        return;
      end
    end
    fail($sformatf("table command at %h stays busy", base));
  endtask

  // write a filter entry, in the model as well
  task automatic do_filter_write(input int way, input logic [31:0] id, input bit valid, input int queue,
                              input bit invert = 1'b0);
    logic [8:0] set;
    set = filter_hash(id);
    reg_write(FILTER_BASE + 16'(TABLE_ADDRESS), {21'b0, 2'(way), set});
    reg_write(FILTER_BASE + 16'(TABLE_DATA_LOW), id);
    reg_write(FILTER_BASE + 16'(TABLE_DATA_HIGH), {26'b0, 5'(queue), valid});
    table_command(FILTER_BASE, {27'b0, invert, 2'b0, COMMAND_WRITE});
    env.board.filter.write_entry(way, id, valid, 5'(queue), invert);
  endtask

  // read a filter entry and compare with the model
  task automatic filter_check(input int way, input logic [8:0] set);
    logic [63:0] word;
    logic [31:0] value;
    word = filter_word(env.board.filter.ids[way][set], env.board.filter.valid[way][set], env.board.filter.queues[way][set],
                       env.board.filter.parity_bad[way][set]);
    reg_write(FILTER_BASE + 16'(TABLE_ADDRESS), {21'b0, 2'(way), set});
    table_command(FILTER_BASE, {30'b0, COMMAND_READ});
    reg_read(FILTER_BASE + 16'(TABLE_DATA_LOW), value);
    if (value != word[31:0]) begin
      fail($sformatf("filter way %0d set %0d id reads %h, expected %h", way, set, value, word[31:0]));
    end
    reg_read(FILTER_BASE + 16'(TABLE_DATA_HIGH), value);
    if (value != word[63:32]) begin
      fail($sformatf("filter way %0d set %0d high word reads %h, expected %h", way, set, value, word[63:32]));
    end
  endtask

  // add a hit ID in the first free way of its set
  task automatic filter_add(input logic [31:0] id, input int queue);
    logic [8:0] set;
    set = filter_hash(id);
    for (int w = 0; w < FILTER_WAYS; w++) begin
      if (!env.board.filter.valid[w][set]) begin
        filter_write(w, id, 1'b1, queue);
        env.id_queue[id] = queue;
        env.hit_ids.push_back(id);
        return;
      end
    end
  endtask

  // write a channel entry, in the model as well
  task automatic channel_write(input logic [7:0] channel, input logic [63:0] word, input bit invert = 1'b0);
    reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, channel});
    reg_write(ARBITER_BASE + 16'(TABLE_DATA_LOW), word[31:0]);
    reg_write(ARBITER_BASE + 16'(TABLE_DATA_HIGH), word[63:32]);
    table_command(ARBITER_BASE, {27'b0, invert, 2'b0, COMMAND_WRITE});
    env.board.arbiter_write(channel, word, invert);
  endtask

  // read a channel entry and compare with the model
  task automatic do_channel_check(input logic [7:0] channel, input string what);
    logic [31:0] low;
    logic [31:0] high;
    string expected;
    reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, channel});
    table_command(ARBITER_BASE, {30'b0, COMMAND_READ});
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_LOW), low);
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_HIGH), high);
    if (!env.board.arbiter_entry_fits(channel, {high, low}, expected)) begin
      fail($sformatf("%s: channel %h entry reads %h, expected one of%s", what, channel, {high, low}, expected));
    end
  endtask

  // set up one ring
  task automatic do_ring_setup(input int queue, input logic [33:0] base, input int size, input bit enable = 1'b1);
    logic [15:0] at;
    logic [31:0] tail;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    reg_write(at + 16'(RING_CONTROL), 32'h0);
    reg_write(at + 16'(RING_BASE_LOW), base[31:0]);
    reg_write(at + 16'(RING_BASE_HIGH), {30'b0, base[33:32]});
    reg_write(at + 16'(RING_SIZE), 32'(size));
    reg_read(at + 16'(RING_TAIL), tail);
    reg_write(at + 16'(RING_HEAD), tail);
    reg_write(at + 16'(RING_CONTROL), {31'b0, enable});
    env.board.rings.base[queue] = base;
    env.board.rings.size[queue] = size;
    env.board.rings.tail[queue] = int'(tail[15:0]);
    env.board.rings.head[queue] = int'(tail[15:0]);
    env.board.rings.enable[queue] = enable;
    env.board.rings.parity_bad[queue] = 1'b0;
  endtask

  task automatic ring_head(input int queue, input int head);
    env.board.write_head(queue, head, core_edges, u_sink.received.size() != 0);
    reg_write(QUEUE_BASE + 16'(queue) * QUEUE_STRIDE + 16'(RING_HEAD), 32'(head));
  endtask

  // the host takes every line, so that long runs never fill a ring
  task automatic consume_rings();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (env.board.rings.size[q] > 0) begin
        ring_head(q, env.board.rings.tail[q]);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // resets

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_mac(input int cycles);
    repeat (cycles) @(posedge mac_clk);
  endtask

  task automatic wait_sweep();
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_STATUS, value);
      if (value[0]) begin
        return;
      end
    end
    fail("sweep_done never rises");
  endtask

  // every reset together, core and MAC released first so that cfg_clk runs under the configuration reset
  task automatic reset_all(input int extra_core_cycles = 0, input bit flush = 1'b1);
    u_sink.check_enable = 1'b0;
    u_axil.protocol_check = 1'b0;
    #(0.11);
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    wait_core(20 + extra_core_cycles);
    wait_mac(5);
    #(0.13);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    wait_core(24);
    #(0.07);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 1'b0;
    env.board.core_reset();
    env.board.lane_reset();
    env.board.enabled = 1'b0;
    if (flush) begin
      flush_lanes();
    end
    wait_core(8);
    judge_axil = 1'b1;
    u_axil.protocol_check = 1'b1;
    wait_sweep();
    u_sink.check_enable = 1'b1;
  endtask

  // the first frame after a lane reset is discarded as aborted
  task automatic flush_lanes();
    for (int l = 0; l < NUM_LANES; l++) begin
      mdi_frame frame;
      frame = new(l, 16'h0, 32'h0, 64'h0);
      frame.frame_id = env.next_frame_id++;
      frame.destination = 48'h0200_0000_0001;
      frame.extra_payload = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
      void'(env.launch(frame, 0, 1'b0));
    end
    while (!ports_idle()) begin
      wait_mac(1);
    end
  endtask

  // -------------------------------------------------------------------------
  // configuration

  task automatic configure_block(input int ring_size, input int id_count);
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    env.board.session_base[0] = env.session_base[0];
    env.board.session_base[1] = env.session_base[1];
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ring_setup(q, 34'h0_4000_0000 + 34'(q) * 34'h10_0000 + 34'(q * 3), ring_size);
    end
    make_ids(id_count);
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
    clear_flags();
    clear_counters();
  endtask

  // clear every error flag
  task automatic clear_flags();
    for (int l = 0; l < NUM_LANES; l++) begin
      reg_write(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_ERROR), 32'h7);
    end
    reg_write(ARBITER_BASE + 16'(UNIT_ERROR), 32'h1);
    reg_write(FILTER_BASE + 16'(UNIT_ERROR), 32'h1);
    reg_write(INJECTOR_BASE + 16'(UNIT_ERROR), 32'h1);
    env.board.filter.parity_flag = 1'b0;
  endtask

  // instrument IDs: hits spread over queues and ways, and misses
  task automatic make_ids(input int count);
    env.hit_ids.delete();
    env.miss_ids.delete();
    env.id_queue.delete();
    for (int i = 0; i < count; i++) begin
      logic [31:0] id;
      id = env.rng.next32();
      filter_add(id, i % NUM_QUEUES);
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] id;
      logic [4:0] queue;
      int bad_ways;
      id = env.rng.next32();
      if (!env.board.filter.peek(id, queue, bad_ways)) begin
        env.miss_ids.push_back(id);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // frames

  // wait until the ports are idle and the stash port has been quiet
  task automatic settle(input int quiet = 60);
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      wait_core(8);
      waited += 8;
      if (waited > 400000) begin
        fail("ports never drain");
        return;
      end
    end
    forever begin
      wait_core(8);
      waited += 8;
      if (core_edges - u_sink.last_handshake_edge >= quiet && mac_edges - last_write_mac_edge() >= quiet / 2) begin
        break;
      end
      if (waited > 400000) begin
        fail("stash port never goes quiet");
        return;
      end
    end
  endtask

  task automatic group_start();
    if (u_sink.received.size() != 0) begin
      fail($sformatf("%0d lines outside any group", u_sink.received.size()));
      foreach (u_sink.received[i]) begin
        $display("  stray: %s", describe(u_sink.received[i].data));
      end
      u_sink.received.delete();
    end
    foreach (env.cursor[l]) begin
      env.cursor[l] = 0;
    end
  endtask

  // wait for the group, then match its lines
  task automatic group_finish(input int quiet = 60);
    stash_record_t observed[$];
    settle(quiet);
    observed = u_sink.received;
    u_sink.received.delete();
    foreach (observed[i]) begin
      env.board.check_ring(observed[i]);
    end
    env.board.resolve(observed);
  endtask

  // -------------------------------------------------------------------------
  // counters and flags

  // prune the arbiter hypotheses by its counters
  task automatic sync_arbiter(input string what);
    int values[ARBITER_COUNTERS];
    string expected;
    for (int c = 0; c < ARBITER_COUNTERS; c++) begin
      logic [31:0] value;
      reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * c), value);
      values[c] = int'(value);
    end
    if (!env.board.arbiter_counters_fit(values, expected)) begin
      fail($sformatf("%s: arbiter counters read %p, expected%s", what, values, expected));
    end
  endtask

  task automatic do_check_counters(input string what);
    int arbiter_values[ARBITER_COUNTERS];
    string expected;
    foreach (env.board.counters.all[i]) begin
      logic [31:0] value;
      counter_expectation item;
      item = env.board.counters.all[i];
      reg_read(item.address, value);
      if (item.address >= ARBITER_BASE + 16'(UNIT_COUNTER0) && item.address < ARBITER_BASE + 16'h100 &&
          !env.board.loose_arbiter) begin
        arbiter_values[(item.address - ARBITER_BASE - 16'(UNIT_COUNTER0)) / 4] = int'(value);
      end else if (!item.fits(value)) begin
        fail($sformatf("%s: %s reads %0d, expected %0d (+%0d)", what, item.name, value, item.value, item.slack));
      end
    end
    if (!env.board.loose_arbiter && !env.board.arbiter_counters_fit(arbiter_values, expected)) begin
      fail($sformatf("%s: arbiter counters read %p, expected%s", what, arbiter_values, expected));
    end
  endtask

  // clear every counter, in the block and the model
  task automatic do_clear_counters();
    foreach (env.board.counters.all[i]) begin
      reg_write(env.board.counters.all[i].address, 32'h0);
    end
    env.board.counters.clear();
    env.board.arbiter_clear_counters();
  endtask

  // slow helpers run in one process, so that each exists once instead of at every call
  typedef enum int {
    OPERATION_SEND_ONE,
    OPERATION_SEND_TWO,
    OPERATION_CHANNEL_CHECK,
    OPERATION_FILTER_WRITE,
    OPERATION_CHECK_COUNTERS,
    OPERATION_CHECK_REGISTER,
    OPERATION_RING_SETUP,
    OPERATION_CLEAR_COUNTERS,
    OPERATION_REG_EXPECT
  } operation_kind_e;

  class operation;
    operation_kind_e kind;
    mdi_frame first;
    mdi_frame second;
    int first_offset;
    int second_offset;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [7:0] channel;
    logic [33:0] base;
    int way;
    int queue;
    int size;
    bit valid;
    bit invert;
    string text;

    function new(input operation_kind_e operation_kind);
      kind = operation_kind;
    endfunction
  endclass

  operation operations[$];
  int operations_asked = 0;
  int operations_done = 0;

  task automatic run_operation(operation op);
    int ticket;
    operations.push_back(op);
    operations_asked++;
    ticket = operations_asked;
    while (operations_done < ticket) begin
      @(operations_done);
    end
  endtask

  initial begin
    forever begin
      operation op;
      wait (operations_asked > operations_done);
      op = operations.pop_front();
      case (op.kind)
        OPERATION_SEND_ONE: do_send_one(op.first);
        OPERATION_SEND_TWO: do_send_two(op.first, op.first_offset, op.second, op.second_offset);
        OPERATION_CHANNEL_CHECK: do_channel_check(op.channel, op.text);
        OPERATION_FILTER_WRITE: do_filter_write(op.way, op.data, op.valid, op.queue, op.invert);
        OPERATION_CHECK_COUNTERS: do_check_counters(op.text);
        OPERATION_CHECK_REGISTER: do_check_register(op.address, op.mask, op.text);
        OPERATION_RING_SETUP: do_ring_setup(op.queue, op.base, op.size, op.valid);
        OPERATION_CLEAR_COUNTERS: do_clear_counters();
        OPERATION_REG_EXPECT: do_reg_expect(op.address, op.data, op.mask, op.text);
        default: ;
      endcase
      operations_done++;
    end
  end

  task automatic send_one(mdi_frame frame);
    operation op;
    op = new(OPERATION_SEND_ONE);
    op.first = frame;
    run_operation(op);
  endtask

  task automatic send_two(mdi_frame first, input int first_offset, mdi_frame second, input int second_offset);
    operation op;
    op = new(OPERATION_SEND_TWO);
    op.first = first;
    op.first_offset = first_offset;
    op.second = second;
    op.second_offset = second_offset;
    run_operation(op);
  endtask

  task automatic channel_check(input logic [7:0] channel, input string what);
    operation op;
    op = new(OPERATION_CHANNEL_CHECK);
    op.channel = channel;
    op.text = what;
    run_operation(op);
  endtask

  task automatic filter_write(input int way, input logic [31:0] id, input bit valid, input int queue,
                              input bit invert = 1'b0);
    operation op;
    op = new(OPERATION_FILTER_WRITE);
    op.way = way;
    op.data = id;
    op.valid = valid;
    op.queue = queue;
    op.invert = invert;
    run_operation(op);
  endtask

  task automatic check_counters(input string what);
    operation op;
    op = new(OPERATION_CHECK_COUNTERS);
    op.text = what;
    run_operation(op);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] mask, input string what);
    operation op;
    op = new(OPERATION_CHECK_REGISTER);
    op.address = address;
    op.mask = mask;
    op.text = what;
    run_operation(op);
  endtask

  task automatic ring_setup(input int queue, input logic [33:0] base, input int size, input bit enable = 1'b1);
    operation op;
    op = new(OPERATION_RING_SETUP);
    op.queue = queue;
    op.base = base;
    op.size = size;
    op.valid = enable;
    run_operation(op);
  endtask

  task automatic clear_counters();
    operation op;
    op = new(OPERATION_CLEAR_COUNTERS);
    run_operation(op);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    operation op;
    op = new(OPERATION_REG_EXPECT);
    op.address = address;
    op.data = expected;
    op.mask = mask;
    op.text = what;
    run_operation(op);
  endtask


  // -------------------------------------------------------------------------
  // runs
  function automatic real watchdog_ns();
    case (test_name)
      "workload": return 40000.0;
      "saturation": return 230000.0;
      "arbitration": return 160000.0;
      "errors": return 260000.0;
      "resets": return 270000.0;
      "lanes": return 60000.0;
      default: return 80000.0;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "saturation": run_saturation();
      "arbitration": run_arbitration();
      "filter": run_filter();
      "rings": run_rings();
      "errors": run_errors();
      "config": run_config();
      "resets": run_resets();
      "lanes": run_lanes();
      "drop_flag": run_drop_flag();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // stimulus from the clock period

  // messages a ns that the filter takes, one every two core cycles
  function automatic real filter_rate();
    return 1.0 / (2.0 * core_period);
  endfunction

  // Messages a ns that one port offers with back-to-back frames of fewest to most messages,
  // one frame in four with a VLAN tag, as queue_pair_traffic sends them
  function automatic real port_rate(input int fewest, input int most, input int message_bytes = 12);
    real messages;
    real beats;
    messages = 0.0;
    beats = 0.0;
    for (int count = fewest; count <= most; count++) begin
      int bytes;
      bytes = ETHERNET_BYTES + IP_BYTES + UDP_BYTES + SESSION_BYTES + message_bytes * count;
      messages += count;
      beats += 0.75 * ((bytes + 7) / 8) + 0.25 * ((bytes + VLAN_BYTES + 7) / 8);
    end
    return messages / (beats * mac_period);
  endfunction

  // Frames of fewest to most messages, lengthened until each port offers at least 5% more than
  // its quarter of the filter's rate, so that the filter and not the ports sets the pace
  function automatic int busy_lengthening(input int fewest, input int most);
    int extra;
    extra = 0;
    while (port_rate(fewest + extra, most + extra) < 1.05 * filter_rate() / 4.0) begin
      extra++;
    end
    return extra;
  endfunction

  // -------------------------------------------------------------------------
  // continuous traffic

  bit draining = 1'b0;

  // hand stashed lines to the stream scoreboard
  task automatic drain_stream();
    stash_record_t records[$];
    records = u_sink.received;
    u_sink.received.delete();
    foreach (records[i]) begin
      env.board.check_ring(records[i]);
      env.stream.take(records[i]);
    end
  endtask

  // start a new stream scoreboard, keeping the errors of the last one
  task automatic new_stream();
    stream_board fresh;
    errors += env.stream.errors;
    fresh = new();
    env.stream = fresh;
  endtask

  task automatic drain_loop();
    while (draining) begin
      wait_core(32);
      drain_stream();
    end
  endtask

  // Back-to-back packets of one session set on a lane, and their copies. For a gap fill, lane A
  // loses the packet of index fill_at and sends the next packet of its session at once, while
  // lane B sends the lost one, which has fill_messages messages.
  task automatic queue_pair_traffic(input int lane_a, input int lane_b, input int skew, input int beats, input int miss,
                                    input bit loose, input logic [6:0] session_low, ref longint frames_sent[NUM_LANES],
                                    ref longint packets, ref longint messages, input int fewest = 1, input int most = 40,
                                    input int fill_at = -1, input int fill_messages = 10, input int message_bytes = 12);
    logic [31:0] sequence_numbers [4];
    int total;
    int count;
    int fill_session;

    // continue the sequences of a session used before, so that no packet is late
    foreach (sequence_numbers[s]) begin
      logic [7:0] channel;
      channel = env.channel_of(lane_a, session_low + 7'(s));
      sequence_numbers[s] = env.rng.next32();
      if (env.next_sequence.exists(channel)) begin
        sequence_numbers[s] = env.next_sequence[channel];
      end
    end
    total = 0;
    if (skew > 0) begin
      lane_feed::push_idle(lane_b, skew);
    end else if (skew < 0) begin
      lane_feed::push_idle(lane_a, -skew);
    end
    count = 0;
    fill_session = 0;
    while (total < beats) begin
      mdi_frame frame;
      mdi_frame other;
      frame_plan plan;
      int session;
      int size;
      session = env.rng.range(0, 3);
      size = env.rng.range(fewest, most);
      if (count == fill_at) begin
        fill_session = session;
        size = fill_messages;
      end else if (count == fill_at + 1) begin
        session = fill_session;
      end
      frame = env.new_packet(lane_a, session_low + 7'(session), sequence_numbers[session], size, message_bytes, miss);
      frame.vlan = env.rng.chance(25);
      frame.messages[0] = env.make_message(env.pick_hit(), message_bytes);
      sequence_numbers[session]++;
      packets++;
      messages += frame.messages.size();
      if (count == fill_at) begin
        $display("gap fill: lane %0d loses channel %h sequence %0d of %0d messages, which lane %0d sends", lane_a,
                 env.channel_of(lane_a, session_low + 7'(session)), frame.sequence_number, size, lane_b);
      end else begin
        plan = env.launch(frame, 0, 1'b0);
        env.stream.add_copy(frame, plan.parse, env.board.filter, loose, fill_at >= 0 && count == fill_at + 1);
        frames_sent[lane_a]++;
      end
      if (lane_b >= 0) begin
        other = env.copy_packet(frame, lane_b);
        plan = env.launch(other, 0, 1'b0);
        env.stream.add_copy(other, plan.parse, env.board.filter, loose);
        frames_sent[lane_b]++;
      end
      total += frame.beat_count();
      count++;
    end
    foreach (sequence_numbers[s]) begin
      env.next_sequence[env.channel_of(lane_a, session_low + 7'(s))] = sequence_numbers[s];
    end
  endtask

  // Messages of 12 bytes that the copy behind may pass in a gap fill, the fill packets that it
  // passes one after another counted together, derived as the specification derives its bound.
  // In an overlap each lane of the pair gets a lookup every 8 core cycles while its port brings
  // 3.125 bytes a ns, so its backlog grows by 25 times the period less 12 bytes for every
  // message, against 112 bytes of room. Integer picoseconds keep 800 ps at exactly 14.
  function automatic int gap_fill_bound();
    return 112000 / (25 * period_ps - 12000);
  endfunction

  // workload: every beat valid on all four ports, A/B copies with skew, and a gap fill inside the
  // bound on pair 0
  task automatic run_workload();
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint messages;
    longint copies;
    longint start_edge;
    logic [31:0] duplicates;
    logic [31:0] shadowed;
    packets = 0;
    messages = 0;
    $display("workload: in an overlap each lane of a pair gets a lookup every %0.2f ns, so the bound is %0d messages",
             8.0 * core_period, gap_fill_bound());
    reset_all();
    configure_block(4096, 48);
    group_start();
    start_edge = core_edges;
    draining = 1'b1;
    fork
      drain_loop();
    join_none
    queue_pair_traffic(0, 1, 5, 3000, 10, 1'b0, 7'h10, frames_sent, packets, messages, 1, 60, 20, gap_fill_bound());
    queue_pair_traffic(2, 3, -11, 3000, 10, 1'b0, 7'h30, frames_sent, packets, messages, 1, 60);
    settle(80);
    draining = 1'b0;
    wait_core(40);
    drain_stream();
    env.stream.tally();
    $display("workload: %0d packets, %0d messages, %0d lines, %0d core cycles of traffic", packets, messages,
             env.stream.lines_seen, u_sink.last_handshake_edge - start_edge);
    $display("FIGURE lost_beats %0d", env.stream.lost_beats);
    if (env.stream.lost_beats != 0) begin
      fail($sformatf("%0d beats lost (%0d lines)", env.stream.lost_beats, env.stream.lost_lines));
    end

    // counters
    for (int l = 0; l < NUM_LANES; l++) begin
      env.board.counters.lanes[l][LANE_FRAMES].value = int'(frames_sent[l]);
      env.board.counters.lanes[l][LANE_PASSED].value = env.stream.winners[l];
      env.board.counters.lanes[l][LANE_DROPPED].value = int'(frames_sent[l]) - env.stream.winners[l];
    end
    env.board.loose_arbiter = 1'b1;
    env.board.counters.arbiter[ARBITER_PASSED].value = int'(packets);
    env.board.counters.arbiter[ARBITER_DUPLICATES].slack = int'(packets);
    env.board.counters.arbiter[ARBITER_SHADOWED].slack = int'(packets);
    env.board.counters.arbiter[ARBITER_GAPS].value = 1;
    env.board.counters.arbiter[ARBITER_FILLS].value = 1;
    env.board.counters.filter[FILTER_HITS].value = int'(env.stream.lines_seen);
    env.board.counters.filter[FILTER_LOOKUPS].value = int'(messages);
    env.board.counters.filter[FILTER_MISSES].value = int'(messages - env.stream.lines_seen);
    env.board.counters.stage[STAGE_STAGED].value = int'(env.stream.lines_seen);
    check_counters("workload");
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_DUPLICATES), duplicates);
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_SHADOWED), shadowed);
    copies = frames_sent[0] + frames_sent[1] + frames_sent[2] + frames_sent[3];
    if (duplicates + shadowed != 32'(copies - packets)) begin
      fail($sformatf("duplicates %0d and shadowed %0d, expected %0d together", duplicates, shadowed, copies - packets));
    end
    env.board.loose_arbiter = 1'b0;
    beyond_bound();
  endtask

  // register word of a channel entry
  task automatic read_entry(input logic [7:0] channel, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, channel});
    table_command(ARBITER_BASE, {30'b0, COMMAND_READ});
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_LOW), low);
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_HIGH), high);
    word = {high, low};
  endtask

  // Shortest message of which a lane's port brings no more than one lookup every 8 core
  // cycles takes, 25 times the period in bytes: 24 bytes at 941 ps and 20 at 800 ps
  function automatic int lane_floor_bytes();
    return (25 * period_ps + 999) / 1000;
  endfunction

  // A gap fill of four times the bound on pair 0, with pair 1 at full load. Lanes of pair 0
  // abort frames, and every loss shows in the counters, the flags, the error lines and the
  // channel entries; pair 1 loses nothing.
  task automatic beyond_bound();
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint messages;
    int counts [NUM_LANES][LANE_COUNTERS];
    int aborted;
    int visible_revokes;
    logic [31:0] revokes;
    real one_feed_load;
    real own_feeds_load;
    bit own_feeds;
    packets = 0;
    messages = 0;

    // Load pair 1 so that it keeps asking for its half of the filter, as the bound assumes.
    // One feed of 12-byte messages offers 85% of that share at 941 ps but 72% at 800 ps, where
    // pair 0 then gets the spare lookups and its overlap ends early. Below 80% each lane of
    // pair 1 carries a feed of its own instead, of messages long enough that the lane never
    // falls behind.
    one_feed_load = port_rate(1, 60) / (filter_rate() / 2.0);
    own_feeds_load = 2.0 * port_rate(1, 60, lane_floor_bytes()) / (filter_rate() / 2.0);
    own_feeds = one_feed_load < 0.8;
    if (own_feeds) begin
      $display("workload: beyond the bound, pair 1 carries a feed of %0d-byte messages on each lane, %0.0f%% of its share of the filter (one feed of 12-byte messages: %0.0f%%)",
               lane_floor_bytes(), 100.0 * own_feeds_load, 100.0 * one_feed_load);
    end else begin
      $display("workload: beyond the bound, pair 1 carries one feed of 12-byte messages, %0.0f%% of its share of the filter",
               100.0 * one_feed_load);
    end
    new_stream();
    env.next_sequence.delete();
    reset_all();
    configure_block(4096, 48);

    // valid entries from the start, so that no first packet is provisional
    for (int session = 0; session < 4; session++) begin
      logic [7:0] channel;
      logic [63:0] word;
      channel = env.channel_of(0, 7'h18 + 7'(session));
      env.next_sequence[channel] = 32'(1000 * (session + 1));
      word = '0;
      word[ENTRY_EXPECTED_LSB +: 32] = env.next_sequence[channel];
      word[ENTRY_VALID_BIT] = 1'b1;
      channel_write(channel, word);
    end
    group_start();
    draining = 1'b1;
    fork
      drain_loop();
    join_none
    queue_pair_traffic(0, 1, 5, 700, 0, 1'b1, 7'h18, frames_sent, packets, messages, 1, 60, 4, 4 * gap_fill_bound());
    if (own_feeds) begin
      queue_pair_traffic(2, -1, 0, 700, 10, 1'b0, 7'h38, frames_sent, packets, messages, 1, 60, -1, 10,
                         lane_floor_bytes());
      queue_pair_traffic(3, -1, -11, 700, 10, 1'b0, 7'h3C, frames_sent, packets, messages, 1, 60, -1, 10,
                         lane_floor_bytes());
    end else begin
      queue_pair_traffic(2, 3, -11, 700, 10, 1'b0, 7'h38, frames_sent, packets, messages, 1, 60);
    end
    settle(80);
    draining = 1'b0;
    wait_core(40);
    drain_stream();
    env.stream.tally();

    // pair 1 whole
    if (env.stream.lost_pair_beats[1] != 0 || env.stream.revoked_copies[2] != 0 || env.stream.revoked_copies[3] != 0) begin
      fail($sformatf("beyond the bound: pair 1 lost %0d beats, %0d and %0d copies revoked", env.stream.lost_pair_beats[1],
                     env.stream.revoked_copies[2], env.stream.revoked_copies[3]));
    end

    // every lost frame counted once as aborted, and a frame error where it was received in part
    aborted = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [31:0] flags;
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        lane_counter(l, c, counts[l][c]);
      end
      reg_read(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_ERROR), flags);
      if (l >= 2 && (counts[l][LANE_ABORTED] != 0 || counts[l][LANE_FRAME_ERRORS] != 0)) begin
        fail($sformatf("beyond the bound: lane %0d of pair 1 aborted %0d frames with %0d frame errors", l,
                       counts[l][LANE_ABORTED], counts[l][LANE_FRAME_ERRORS]));
      end
      if (counts[l][LANE_FRAMES] + counts[l][LANE_ABORTED] - counts[l][LANE_FRAME_ERRORS] != int'(frames_sent[l])) begin
        fail($sformatf("beyond the bound: lane %0d sent %0d frames, received %0d, aborted %0d, %0d frame errors", l,
                       frames_sent[l], counts[l][LANE_FRAMES], counts[l][LANE_ABORTED], counts[l][LANE_FRAME_ERRORS]));
      end
      if (flags != ((counts[l][LANE_ABORTED] > 0) ? 32'h4 : 32'h0)) begin
        fail($sformatf("beyond the bound: lane %0d flags %h with %0d frames aborted", l, flags, counts[l][LANE_ABORTED]));
      end
      aborted += counts[l][LANE_ABORTED];
    end
    if (aborted == 0) begin
      fail("beyond the bound: no frame aborted, so the case stayed inside the bound");
    end else if (counts[0][LANE_ABORTED] == 0 || counts[1][LANE_ABORTED] == 0) begin
      fail($sformatf("beyond the bound: lanes 0 and 1 aborted %0d and %0d frames, so one lane stayed inside the bound",
                     counts[0][LANE_ABORTED], counts[1][LANE_ABORTED]));
    end

    // a revoke for every copy that shows one
    visible_revokes = env.stream.revoked_copies[0] + env.stream.revoked_copies[1];
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_REVOKES), revokes);
    if (int'(revokes) < visible_revokes) begin
      fail($sformatf("beyond the bound: %0d revokes, %0d copies with error lines or error bits", revokes, visible_revokes));
    end

    // a loss that reaches the host
    if (visible_revokes == 0 || env.stream.error_lines_seen == 0) begin
      fail($sformatf("beyond the bound: %0d copies revoked with %0d error lines, so no revoke reached the stash port",
                     visible_revokes, env.stream.error_lines_seen));
    end
    if (env.stream.lost_packets == 0) begin
      fail("beyond the bound: no packet lost, so every aborted packet had another copy");
    end

    // the window marks exactly the sequences that no copy delivered, and the gap flag shows them
    for (int session = 0; session < 4; session++) begin
      logic [7:0] channel;
      logic [63:0] word;
      logic [31:0] expected;
      logic [23:0] window;
      bit gap;
      channel = env.channel_of(0, 7'h18 + 7'(session));
      expected = env.next_sequence[channel];
      window = '0;
      gap = 1'b0;
      for (int i = 0; i < WINDOW_BITS; i++) begin
        logic [39:0] key;
        key = {channel, expected - 32'(1 + i)};
        if (env.stream.packets.exists(key)) begin
          if (!env.stream.packets[key].complete()) begin
            window[i] = 1'b1;
          end
          if (env.stream.packets[key].revoked(0) || env.stream.packets[key].revoked(1) ||
              !env.stream.packets[key].has_copy[0]) begin
            gap = 1'b1;
          end
        end
      end
      read_entry(channel, word);
      if (word[ENTRY_EXPECTED_LSB +: 32] != expected || word[ENTRY_WINDOW_LSB +: 24] != window ||
          !word[ENTRY_VALID_BIT] || (gap && !word[ENTRY_GAP_BIT]) || (window != 0 && !word[ENTRY_GAP_BIT])) begin
        fail($sformatf("beyond the bound: channel %h entry %h, expected %0d with window %h, gap flag needed %0d", channel,
                       word, expected, window, gap));
      end
    end
    $display("workload: beyond the bound, lanes 0 and 1 aborted %0d and %0d frames, %0d copies revoked with %0d error lines, %0d packets lost, %0d revokes",
             counts[0][LANE_ABORTED], counts[1][LANE_ABORTED], visible_revokes, env.stream.error_lines_seen,
             env.stream.lost_packets, revokes);
  endtask

  // saturation: four unique feeds keep the filter busy
  task automatic run_saturation();
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint messages;
    longint traffic_end;
    longint window_start;
    longint lookups_edge;
    logic [31:0] lookups_start;
    logic [31:0] lookups_end;
    longint first_edge;
    longint last_edge;
    int count;
    stash_record_t records[$];
    int fewest;
    int most;
    longint beats;
    fewest = 5 + busy_lengthening(5, 6);
    most = fewest + 1;
    void'($value$plusargs("fewest=%d", fewest));
    void'($value$plusargs("most=%d", most));
    packets = 0;
    messages = 0;
    reset_all();
    configure_block(4096, 48);
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      queue_pair_traffic(l, -1, 0, 1800, 0, 1'b1, 7'h08 + 7'(8 * l), frames_sent, packets, messages, fewest, most);
    end

    // offered rate, from the beats queued on the four ports
    beats = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      beats += lane_feed::beats[l].size();
    end
    $display("saturation: frames of %0d to %0d messages offer %0.1f million messages a second, the filter takes %0.1f million",
             fewest, most, 1000.0 * NUM_LANES * messages / (beats * mac_period), 1000.0 * filter_rate());
    window_start = core_edges + 700;
    wait_core(700);
    reg_read(FILTER_BASE + 16'(UNIT_COUNTER0), lookups_start);
    lookups_edge = core_edges;

    // keep every line, and the time the first port runs dry
    while (!u_port0.idle() && !u_port1.idle() && !u_port2.idle() && !u_port3.idle()) begin
      wait_core(8);
      foreach (u_sink.received[i]) begin
        records.push_back(u_sink.received[i]);
      end
      u_sink.received.delete();
    end
    reg_read(FILTER_BASE + 16'(UNIT_COUNTER0), lookups_end);
    $display("saturation: filter lookup interval %0.3f", real'(core_edges - lookups_edge) / real'(lookups_end - lookups_start));
    traffic_end = core_edges;
    settle(80);
    foreach (u_sink.received[i]) begin
      records.push_back(u_sink.received[i]);
    end
    u_sink.received.delete();
    count = 0;
    first_edge = 0;
    last_edge = 0;
    foreach (records[i]) begin
      env.board.check_ring(records[i]);
      env.stream.take(records[i]);
      if (records[i].edge_index >= window_start && records[i].edge_index <= traffic_end) begin
        if (count == 0) begin
          first_edge = records[i].edge_index;
        end
        last_edge = records[i].edge_index;
        count++;
      end
    end
    begin
      for (int l = 0; l < NUM_LANES; l++) begin
        logic [31:0] aborted;
        logic [31:0] frames;
        reg_read(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_COUNTER0) + 16'(4 * LANE_ABORTED), aborted);
        reg_read(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_COUNTER0) + 16'(4 * LANE_FRAMES), frames);
        $display("saturation: lane %0d %0d frames, %0d aborted", l, frames, aborted);
      end
    end
    $display("saturation: %0d messages offered, %0d lines, %0d in the window of %0d core cycles", messages,
             env.stream.lines_seen, count, last_edge - first_edge);
    if (count < 200) begin
      fail($sformatf("only %0d lines in the steady window", count));
      $display("FIGURE message_interval_cycles 999.0");
    end else begin
      $display("FIGURE message_interval_cycles %0.3f", real'(last_edge - first_edge) / real'(count - 1));
    end

    // run the mixed-length gap fills at the overlap bound
    run_fill_mixed();
  endtask

  // -------------------------------------------------------------------------
  // latency, uncontended

  stash_record_t last_observed[$];

  task automatic run_latency();
    int worst;
    int samples;
    int lengths[$] = '{12, 12, 13, 14, 19, 20, 21, 26, 27, 33, 40, 47, 48};
    worst = 0;
    samples = 0;
    reset_all();
    configure_block(256, 32);
    for (int i = 0; i < 104; i++) begin
      mdi_frame frame;
      frame_plan plan;
      int lane;
      int count;
      lane = i % NUM_LANES;
      count = (i % 13 == 5) ? 3 : 1;
      group_start();
      frame = env.new_packet(lane, 7'h20 + 7'(i % 9), 32'(1000 + i / 9), count, lengths[(i / 4) % lengths.size()]);
      frame.vlan = ((i / 4) % 2) == 1;
      if (i % 13 == 5) begin
        frame.messages[0] = env.make_message(env.pick_hit(), 12);
      end
      plan = env.launch(frame, env.rng.range(0, 3));
      settle(40);
      last_observed = u_sink.received;
      group_finish(40);
      foreach (last_observed[o]) begin
        int index;
        int beat;
        longint written;
        int latency;
        index = int'(last_observed[o].data[DESC_INDEX_LSB +: 8]);
        beat = plan.parse.complete_end[index] / 8;
        written = delivered_edge(lane, frame.frame_id * 4096 + beat);
        if (written < 0) begin
          fail("no write time for the completing beat");
          continue;
        end
        latency = int'(last_observed[o].edge_index - (written + crossing_edges));
        samples++;
        if (verbose) begin
          $display("sample %0d: lane %0d vlan %0d length %0d index %0d beat %0d", latency, lane, frame.vlan,
                   frame.messages[index].length, index, beat);
        end
        if (latency > worst) begin
          worst = latency;
          $display("latency %0d: lane %0d vlan %0d length %0d index %0d beat %0d", latency, lane, frame.vlan,
                   frame.messages[index].length, index, beat);
        end
      end
    end
    if (samples < 100) begin
      fail($sformatf("only %0d latency samples", samples));
    end
    $display("FIGURE latency_cycles %0d", worst);
    check_counters("latency");
  endtask

  // -------------------------------------------------------------------------
  // groups of frames

  task automatic do_send_one(mdi_frame frame);
    group_start();
    void'(env.launch(frame, 0));
    group_finish();
  endtask

  task automatic do_send_two(mdi_frame first, input int first_offset, mdi_frame second, input int second_offset);
    group_start();
    void'(env.launch(first, first_offset));
    void'(env.launch(second, second_offset));
    group_finish();
  endtask

  // -------------------------------------------------------------------------
  // arbitration

  // lines of one sequence on a channel among the lines taken so far
  task automatic count_sequence_lines(input logic [7:0] channel, input logic [31:0] sequence_number, input int expected,
                                      input string what);
    int count;
    count = 0;
    foreach (u_sink.received[i]) begin
      if (u_sink.received[i].data[DESC_CHANNEL_LSB +: 8] == channel &&
          u_sink.received[i].data[DESC_SEQUENCE_LSB +: 32] == sequence_number) begin
        count++;
      end
    end
    if (count != expected) begin
      fail($sformatf("%s: %0d lines of channel %h sequence %0d, expected %0d", what, count, channel, sequence_number,
                     expected));
    end
  endtask

  // lines of one sequence on a channel, all from the lane that won it
  task automatic expect_winner(input logic [7:0] channel, input logic [31:0] sequence_number, input int lane,
                               input int expected, input string what);
    int count[NUM_LANES];
    count = '{0, 0, 0, 0};
    foreach (u_sink.received[i]) begin
      if (u_sink.received[i].data[DESC_CHANNEL_LSB +: 8] == channel &&
          u_sink.received[i].data[DESC_SEQUENCE_LSB +: 32] == sequence_number) begin
        count[u_sink.received[i].data[DESC_LANE_LSB +: 2]]++;
      end
    end
    foreach (count[l]) begin
      if (count[l] != ((l == lane) ? expected : 0)) begin
        fail($sformatf("%s: channel %h sequence %0d has %0d, %0d, %0d and %0d lines from lanes 0 to 3, expected %0d from lane %0d only",
                       what, channel, sequence_number, count[0], count[1], count[2], count[3], expected, lane));
        break;
      end
    end
  endtask

  // a frame alone, with the number of its lines checked apart from the model
  task automatic send_counted(mdi_frame frame, input int expected, input string what);
    frame_plan plan;
    group_start();
    plan = env.launch(frame, 0);
    settle();
    count_sequence_lines(plan.parse.channel, frame.sequence_number, expected, what);
    group_finish();
  endtask

  // the expected sequence and valid bit of an entry, apart from the model
  task automatic channel_expect(input logic [7:0] channel, input logic [31:0] expected, input string what);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, channel});
    table_command(ARBITER_BASE, {30'b0, COMMAND_READ});
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_LOW), low);
    reg_read(ARBITER_BASE + 16'(TABLE_DATA_HIGH), high);
    if (low != expected || !high[ENTRY_VALID_BIT - 32]) begin
      fail($sformatf("%s: channel %h entry reads %h, expected a valid entry expecting %0d", what, channel, {high, low},
                     expected));
    end
  endtask

  task automatic run_arbitration();
    mdi_frame a;
    mdi_frame b;
    reset_all();
    configure_block(1024, 32);

    // first packet of a channel, then later copies
    $display("arbitration: first packet and duplicates");
    a = env.new_packet(0, 7'h01, 32'd100, 3);
    send_one(a);
    send_one(env.copy_packet(a, 1));
    send_one(env.copy_packet(a, 0));
    channel_check(env.channel_of(0, 7'h01), "first packet");

    // a gap filled from the other feed
    $display("arbitration: gaps and fills");
    send_one(env.new_packet(0, 7'h02, 32'd200, 2));
    a = env.new_packet(0, 7'h02, 32'd201, 2);
    b = env.new_packet(0, 7'h02, 32'd202, 2);
    send_one(env.new_packet(0, 7'h02, 32'd203, 2));
    send_one(env.copy_packet(a, 1));
    send_one(env.copy_packet(b, 1));
    send_one(env.new_packet(1, 7'h02, 32'd203, 2));
    send_one(env.copy_packet(a, 0));
    channel_check(env.channel_of(0, 7'h02), "gaps and fills");

    // sequence wrap at 32 bits
    $display("arbitration: wrap");
    send_one(env.new_packet(0, 7'h03, 32'hFFFF_FFFE, 1));
    send_one(env.new_packet(1, 7'h03, 32'hFFFF_FFFF, 1));
    send_one(env.new_packet(0, 7'h03, 32'h0000_0000, 1));
    send_one(env.new_packet(1, 7'h03, 32'h0000_0001, 1));
    send_one(env.new_packet(2, 7'h04, 32'hFFFF_FFFC, 1));
    send_one(env.new_packet(2, 7'h04, 32'h0000_0002, 1));
    send_one(env.new_packet(3, 7'h04, 32'hFFFF_FFFE, 1));
    send_one(env.new_packet(3, 7'h04, 32'h0000_0000, 1));
    send_one(env.new_packet(3, 7'h04, 32'hFFFF_FFFD, 1));
    channel_check(env.channel_of(0, 7'h03), "wrap");
    channel_check(env.channel_of(2, 7'h04), "jump across wrap");

    // A and B of one packet in the same cycle, on both pairs at once
    $display("arbitration: same cycle");
    for (int k = 0; k < 8; k++) begin
      mdi_frame c;
      a = env.new_packet(0, 7'h05, 32'(300 + k), 2);
      c = env.new_packet(2, 7'h05, 32'(300 + k), 2);
      group_start();
      void'(env.launch(a, 0));
      void'(env.launch(env.copy_packet(a, 1), 0));
      void'(env.launch(c, k % 3));
      void'(env.launch(env.copy_packet(c, 3), (k + 1) % 3));
      group_finish();
    end
    channel_check(env.channel_of(0, 7'h05), "same cycle");

    // A lone packet makes its lane the last one served. All four lanes then ask in the same
    // cycle, and while the arbiter is busy with the first of them the other three still ask.
    // Those busy cycles must leave the order alone, so that each lane waits for at most one
    // request of every other lane, and the copy on the first lane of each pair after the last
    // one served passes.
    $display("arbitration: service order");
    for (int last = 0; last < NUM_LANES; last++) begin
      mdi_frame c;
      int winner[2];
      send_one(env.new_packet(last, 7'h18, 32'(600 + last), 1));
      a = env.new_packet(0, 7'h19, 32'(700 + last), 2);
      c = env.new_packet(2, 7'h19, 32'(700 + last), 2);
      winner = '{-1, -1};
      for (int offset = 1; offset <= NUM_LANES; offset++) begin
        int lane;
        lane = (last + offset) % NUM_LANES;
        if (winner[lane / 2] < 0) begin
          winner[lane / 2] = lane;
        end
      end
      $display("arbitration: lanes asking after lane %0d is served, expecting lanes %0d and %0d to pass", last,
               winner[0], winner[1]);
      group_start();
      void'(env.launch(a, 0));
      void'(env.launch(env.copy_packet(a, 1), 0));
      void'(env.launch(c, 0));
      void'(env.launch(env.copy_packet(c, 3), 0));
      settle();
      expect_winner(env.channel_of(0, 7'h19), 32'(700 + last), winner[0], 2, "service order, pair 0");
      expect_winner(env.channel_of(2, 7'h19), 32'(700 + last), winner[1], 2, "service order, pair 1");
      group_finish();
    end
    channel_check(env.channel_of(0, 7'h19), "service order");

    // back-to-back packets of one channel
    $display("arbitration: back to back");
    for (int k = 0; k < 6; k++) begin
      send_two(env.new_packet(0, 7'h06, 32'(400 + 2 * k), 1), 0, env.new_packet(1, 7'h06, 32'(401 + 2 * k), 1), k % 2);
    end
    group_start();
    for (int k = 0; k < 3; k++) begin
      a = env.new_packet(0, 7'h06, 32'(412 + k), 1);
      void'(env.launch(a, 0));
      void'(env.launch(env.copy_packet(a, 1), 3 + 9 * k));
    end
    group_finish();
    channel_check(env.channel_of(0, 7'h06), "back to back");

    // fill at the window's edge, and just past it
    $display("arbitration: window edge");
    send_one(env.new_packet(0, 7'h07, 32'd500, 1));
    send_one(env.new_packet(0, 7'h07, 32'd524, 1));
    send_one(env.new_packet(1, 7'h07, 32'd501, 1));
    send_one(env.new_packet(1, 7'h07, 32'd502, 1));
    send_one(env.new_packet(0, 7'h08, 32'd600, 1));
    send_one(env.new_packet(0, 7'h08, 32'd625, 1));
    send_one(env.new_packet(1, 7'h08, 32'd601, 1));
    send_one(env.new_packet(1, 7'h08, 32'd602, 1));
    channel_check(env.channel_of(0, 7'h07), "fill at the edge");
    channel_check(env.channel_of(0, 7'h08), "fill past the edge");

    // a fill racing a jump that pushes it out of the window
    $display("arbitration: fill racing a jump");
    for (int k = 0; k < 4; k++) begin
      logic [6:0] session_low;
      session_low = 7'h09 + 7'(k);
      send_one(env.new_packet(0, session_low, 32'd700, 1));
      send_one(env.new_packet(0, session_low, 32'd722, 1));
      send_two(env.new_packet(1, session_low, 32'd701, 1), k, env.new_packet(0, session_low, 32'd725, 1), 0);
      channel_check(env.channel_of(0, session_low), "fill racing a jump");
    end

    // far jump: corrupted, revoked, then recovery; clean, committed; copies while pending
    $display("arbitration: far jump");
    send_one(env.new_packet(2, 7'h10, 32'd800, 1));
    a = env.new_packet(2, 7'h10, 32'd800 + 32'd5000, 4);
    a.parity_error_beat = 8;
    send_one(a);
    send_one(env.new_packet(2, 7'h10, 32'd801, 1));
    send_one(env.new_packet(3, 7'h10, 32'd802, 1));
    channel_check(env.channel_of(2, 7'h10), "far jump revoked");
    a = env.new_packet(2, 7'h10, 32'd900000, 2);
    send_one(a);
    send_one(env.copy_packet(a, 3));
    send_one(env.new_packet(3, 7'h10, 32'd899990, 1));
    channel_check(env.channel_of(2, 7'h10), "far jump committed");
    a = env.new_packet(2, 7'h10, 32'd2000000, 30);
    send_two(a, 0, env.copy_packet(a, 3), 12);
    send_one(env.new_packet(3, 7'h10, 32'd2000001, 1));
    channel_check(env.channel_of(2, 7'h10), "far jump shadowed");

    // a corrupted first packet that fails, then both feeds on that channel
    $display("arbitration: corrupted first packet");
    a = env.new_packet(2, 7'h16, 32'd5000 ^ 32'h0010_0000, 3);
    a.user_error = 1'b1;
    send_one(a);
    for (int k = 0; k < 3; k++) begin
      b = env.new_packet(3 - k % 2, 7'h16, 32'(5000 + k), 2);
      send_counted(b, 2, "good packet after a corrupted first packet");
      send_counted(env.copy_packet(b, 2 + k % 2), 0, "other copy after a corrupted first packet");
    end
    channel_expect(env.channel_of(2, 7'h16), 32'd5003, "channel after a corrupted first packet");
    channel_check(env.channel_of(2, 7'h16), "corrupted first packet");

    // two far jumps open at once, committed in the other order
    $display("arbitration: two far jumps");
    send_one(env.new_packet(0, 7'h17, 32'd99, 1));
    group_start();
    b = env.new_packet(1, 7'h17, 32'd131, 4);
    a = env.new_packet(0, 7'h17, 32'd130, 30);
    void'(env.launch(b, 0));
    void'(env.launch(a, 2));
    void'(env.launch(env.copy_packet(b, 0), 0));
    settle();
    count_sequence_lines(env.channel_of(0, 7'h17), 32'd131, 4, "sequence 131 after two far jumps");
    group_finish();
    channel_expect(env.channel_of(0, 7'h17), 32'd132, "channel after two far jumps");
    channel_check(env.channel_of(0, 7'h17), "two far jumps");

    // both pairs with equal low session bits
    $display("arbitration: pairs apart");
    group_start();
    void'(env.launch(env.new_packet(0, 7'h11, 32'd42, 2), 0));
    void'(env.launch(env.new_packet(2, 7'h11, 32'd42, 2), 0));
    group_finish();
    channel_check(env.channel_of(0, 7'h11), "pair 0");
    channel_check(env.channel_of(2, 7'h11), "pair 1");

    // foreign session, and a late copy
    $display("arbitration: foreign and late");
    a = env.new_packet(1, 7'h12, 32'd5, 2);
    a.session = {~env.session_base[0], 7'h12};
    send_one(a);
    a = env.new_packet(3, 7'h12, 32'd5, 2);
    a.session = {env.session_base[0], 7'h12};
    send_one(a);
    send_one(env.new_packet(0, 7'h13, 32'd1000, 1));
    send_one(env.new_packet(0, 7'h13, 32'd1030, 1));
    send_one(env.new_packet(1, 7'h13, 32'd1000, 1));
    send_one(env.new_packet(1, 7'h13, 32'd1005, 1));
    send_one(env.new_packet(1, 7'h13, 32'd1040, 1));
    send_one(env.new_packet(1, 7'h13, 32'd1010, 1));
    channel_check(env.channel_of(0, 7'h13), "late");

    // software write of an entry, then packets against it
    $display("arbitration: software entries");
    channel_write(env.channel_of(2, 7'h14), {5'b0, 2'b0, 1'b1, 1'b0, 1'b1, 24'h00_0005, 32'd3000});
    send_one(env.new_packet(3, 7'h14, 32'd2999, 1));
    send_one(env.new_packet(3, 7'h14, 32'd2998, 1));
    send_one(env.new_packet(2, 7'h14, 32'd3000, 1));
    channel_check(env.channel_of(2, 7'h14), "software entry");

    // a software write racing a packet's compare-update of the same entry
    $display("arbitration: software write racing a packet");
    for (int k = 0; k < 8; k++) begin
      logic [63:0] word;
      channel_state_t state;
      word = {5'b0, 2'b0, 1'b1, 1'b0, 1'b0, 24'h00_0003, 32'(3100 + 20 * k)};
      state = '0;
      state.expected = 32'(3100 + 20 * k);
      state.window = 24'h00_0003;
      state.valid = 1'b1;
      reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, env.channel_of(2, 7'h15)});
      reg_write(ARBITER_BASE + 16'(TABLE_DATA_LOW), word[31:0]);
      reg_write(ARBITER_BASE + 16'(TABLE_DATA_HIGH), word[63:32]);
      group_start();
      void'(env.launch(env.new_packet(2, 7'h15, 32'(3090 + 20 * k), 1), 0));
      env.board.race_write = 1'b1;
      env.board.race_channel = env.channel_of(2, 7'h15);
      env.board.race_state = state;
      wait_mac(2 * k);
      reg_write(ARBITER_BASE + 16'(TABLE_COMMAND), {30'b0, COMMAND_WRITE});
      group_finish();
      if (verbose) begin
        $display("race %0d: %0d lines", k, env.board.lines_seen);
      end
      channel_check(env.channel_of(2, 7'h15), "software write racing a packet");
    end
    check_counters("arbitration");

    // run a channel's first packets through two provisional passes
    run_provisional_start();
  endtask

  // -------------------------------------------------------------------------
  // filter

  task automatic run_filter();
    logic [31:0] base_id;
    logic [31:0] ids [FILTER_WAYS];
    logic [31:0] priority_id;
    mdi_frame frame;
    reset_all();
    configure_block(1024, 8);

    // one ID in each way of one set
    $display("filter: each way");
    base_id = 32'h1357_9BDF;
    for (int w = 0; w < FILTER_WAYS; w++) begin
      ids[w] = env.same_set(base_id, w);
      filter_write(w, ids[w], 1'b1, 3 + w);
    end
    frame = env.new_packet(0, 7'h20, 32'd1, 0);
    for (int w = FILTER_WAYS - 1; w >= 0; w--) begin
      mdi_message message;
      message = env.make_message(ids[w], 12 + 9 * w);
      frame.messages.push_back(message);
    end
    send_one(frame);
    for (int w = 0; w < FILTER_WAYS; w++) begin
      filter_check(w, filter_hash(base_id));
    end

    // misses in a full set and in an empty one
    $display("filter: misses");
    frame = env.new_packet(2, 7'h20, 32'd1, 0);
    for (int v = 4; v < 8; v++) begin
      mdi_message message;
      message = env.make_message(env.same_set(base_id, v), 20);
      frame.messages.push_back(message);
    end
    begin
      mdi_message message;
      message = env.make_message(ids[2], 12);
      frame.messages.push_back(message);
      message = env.make_message(32'hFFFF_0000 ^ base_id, 12);
      frame.messages.push_back(message);
    end
    send_one(frame);

    // the lowest hitting way wins
    $display("filter: priority");
    priority_id = 32'h2468_0ACE;
    filter_write(1, priority_id, 1'b1, 7);
    filter_write(3, priority_id, 1'b1, 1);
    send_one(env.packet_with_id(0, 7'h21, 32'd10, 2, priority_id));
    filter_write(1, priority_id, 1'b0, 7);
    send_one(env.packet_with_id(0, 7'h21, 32'd11, 2, priority_id));
    filter_write(0, priority_id, 1'b1, 2);
    send_one(env.packet_with_id(1, 7'h21, 32'd12, 2, priority_id));
    filter_write(2, priority_id, 1'b1, 5);
    filter_write(0, priority_id, 1'b0, 2);
    send_one(env.packet_with_id(2, 7'h21, 32'd12, 2, priority_id));
    filter_write(2, priority_id ^ 32'h0000_0001, 1'b1, NUM_QUEUES + 3);
    send_one(env.packet_with_id(3, 7'h21, 32'd13, 2, priority_id));
    for (int w = 0; w < FILTER_WAYS; w++) begin
      filter_check(w, filter_hash(priority_id));
    end
    check_counters("filter");

    // table updates racing lookups
    $display("filter: updates racing lookups");
    filter_write(0, 32'h7777_1234, 1'b1, 1);
    filter_race(32'h7777_1234, 0, 5, 1'b1);
    filter_race(32'h7777_1234, 0, 5, 1'b0);
    check_counters("filter race");
  endtask

  // rewrite an entry while its ID streams in on two lanes
  task automatic filter_race(input logic [31:0] id, input int way, input int new_queue, input bit stay_valid);
    mdi_frame frames[logic [49:0]];
    logic [4:0] old_queue;
    int bad_ways;
    bit old_hit;
    int phase [NUM_LANES];
    int lines;
    bit gap;
    stash_record_t observed[$];
    old_hit = env.board.filter.peek(id, old_queue, bad_ways);
    group_start();
    foreach (phase[l]) begin
      phase[l] = 0;
    end
    for (int k = 0; k < 16; k++) begin
      for (int l = 0; l < NUM_LANES; l += 2) begin
        mdi_frame frame;
        frame_plan plan;
        frame = env.packet_with_id(l, 7'h30, 32'(5000 + k), 3, id, 12 + k);
        plan = env.launch(frame, 0, 1'b0);
        frames[line_key(l, plan.parse.channel, frame.sequence_number, 0)] = frame;
        env.board.arbiter_pass_through(l, plan.parse.channel, frame.sequence_number);
      end
    end
    wait_mac(60);
    filter_write(way, id, stay_valid, new_queue);
    settle(60);
    observed = u_sink.received;
    u_sink.received.delete();
    lines = 0;
    foreach (observed[o]) begin
      logic [511:0] line;
      logic [511:0] expected;
      mdi_frame frame;
      int lane;
      int index;
      int queue;
      line = observed[o].data;
      lane = int'(line[DESC_LANE_LSB +: 2]);
      index = int'(line[DESC_INDEX_LSB +: 8]);
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      env.board.check_ring(observed[o]);
      if (!frames.exists(line_key(lane, line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32], 0))) begin
        fail($sformatf("race: line of no frame: %s", describe(line)));
        continue;
      end
      frame = frames[line_key(lane, line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32], 0)];
      expected = make_line(frame.messages[index], frame.stamp, frame.sequence_number, line[DESC_CHANNEL_LSB +: 8], lane,
                           1'b0, 1'b0, index, queue);
      if (line != expected) begin
        fail($sformatf("race: line differs\n   seen     %s\n   expected %s", describe(line), describe(expected)));
      end
      if (queue == int'(old_queue) && phase[lane] == 0) begin
        lines++;
      end else if (stay_valid && queue == new_queue && phase[lane] <= 1) begin
        phase[lane] = 1;
        lines++;
      end else begin
        fail($sformatf("race: queue %0d out of order on lane %0d (old %0d new %0d)", queue, lane, old_queue,
                       new_queue));
      end
    end
    if (stay_valid && lines != 2 * 16 * 3) begin
      fail($sformatf("race: %0d lines, expected %0d", lines, 2 * 16 * 3));
    end
    if (!stay_valid && lines > 2 * 16 * 3) begin
      fail("race: too many lines");
    end
    clear_counters();
  endtask

  // -------------------------------------------------------------------------
  // rings and backpressure

  task automatic run_rings();
    logic [31:0] id2;
    logic [31:0] id3;
    logic [31:0] value;
    reset_all();
    configure_block(1024, 32);
    id2 = env.id_for_queue(2);
    id3 = env.id_for_queue(3);

    // ring full: a ring of four lines holds three
    $display("rings: full");
    ring_setup(2, 34'h2_0000_1000, 4);
    send_one(env.packet_with_id(0, 7'h40, 32'd1, 6, id2));
    reg_expect(QUEUE_BASE + 16'd2 * QUEUE_STRIDE + 16'(RING_TAIL), 32'd3, 32'hFFFF, "tail of the full ring");
    ring_head(2, 2);
    send_one(env.packet_with_id(0, 7'h40, 32'd2, 3, id2));
    reg_expect(QUEUE_BASE + 16'd2 * QUEUE_STRIDE + 16'(RING_TAIL), 32'd1, 32'hFFFF, "tail after the wrap");
    ring_head(2, 1);
    send_one(env.packet_with_id(1, 7'h40, 32'd3, 5, id2));

    // disabled ring and size zero
    $display("rings: disabled and empty");
    ring_setup(3, 34'h3_0000_0000, 64, 1'b0);
    send_one(env.packet_with_id(2, 7'h41, 32'd1, 3, id3));
    ring_setup(3, 34'h3_0000_0000, 0, 1'b1);
    send_one(env.packet_with_id(2, 7'h41, 32'd2, 3, id3));
    ring_setup(3, 34'h3_FFFF_FFF0, 64, 1'b1);
    send_one(env.packet_with_id(3, 7'h41, 32'd3, 20, id3));

    // queue numbers past the rings
    $display("rings: invalid queue");
    filter_write(0, 32'hCAFE_0020, 1'b1, 20);
    filter_write(0, 32'hCAFE_1031, 1'b1, 31);
    send_one(env.packet_with_id(0, 7'h42, 32'd1, 2, 32'hCAFE_0020));
    send_one(env.packet_with_id(0, 7'h42, 32'd2, 2, 32'hCAFE_1031));
    check_counters("rings");
    clear_counters();

    // stash_ready low for long stretches, within the staging slots
    $display("rings: stash_ready low");
    u_sink.ready_mode = 2;
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      void'(env.launch(env.new_packet(l, 7'h43, 32'd1, 10), 0));
    end
    wait_core(600);
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 20;
    group_finish(200);
    u_sink.ready_mode = 0;

    // random ready under line-rate traffic
    $display("rings: random ready");
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 60;
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        void'(env.launch(env.new_packet(l, 7'h44, 32'(k + 1), 8), 0));
      end
    end
    group_finish(200);
    u_sink.ready_mode = 0;
    check_counters("backpressure");

    // staging full: more lines than slots while the port is stalled
    $display("rings: staging full");
    u_sink.ready_mode = 2;
    env.board.allow_stage_drops = 1'b1;
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int k = 0; k < 3; k++) begin
        void'(env.launch(env.new_packet(l, 7'h45, 32'(k + 1), 12), 0));
      end
    end
    while (!ports_idle()) begin
      wait_core(16);
    end
    wait_core(400);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, value);
    if (value != STAGE_SLOTS) begin
      fail($sformatf("stage slots in use %0d while stalled, expected %0d", value, STAGE_SLOTS));
    end
    u_sink.ready_mode = 0;
    group_finish(100);
    env.board.allow_stage_drops = 1'b0;
    reg_expect(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, 32'd0, 32'hFFFF, "stage slots in use when idle");
    $display("rings: %0d lines stashed, %0d dropped so far", env.board.lines_seen, env.board.lines_dropped);
    check_counters("staging full");
    clear_counters();

    // a head write racing the full check
    $display("rings: head racing the full check");
    ring_setup(2, 34'h2_0000_2000, 8);
    send_one(env.packet_with_id(0, 7'h46, 32'd1, 7, id2));
    env.board.head_race = 1'b1;
    group_start();
    void'(env.launch(env.packet_with_id(0, 7'h46, 32'd2, 10, id2), 0));
    wait_mac(12);
    ring_head(2, env.board.rings.tail[2]);
    group_finish();
    env.board.head_race = 1'b0;
    reg_read(QUEUE_BASE + 16'd2 * QUEUE_STRIDE + 16'(RING_TAIL), value);
    if (int'(value[15:0]) != env.board.rings.tail[2]) begin
      fail($sformatf("tail %0d after the race, lines give %0d", value[15:0], env.board.rings.tail[2]));
    end
    stage_drop_queues();
  endtask

  // One lane fills the stalled staging buffer with lines for the queues in turn, so the lines
  // that are dropped are the last ones, and each drop must be counted on its own queue.
  task automatic stage_drop_queues();
    mdi_frame frame;
    stash_record_t observed[$];
    int stashed;
    int expected_drops [NUM_QUEUES];
    $display("rings: staging drops counted by queue");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ring_setup(q, 34'h0_5000_0000 + 34'(q) * 34'h1_0000, 1024);
    end
    clear_counters();
    u_sink.ready_mode = 2;
    group_start();
    frame = packet_to_every_queue(1, 7'h47, 32'd1, 80);
    void'(env.launch(frame, 0, 1'b0));
    while (!ports_idle()) begin
      wait_core(16);
    end
    wait_core(400);
    u_sink.ready_mode = 0;
    settle(60);
    observed = u_sink.received;
    u_sink.received.delete();
    stashed = observed.size();
    foreach (observed[o]) begin
      env.board.check_ring(observed[o]);
      if (observed[o].data[DESC_INDEX_LSB +: 8] != 8'(o) || observed[o].data[DESC_QUEUE_LSB +: 5] != 5'(o % NUM_QUEUES)) begin
        fail($sformatf("staging drops: line %0d is %s", o, describe(observed[o].data)));
      end
    end
    foreach (expected_drops[q]) begin
      expected_drops[q] = 0;
    end
    for (int m = stashed; m < 80; m++) begin
      expected_drops[m % NUM_QUEUES]++;
    end
    if (stashed < STAGE_SLOTS || stashed == 80) begin
      fail($sformatf("staging drops: %0d of 80 lines stashed", stashed));
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_expect(QUEUE_BASE + 16'(q) * QUEUE_STRIDE + 16'(RING_DROPS), 32'(expected_drops[q]), 32'hFFFF_FFFF,
                 $sformatf("queue %0d drops while the staging buffer is full", q));
    end
    reg_expect(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4, 32'(80 - stashed), 32'hFFFF_FFFF, "lines dropped while full");
    clear_counters();
  endtask

  // -------------------------------------------------------------------------
  // errors and parity

  // flags of a unit, and the interrupt they give
  task automatic expect_flags(input logic [15:0] base, input logic [31:0] expected, input string what);
    reg_expect(base + 16'(UNIT_ERROR), expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_irq(input logic [7:0] status, input logic [7:0] enable, input string what);
    reg_expect(REG_IRQ_STATUS, {24'b0, status}, 32'hFFFF_FFFF, what);
    repeat (3) @(posedge cfg_clk_out);
    if (axil_irq !== |(status & enable)) begin
      fail($sformatf("%s: axil_irq %b with status %h and enable %h", what, axil_irq, status, enable));
    end
  endtask

  // an instrument ID that the filter model sends to a queue
  function automatic bit id_reaching(input int queue, output logic [31:0] id);
    foreach (env.hit_ids[i]) begin
      logic [4:0] hit_queue;
      int bad_ways;
      if (env.board.filter.peek(env.hit_ids[i], hit_queue, bad_ways) && hit_queue == 5'(queue)) begin
        id = env.hit_ids[i];
        return 1'b1;
      end
    end
    errors++;
    $display("BENCH ERROR %t %s: no instrument ID reaches queue %0d", $time, test_name, queue);
    id = '0;
    return 1'b0;
  endfunction

  // a packet with messages for the queues in turn
  function automatic mdi_frame packet_to_every_queue(input int lane, input logic [6:0] session_low,
                                                     input logic [31:0] sequence_number, input int count = NUM_QUEUES);
    mdi_frame frame;
    frame = env.new_packet(lane, session_low, sequence_number, 0);
    for (int m = 0; m < count; m++) begin
      logic [31:0] id;
      void'(id_reaching(m % NUM_QUEUES, id));
      frame.messages.push_back(env.make_message(id, (count == NUM_QUEUES) ? 12 + m : 12));
    end
    return frame;
  endfunction

  // A winning copy with a frame error, and optionally the other copy, in one group. Apart from
  // the model, the failed copy must leave exactly one error line in each ring of the mask.
  task automatic send_errored_two(mdi_frame failed, mdi_frame other, input int other_offset, input logic [7:0] rings,
                                  input string what);
    frame_plan plan;
    logic [7:0] seen;
    group_start();
    plan = env.launch(failed, 0);
    if (other != null) begin
      void'(env.launch(other, other_offset));
    end
    settle();
    seen = '0;
    foreach (u_sink.received[i]) begin
      logic [511:0] line;
      int queue;
      line = u_sink.received[i].data;
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      if (is_error_line(line) && line[DESC_LANE_LSB +: 2] == 2'(failed.lane) &&
          line[DESC_CHANNEL_LSB +: 8] == plan.parse.channel && line[DESC_SEQUENCE_LSB +: 32] == failed.sequence_number) begin
        if (queue >= NUM_QUEUES || seen[queue]) begin
          fail($sformatf("%s: error line twice or for queue %0d", what, queue));
        end else begin
          seen[queue] = 1'b1;
        end
      end
    end
    if (seen != rings) begin
      fail($sformatf("%s: error lines in rings %b, expected %b", what, seen, rings));
    end
    group_finish();
  endtask

  // A revoke of a provisional pass that finds the entry corrupted leaves it as it is and counts
  // no parity error. The entry is corrupted through the table access while the pass is open, so
  // the group's model takes the write as landing after the whole group.
  task automatic provisional_revoke_parity();
    mdi_frame a;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    logic [63:0] written;
    logic [63:0] word;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    channel_state_t state;
    arbiter_model replay;
    bit gap;
    bit open;
    int waited;
    $display("errors: provisional pass revoked over a corrupted entry");
    channel = env.channel_of(0, 7'h59);
    sequence_number = 32'd70;
    state = '0;
    state.expected = sequence_number + 32'd3;
    state.valid = 1'b1;
    state.parity_bad = 1'b1;
    word = entry_word(state);
    written = {5'b0, word[ENTRY_PROTECTED_BITS-1:0]};

    // start from an entry that is not valid
    channel_write(channel, 64'h0);
    reg_read(arbiter_counter_address(ARBITER_PARITY), parity_before);

    // open a provisional pass that ends with tuser, and stage the corrupting write
    a = env.new_packet(0, 7'h59, sequence_number, 30, 24);
    a.user_error = 1'b1;
    reg_write(ARBITER_BASE + 16'(TABLE_ADDRESS), {24'b0, channel});
    reg_write(ARBITER_BASE + 16'(TABLE_DATA_LOW), written[31:0]);
    reg_write(ARBITER_BASE + 16'(TABLE_DATA_HIGH), written[63:32]);
    group_start();
    void'(env.launch(a, 0));

    // wait for the pass's first line
    open = 1'b0;
    waited = 0;
    while (!open && waited < 4000) begin
      wait_core(4);
      waited += 4;
      foreach (u_sink.received[i]) begin
        if (u_sink.received[i].data[DESC_CHANNEL_LSB +: 8] == channel &&
            u_sink.received[i].data[DESC_SEQUENCE_LSB +: 32] == sequence_number) begin
          open = 1'b1;
        end
      end
    end
    if (!open) begin
      fail("provisional revoke over a corrupted entry: no line of the pass reached the stash port");
    end

    // corrupt the entry while the pass is open
    env.board.race_write = 1'b1;
    env.board.race_channel = channel;
    env.board.race_state = state;
    table_command(ARBITER_BASE, {27'b0, 1'b1, 2'b0, COMMAND_WRITE});
    foreach (u_sink.received[i]) begin
      if (is_error_line(u_sink.received[i].data) && u_sink.received[i].data[DESC_CHANNEL_LSB +: 8] == channel) begin
        fail("provisional revoke over a corrupted entry: the pass was revoked before the entry was written");
        break;
      end
    end
    group_finish();

    // the entry reads as written, and no parity error is counted or flagged
    read_entry(channel, word);
    if (word != entry_word(state)) begin
      fail($sformatf("provisional revoke over a corrupted entry: channel %h entry reads %h, expected %h as written",
                     channel, word, entry_word(state)));
    end
    reg_read(arbiter_counter_address(ARBITER_PARITY), parity_after);
    if (parity_after != parity_before) begin
      fail($sformatf("provisional revoke over a corrupted entry: arbiter parity errors read %0d, expected %0d",
                     parity_after, parity_before));
    end
    expect_flags(ARBITER_BASE, 32'h0, "arbiter parity flag after a provisional revoke over a corrupted entry");

    // replay the same order in the reference model
    replay = new();
    void'(replay.check(0, channel, sequence_number, gap));
    replay.write_entry(channel, written, 1'b1);
    replay.revoke(0);
    if (entry_word(replay.entries[channel]) != entry_word(state) || replay.counters[ARBITER_PARITY] != 0) begin
      fail($sformatf("provisional revoke over a corrupted entry: the model leaves %h and counts %0d parity errors",
                     entry_word(replay.entries[channel]), replay.counters[ARBITER_PARITY]));
    end
    channel_check(channel, "provisional revoke over a corrupted entry");
    channel_write(channel, 64'h0);
  endtask

  task automatic run_errors();
    mdi_frame a;
    mdi_frame b;
    logic [31:0] id;
    logic [4:0] queue;
    int bad_ways;
    int way;
    string only;

    // +errors_only=NAME runs one case of the owed error lines alone
    if ($value$plusargs("errors_only=%s", only)) begin
      case (only)
        "owed_ring_load": owed_ring_load();
        "owed_ring_order": owed_ring_order();
        default: fail($sformatf("no case %s in the errors run", only));
      endcase
      return;
    end
    reset_all();
    configure_block(1024, 32);

    // tdata parity in a message beat of the winner, then the other copy fills
    $display("errors: tdata parity");
    a = env.new_packet(0, 7'h50, 32'd10, 8);
    a.parity_error_beat = 10;
    send_one(a);
    expect_flags(LANE_BASE, 32'h1, "lane 0 after a tdata parity error");
    expect_irq(8'h01, 8'hFF, "lane 0 parity");
    send_one(env.copy_packet(a, 1));
    channel_check(env.channel_of(0, 7'h50), "revoked, then filled");
    reg_write(LANE_BASE + 16'(UNIT_ERROR), 32'h0);
    expect_flags(LANE_BASE, 32'h1, "lane 0 flag after writing 0");
    reg_write(LANE_BASE + 16'(UNIT_ERROR), 32'h1);
    expect_irq(8'h00, 8'hFF, "lane 0 cleared");

    // tdata parity in a header beat, and timestamp parity
    $display("errors: header and timestamp parity");
    a = env.new_packet(2, 7'h51, 32'd20, 3);
    a.parity_error_beat = 2;
    send_one(a);
    send_one(env.copy_packet(a, 3));
    a = env.new_packet(1, 7'h52, 32'd30, 3);
    a.stamp_parity_error = 1'b1;
    send_one(a);
    send_one(env.copy_packet(a, 0));
    expect_flags(LANE_BASE + 16'd2 * LANE_STRIDE, 32'h1, "lane 2 after a header parity error");
    expect_flags(LANE_BASE + 16'd1 * LANE_STRIDE, 32'h2, "lane 1 after a timestamp parity error");
    expect_irq(8'h06, 8'hFF, "lanes 1 and 2");
    channel_check(env.channel_of(2, 7'h51), "header parity");
    channel_check(env.channel_of(0, 7'h52), "timestamp parity");

    // tuser at tlast on the winner, the other copy before, during and after; the winner's first
    // lines go to every queue and leave the lane long before its end, so an error line follows
    // in every enabled ring
    $display("errors: frame error with the other copy before, during and after");
    b = env.new_packet(1, 7'h53, 32'd40, 4);
    send_one(b);
    a = env.copy_packet(b, 0);
    a.user_error = 1'b1;
    send_one(a);
    a = packet_to_every_queue(0, 7'h53, 32'd41, 2 * NUM_QUEUES);
    a.user_error = 1'b1;
    send_errored_two(a, env.copy_packet(a, 1), 7, 8'hFF, "other copy during");
    a = packet_to_every_queue(0, 7'h53, 32'd42, 2 * NUM_QUEUES);
    a.user_error = 1'b1;
    send_errored_two(a, null, 0, 8'hFF, "other copy after");
    send_one(env.copy_packet(a, 1));
    ring_setup(5, env.board.rings.base[5], 1024, 1'b0);
    a = packet_to_every_queue(1, 7'h53, 32'd43, 2 * NUM_QUEUES);
    a.user_error = 1'b1;
    send_errored_two(a, null, 0, 8'hDF, "ring 5 disabled");
    ring_setup(5, env.board.rings.base[5], 1024);
    send_one(env.copy_packet(a, 0));
    send_one(env.new_packet(1, 7'h53, 32'd44, 2));
    channel_check(env.channel_of(0, 7'h53), "frame errors");

    // truncated inside a message, then the clean copy
    $display("errors: truncation");
    a = env.new_packet(2, 7'h54, 32'd50, 5, 20);
    a.truncate_at = 50 + 2 * 20 + 7;
    send_one(a);
    send_one(env.copy_packet(a, 3));
    channel_check(env.channel_of(2, 7'h54), "truncation");

    // channel entry with bad parity
    $display("errors: channel table parity");
    channel_write(env.channel_of(0, 7'h55), {5'b0, 2'b0, 1'b1, 1'b0, 1'b0, 24'h0, 32'd60}, 1'b1);
    channel_check(env.channel_of(0, 7'h55), "entry stored with bad parity");
    send_one(env.new_packet(0, 7'h55, 32'd60, 2));
    channel_check(env.channel_of(0, 7'h55), "entry after a parity error");
    send_one(env.new_packet(1, 7'h55, 32'd61, 2));
    channel_check(env.channel_of(0, 7'h55), "entry after a parity error and a packet");
    expect_flags(ARBITER_BASE, 32'h1, "arbiter parity flag");
    reg_write(ARBITER_BASE + 16'(UNIT_ERROR), 32'h1);
    expect_flags(ARBITER_BASE, 32'h0, "arbiter parity flag cleared");
    provisional_revoke_parity();

    // filter entry with bad parity, with and without a second way
    $display("errors: filter table parity");
    id = env.hit_ids[3];
    way = -1;
    for (int w = 0; w < FILTER_WAYS; w++) begin
      if (way < 0 && env.board.filter.valid[w][filter_hash(id)] && env.board.filter.ids[w][filter_hash(id)] == id) begin
        way = w;
      end
    end
    filter_write(way, id, 1'b1, env.id_queue[id], 1'b1);
    filter_check(way, filter_hash(id));
    send_one(env.packet_with_id(2, 7'h56, 32'd1, 2, id));
    expect_flags(FILTER_BASE, 32'h1, "filter parity flag");
    filter_write(3, id, 1'b1, 6);
    send_one(env.packet_with_id(3, 7'h56, 32'd2, 2, id));
    filter_write(way, id, 1'b1, env.id_queue[id]);
    send_one(env.packet_with_id(3, 7'h56, 32'd3, 2, id));
    void'(env.board.filter.peek(id, queue, bad_ways));
    reg_write(FILTER_BASE + 16'(UNIT_ERROR), 32'h1);
    expect_flags(FILTER_BASE, 32'h0, "filter parity flag cleared");

    // ring state with bad parity
    $display("errors: ring parity");
    id = env.id_for_queue(4);
    reg_write(QUEUE_BASE + 16'd4 * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h11);
    env.board.rings.parity_bad[4] = 1'b1;
    send_one(env.packet_with_id(0, 7'h57, 32'd1, 3, id));
    expect_flags(INJECTOR_BASE, 32'h1, "injector ring parity flag");
    expect_irq(8'h86, 8'hFF, "lanes 1, 2 and the injector");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(8'h86, 8'h00, "interrupts masked");
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    ring_setup(4, env.board.rings.base[4], 1024);
    send_one(env.packet_with_id(0, 7'h57, 32'd2, 3, id));

    // a bad ring parity on every queue, then each ring set up again
    $display("errors: ring parity on every queue");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_write(QUEUE_BASE + 16'(q) * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h11);
      env.board.rings.parity_bad[q] = 1'b1;
    end
    send_one(packet_to_every_queue(1, 7'h58, 32'd1));
    expect_flags(INJECTOR_BASE, 32'h1, "injector ring parity flag, every queue");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ring_setup(q, env.board.rings.base[q], 1024);
    end
    send_one(packet_to_every_queue(1, 7'h58, 32'd2));
    clear_flags();
    expect_irq(8'h00, 8'hFF, "all flags cleared");
    check_counters("errors");
    clear_counters();

    // malformed and truncated packets at line rate, each followed by good ones
    $display("errors: malformed at line rate");
    for (int round = 0; round < 2; round++) begin
      // two unique feeds at a time, the rate that the filter serves
      group_start();
      for (int j = 0; j < 2; j++) begin
        int prefixes[$] = '{0, 1, 9, 65535, 49, 11};
        logic [31:0] sequence_number;
        logic [6:0] session_low;
        int l;
        l = (round == 0) ? 3 * j : 1 + j;
        session_low = 7'h60 + 7'(l);
        sequence_number = 32'd100;
        for (int k = 0; k < prefixes.size() + 2; k++) begin
          void'(env.launch(env.new_packet(l, session_low, sequence_number++, 6), 0));
          a = env.new_packet(l, session_low, sequence_number++, 5, 14);
          if (k < prefixes.size()) begin
            a.messages[(k + l) % 5].set_prefix(prefixes[k]);
          end else if (k == prefixes.size()) begin
            a.messages[4] = env.make_message(env.pick_hit(), 20);
            a.messages[4].set_prefix(48);
          end else begin
            a.truncate_at = 50 + 3 * 14 + 5;
          end
          void'(env.launch(a, 0));
        end
        void'(env.launch(env.new_packet(l, session_low, sequence_number++, 6), 0));
      end
      group_finish();
    end
    check_counters("malformed");

    // run error lines against a full staging buffer and a full ring
    run_error_lines();

    // revokes owed to a ring that its host has stopped reading, at the rated load
    run_stopped_ring();

    // error lines of two lanes owed to one full ring
    run_full_ring_two_lanes();

    // a ring's base, size or control written while an error line waits for it
    run_waiting_ring_write();

    // at most one error line held for each other lane
    round_bound();

    // error lines owed to a full ring at the rated load, and behind a waiting one
    owed_ring_load();
    owed_ring_order();
  endtask

  // -------------------------------------------------------------------------
  // provisional passes on an entry that is not valid

  // message lines of a channel, sequence and lane among the lines taken so far
  function automatic int lines_of(input logic [7:0] channel, input logic [31:0] sequence_number, input int lane);
    int count;
    count = 0;
    foreach (u_sink.received[i]) begin
      logic [511:0] line;
      line = u_sink.received[i].data;
      if (!is_error_line(line) && line[DESC_CHANNEL_LSB +: 8] == channel &&
          line[DESC_SEQUENCE_LSB +: 32] == sequence_number && line[DESC_LANE_LSB +: 2] == 2'(lane)) begin
        count++;
      end
    end
    return count;
  endfunction

  // read a counter apart from the model and compare it with the outcome that the rules give
  task automatic expect_count(input logic [15:0] address, input int expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", what, value, expected));
    end
  endtask

  function automatic logic [15:0] lane_counter_address(input int lane, input int counter);
    return LANE_BASE + 16'(lane) * LANE_STRIDE + 16'(UNIT_COUNTER0) + 16'(4 * counter);
  endfunction

  function automatic logic [15:0] arbiter_counter_address(input int counter);
    return ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * counter);
  endfunction

  // Lane 1 sends s with 80 messages and s + 1 right behind it. Lane 0 has lost both and sends
  // s + 2, whose header reaches the arbiter while s is open. s + 1 has no other copy, so it must
  // pass as a fill, and after every commit each of the three sequences without a line must be
  // missing in the window with the gap flag set.
  task automatic provisional_case(input logic [6:0] session_low, input logic [31:0] first_sequence, input int offset,
                                  input bit write_zero);
    logic [7:0] channel;
    logic [63:0] word;
    logic [31:0] expected;
    int counts[3];
    int sizes[3];
    int lanes[3];
    string what;
    string seen;
    channel = env.channel_of(0, session_low);
    what = $sformatf("provisional start, s = %0d, rx0 %0d cycles behind", first_sequence, offset);
    sizes = '{80, 2, 1};
    lanes = '{1, 1, 0};
    if (write_zero) begin
      channel_write(channel, 64'h0);
      what = {what, ", entry written as 0"};
    end
    clear_counters();

    group_start();
    void'(env.launch(env.new_packet(1, session_low, first_sequence, sizes[0]), 0));
    void'(env.launch(env.new_packet(1, session_low, first_sequence + 32'd1, sizes[1]), 0));
    void'(env.launch(env.new_packet(0, session_low, first_sequence + 32'd2, sizes[2]), offset));
    settle();
    foreach (counts[k]) begin
      counts[k] = lines_of(channel, first_sequence + 32'(k), lanes[k]);
    end
    group_finish();
    read_entry(channel, word);

    // every sequence either reaches the rings whole or stays marked missing
    expected = first_sequence + 32'd3;
    seen = "";
    foreach (counts[k]) begin
      logic [31:0] sequence_number;
      logic [31:0] bit_index;
      bit marked;
      sequence_number = first_sequence + 32'(k);
      bit_index = word[31:0] - 32'd1 - sequence_number;
      marked = word[ENTRY_VALID_BIT] && word[ENTRY_GAP_BIT] && bit_index < 32'd24 &&
               word[ENTRY_WINDOW_LSB + int'(bit_index[4:0])];
      seen = {seen, $sformatf(", s + %0d %0d of %0d lines", k, counts[k], sizes[k])};
      if (counts[k] == 0) begin
        seen = {seen, marked ? " (marked missing)" : " (lost without a mark)"};
      end
      if (counts[k] != 0 && counts[k] != sizes[k]) begin
        fail($sformatf("%s: sequence s + %0d has %0d of its %0d lines", what, k, counts[k], sizes[k]));
      end
      if (counts[k] == 0 && !marked) begin
        fail($sformatf("%s: sequence s + %0d has no line and is not marked, entry %h (expected %0d, window %h, gap %0d)",
                       what, k, word, word[31:0], word[ENTRY_WINDOW_LSB +: 24], word[ENTRY_GAP_BIT]));
      end
    end
    $display("provisional_start: %s%s; entry expected %0d, window %h, gap %0d, valid %0d", what, seen, word[31:0],
             word[ENTRY_WINDOW_LSB +: 24], word[ENTRY_GAP_BIT], word[ENTRY_VALID_BIT]);
    if (!word[ENTRY_VALID_BIT] || word[31:0] != expected) begin
      fail($sformatf("%s: entry %h, expected a valid entry expecting %0d", what, word, expected));
    end
    if (counts[1] != sizes[1]) begin
      fail($sformatf("%s: s + 1 has no other copy and did not pass", what));
    end

    // counters of three passes, s + 1 among them as a fill
    expect_count(arbiter_counter_address(ARBITER_PASSED), 3, {what, ": arbiter passed"});
    expect_count(arbiter_counter_address(ARBITER_FILLS), 1, {what, ": arbiter fills"});
    expect_count(arbiter_counter_address(ARBITER_DUPLICATES), 0, {what, ": arbiter duplicates"});
    expect_count(arbiter_counter_address(ARBITER_SHADOWED), 0, {what, ": arbiter shadowed"});
    expect_count(arbiter_counter_address(ARBITER_LATE), 0, {what, ": arbiter late"});
    expect_count(lane_counter_address(1, LANE_PASSED), 2, {what, ": lane 1 passed"});
    expect_count(lane_counter_address(1, LANE_DROPPED), 0, {what, ": lane 1 arbiter drops"});
    expect_count(lane_counter_address(0, LANE_PASSED), 1, {what, ": lane 0 passed"});
    check_counters(what);
    channel_check(channel, what);
  endtask

  task automatic run_provisional_start();
    int offsets[5] = '{20, 25, 30, 35, 39};
    reset_all();
    configure_block(1024, 32);
    foreach (offsets[k]) begin
      provisional_case(7'h20 + 7'(k), env.rng.next32(), offsets[k], 1'b0);
    end

    // sequence wrap between s and s + 1, and an entry written as 0
    provisional_case(7'h28, 32'hFFFF_FFFF, 28, 1'b0);
    provisional_case(7'h29, 32'hFFFF_FFFE, 22, 1'b0);
    provisional_case(7'h2A, env.rng.next32(), 33, 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // error lines and the host's discard rules

  // Apply the discard rules of the interface to the lines that reached the rings: in each ring,
  // drop every line with the error bit, and at an error line also the earlier lines of that ring
  // with its lane, channel and sequence. The host must then hold each message of the packet
  // exactly once, and no line of the failed copy. Only as many messages as the other copy lost
  // to a full ring may be missing.
  task automatic host_keeps(input stash_record_t lines[$], input logic [7:0] channel, input logic [31:0] sequence_number,
                            input int failed_lane, input int messages, input int ring_losses, input string what);
    logic [511:0] kept[NUM_QUEUES][$];
    int copies[];
    int failed_kept;
    int error_lines;
    int once;
    int twice;
    int missing;
    string twice_list;
    copies = new[messages];
    failed_kept = 0;
    error_lines = 0;
    foreach (lines[o]) begin
      logic [511:0] line;
      int queue;
      line = lines[o].data;
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      if (queue >= NUM_QUEUES) begin
        continue;
      end
      if (is_error_line(line)) begin
        logic [511:0] left[$];
        if (line[DESC_CHANNEL_LSB +: 8] == channel && line[DESC_SEQUENCE_LSB +: 32] == sequence_number) begin
          error_lines++;
        end
        for (int i = 0; i < kept[queue].size(); i++) begin
          logic [511:0] earlier;
          earlier = kept[queue][i];
          if (earlier[DESC_LANE_LSB +: 2] != line[DESC_LANE_LSB +: 2] ||
              earlier[DESC_CHANNEL_LSB +: 8] != line[DESC_CHANNEL_LSB +: 8] ||
              earlier[DESC_SEQUENCE_LSB +: 32] != line[DESC_SEQUENCE_LSB +: 32]) begin
            left.push_back(earlier);
          end
        end
        kept[queue] = left;
      end else if (!line[DESC_ERROR_BIT]) begin
        kept[queue].push_back(line);
      end
    end

    // count what is kept of the packet
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int i = 0; i < kept[q].size(); i++) begin
        logic [511:0] line;
        int index;
        line = kept[q][i];
        index = int'(line[DESC_INDEX_LSB +: 8]);
        if (line[DESC_CHANNEL_LSB +: 8] != channel || line[DESC_SEQUENCE_LSB +: 32] != sequence_number) begin
          continue;
        end
        if (int'(line[DESC_LANE_LSB +: 2]) == failed_lane) begin
          failed_kept++;
        end
        if (index < messages) begin
          copies[index]++;
        end
      end
    end
    once = 0;
    twice = 0;
    missing = 0;
    twice_list = "";
    foreach (copies[m]) begin
      if (copies[m] == 1) begin
        once++;
      end else if (copies[m] == 0) begin
        missing++;
      end else begin
        twice++;
        twice_list = {twice_list, $sformatf(" %0d", m)};
      end
    end
    $display("error_lines: %s: the host keeps %0d of %0d messages once, %0d more than once, %0d not at all, %0d lines of the failed copy on lane %0d; %0d error lines reached the rings",
             what, once, messages, twice, missing, failed_kept, failed_lane, error_lines);
    if (twice > 0) begin
      fail($sformatf("%s: the host keeps messages%s more than once", what, twice_list));
    end
    if (missing > ring_losses) begin
      fail($sformatf("%s: the host keeps %0d messages of the packet not at all, and the other copy lost %0d lines to a full ring",
                     what, missing, ring_losses));
    end
    if (failed_kept > 0) begin
      fail($sformatf("%s: the host keeps %0d lines of the copy with the frame error", what, failed_kept));
    end
  endtask

  // counters of a revoked copy and a clean copy that fills
  task automatic expect_revoke_and_fill(input int failed_lane, input int other_lane, input string what);
    expect_count(arbiter_counter_address(ARBITER_REVOKES), 1, {what, ": arbiter revokes"});
    expect_count(arbiter_counter_address(ARBITER_FILLS), 1, {what, ": arbiter fills"});
    expect_count(arbiter_counter_address(ARBITER_DUPLICATES), 0, {what, ": arbiter duplicates"});
    expect_count(lane_counter_address(failed_lane, LANE_FRAME_ERRORS), 1,
                 $sformatf("%s: lane %0d frame errors", what, failed_lane));
    expect_count(lane_counter_address(other_lane, LANE_PASSED), 1, $sformatf("%s: lane %0d passed", what, other_lane));
  endtask

  // a packet of 30 messages of 24 bytes for the queues in turn
  function automatic mdi_frame long_packet(input int lane, input logic [6:0] session_low,
                                           input logic [31:0] sequence_number);
    mdi_frame frame;
    frame = env.new_packet(lane, session_low, sequence_number, 0);
    for (int m = 0; m < 30; m++) begin
      logic [31:0] id;
      void'(id_reaching(m % NUM_QUEUES, id));
      frame.messages.push_back(env.make_message(id, 24));
    end
    return frame;
  endfunction

  // The same fault with room in the staging buffer and the rings, so that every error line
  // arrives, among the lines of pair 1, and the host checker must accept the outcome.
  task automatic error_with_room();
    mdi_frame a;
    logic [6:0] session_low;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    stash_record_t lines[$];
    string what;
    what = "room everywhere";
    $display("error_lines: %s", what);
    session_low = 7'h23;
    channel = env.channel_of(0, session_low);
    sequence_number = env.rng.next32();
    send_one(env.new_packet(0, session_low, sequence_number - 32'd1, 1));
    clear_counters();
    a = long_packet(0, session_low, sequence_number);
    a.user_error = 1'b1;

    group_start();
    void'(env.launch(a, 0));
    void'(env.launch(env.copy_packet(a, 1), 120));
    for (int k = 0; k < 3; k++) begin
      void'(env.launch(env.new_packet(2, 7'h2B, 32'(1 + k), 8), 60));
      void'(env.launch(env.new_packet(3, 7'h2C, 32'(1 + k), 8), 60));
    end
    settle();
    lines = u_sink.received;
    group_finish();

    host_keeps(lines, channel, sequence_number, 0, 30, 0, what);
    expect_revoke_and_fill(0, 1, what);
    check_counters(what);
    channel_check(channel, what);
  endtask

  // Copy A has a frame error and meets a full staging buffer: stash_ready falls 10 core cycles
  // after A's first line is taken, and pair 1 fills every slot before A's last beat. Copy B is
  // queued with the group at a fixed offset, because the model orders the frames of a channel
  // by their offsets.
  localparam int COPY_B_OFFSET = 400;

  task automatic error_full_staging();
    mdi_frame a;
    logic [6:0] session_low;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    logic [31:0] value;
    longint handshakes;
    longint start_edge;
    stash_record_t lines[$];
    string what;
    what = "full staging buffer";
    $display("error_lines: %s", what);
    session_low = 7'h24;
    channel = env.channel_of(0, session_low);
    sequence_number = env.rng.next32();
    send_one(env.new_packet(0, session_low, sequence_number - 32'd1, 1));
    clear_counters();
    a = long_packet(0, session_low, sequence_number);
    a.user_error = 1'b1;

    env.board.allow_stage_drops = 1'b1;
    group_start();
    handshakes = u_sink.handshakes;
    void'(env.launch(a, 0));
    void'(env.launch(env.copy_packet(a, 1), COPY_B_OFFSET));
    start_edge = mac_edges;
    while (u_sink.handshakes == handshakes) begin
      wait_core(1);
    end
    wait_core(10);
    u_sink.ready_mode = 2;
    for (int k = 0; k < 3; k++) begin
      void'(env.launch(env.new_packet(2, 7'h25, 32'(10 + k), 16), 0));
      void'(env.launch(env.new_packet(3, 7'h26, 32'(20 + k), 16), 0));
    end
    while (!u_port0.idle()) begin
      wait_core(1);
    end
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, value);
    $display("error_lines: %s: %0d of %0d staging slots in use as A's last beat arrives", what, value, STAGE_SLOTS);
    while (!u_port2.idle() || !u_port3.idle()) begin
      wait_core(4);
    end
    wait_core(80);
    u_sink.ready_mode = 0;
    $display("error_lines: %s: stash_ready high again %0d mac_clk cycles after the start, copy B starts at %0d", what,
             mac_edges - start_edge, COPY_B_OFFSET);
    if (mac_edges - start_edge > COPY_B_OFFSET - 40) begin
      fail($sformatf("%s: stash_ready rose %0d mac_clk cycles after the start, too late for copy B at %0d", what,
                     mac_edges - start_edge, COPY_B_OFFSET));
    end
    settle();
    lines = u_sink.received;
    group_finish();
    env.board.allow_stage_drops = 1'b0;

    host_keeps(lines, channel, sequence_number, 0, 30, 0, what);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4, value);
    $display("error_lines: %s: %0d lines dropped while full", what, value);
    expect_revoke_and_fill(0, 1, what);
    check_counters(what);
    channel_check(channel, what);
    clear_counters();
  endtask

  // Copy A has a frame error and fills a ring of 10 lines, which drops its last two lines. Its
  // error line waits in the free entry at the tail, the host's head write places it, and copy
  // B fills.
  task automatic error_full_ring();
    mdi_frame a;
    logic [6:0] session_low;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] value;
    logic [15:0] at;
    longint start_edge;
    stash_record_t lines[$];
    int queue;
    string what;
    what = "full ring";
    $display("error_lines: %s", what);
    queue = 2;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    session_low = 7'h27;
    channel = env.channel_of(0, session_low);
    sequence_number = env.rng.next32();
    ring_setup(queue, 34'h2_0000_3000, 11);
    send_one(env.packet_with_id(0, session_low, sequence_number - 32'd1, 1, env.id_for_queue(queue + 1)));
    clear_counters();
    a = env.packet_with_id(0, session_low, sequence_number, 12, env.id_for_queue(queue), 24);
    a.user_error = 1'b1;

    // Keep both copies and the head write in one group, because the error line that waits
    // in the free entry is placed only by the head write.
    group_start();
    start_edge = mac_edges;
    void'(env.launch(a, 0));
    settle();
    reg_read(at + 16'(RING_TAIL), tail);
    reg_read(at + 16'(RING_DROPS), drops);
    $display("error_lines: %s: tail %0d after copy A, RING_DROPS %0d", what, tail, drops);
    ring_head(queue, int'(tail[15:0]));

    // Copy B finds room for 9 of its 12 lines. Its offset is the time since the group started,
    // because the model orders the frames of a channel by their offsets.
    void'(env.launch(env.copy_packet(a, 1), int'(mac_edges - start_edge)));
    settle();
    lines = u_sink.received;
    group_finish();
    reg_read(at + 16'(RING_DROPS), value);
    $display("error_lines: %s: copy B lost %0d lines to the full ring", what, value - drops);

    host_keeps(lines, channel, sequence_number, 0, 12, int'(value - drops), what);
    expect_revoke_and_fill(0, 1, what);
    check_counters(what);
    channel_check(channel, what);
    ring_setup(queue, 34'h0_4000_0000 + 34'(queue) * 34'h10_0000 + 34'(queue * 3), 1024);
    clear_counters();
  endtask

  task automatic run_error_lines();
    reset_all();
    configure_block(1024, 32);
    error_with_room();
    error_full_staging();
    error_full_ring();
  endtask

  // -------------------------------------------------------------------------
  // a ring that its host has stopped reading

  // lines of one packet of the feeds, each copy's in message order
  class feed_packet;
    expected_line lines[NUM_LANES][$];
    int lead;
    int lane;
    int next;
    int taken;

    function new(input int lead_lane);
      lead = lead_lane;
      lane = -1;
      next = 0;
      taken = 0;
    endfunction
  endclass

  feed_packet feed_packets[logic [39:0]];

  // A line of the feeds must be the next line of its copy with its index, which wraps at 256,
  // so that lost lines are skipped. Only one copy of a packet may deliver lines.
  task automatic feed_take(input stash_record_t record);
    logic [511:0] line;
    logic [39:0] key;
    feed_packet packet;
    int lane;
    int index;
    line = record.data;
    key = {line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32]};
    lane = int'(line[DESC_LANE_LSB +: 2]);
    index = int'(line[DESC_INDEX_LSB +: 8]);
    env.board.check_ring(record);
    if (!feed_packets.exists(key)) begin
      fail($sformatf("stopped ring: line of no packet of the feeds: %s", describe(line)));
      return;
    end
    packet = feed_packets[key];
    if (packet.lines[lane].size() == 0 || (packet.lane >= 0 && packet.lane != lane)) begin
      fail($sformatf("stopped ring: line of a second copy or of a lane without the packet: %s", describe(line)));
      return;
    end
    packet.lane = lane;
    while (packet.next < packet.lines[lane].size() && packet.lines[lane][packet.next].index % 256 != index) begin
      packet.next++;
    end
    if (packet.next == packet.lines[lane].size()) begin
      fail($sformatf("stopped ring: line twice or out of order: %s", describe(line)));
      return;
    end
    if (line != packet.lines[lane][packet.next].line) begin
      fail($sformatf("stopped ring: line differs\n   seen     %s\n   expected %s", describe(line),
                     describe(packet.lines[lane][packet.next].line)));
    end
    packet.next++;
    packet.taken++;
  endtask

  // Each pair carries one feed on a channel of its own, in back-to-back frames of 12-byte
  // messages whose IDs all go to queues other than the stopped one. Copy B follows copy A by 0
  // to 3 mac_clk cycles, drawn for each packet, so when the lag falls the lane ahead waits for
  // the difference.
  task automatic stopped_ring_feeds(input int stopped, input int count, input int fewest, input int most,
                                    ref longint frames_sent[NUM_LANES], ref longint packets, ref longint messages,
                                    input logic [6:0] session_low = 7'h68);
    logic [31:0] ids[$];
    foreach (env.hit_ids[i]) begin
      if (env.id_queue[env.hit_ids[i]] != stopped) begin
        ids.push_back(env.hit_ids[i]);
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      logic [31:0] sequence_number;
      logic [7:0] channel;
      int lag;
      sequence_number = env.rng.next32();
      channel = env.channel_of(2 * pair, session_low);
      lag = 0;
      for (int p = 0; p < count; p++) begin
        mdi_frame copies[2];
        feed_packet packet;
        int next_lag;
        int size;
        next_lag = env.rng.range(0, 3);
        if (next_lag > lag) begin
          lane_feed::push_idle(2 * pair + 1, next_lag - lag);
        end else if (next_lag < lag) begin
          lane_feed::push_idle(2 * pair, lag - next_lag);
        end
        lag = next_lag;
        size = env.rng.range(fewest, most);
        copies[0] = env.new_packet(2 * pair, session_low, sequence_number, 0);
        for (int m = 0; m < size; m++) begin
          copies[0].messages.push_back(env.make_message(ids[env.rng.range(0, ids.size() - 1)], 12));
        end
        copies[1] = env.copy_packet(copies[0], 2 * pair + 1);
        packet = new(2 * pair);
        foreach (copies[c]) begin
          frame_plan plan;
          plan = env.launch(copies[c], 0, 1'b0);
          line_predictor::frame_lines(copies[c], plan.parse, env.board.filter, 1'b0, 1'b0,
                                      packet.lines[copies[c].lane]);
          frames_sent[copies[c].lane]++;
        end
        feed_packets[{channel, sequence_number}] = packet;
        sequence_number++;
        packets++;
        messages += size;
      end
    end
  endtask

  // Ring q holds one line, which fills it, and its host reads no more. Revokes on channels of
  // their own then owe it error lines while both pairs carry a feed at the rated load for the
  // other queues. Neither may cost the other queues anything: no line of theirs is lost, and no
  // staging slot stays in use at idle.
  task automatic stopped_ring_case(input int revokes, input int count, input int fewest, input int most,
                                   input string what);
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint messages;
    logic [33:0] base;
    logic [15:0] at;
    logic [31:0] drops_before;
    logic [31:0] drops;
    logic [31:0] dropped;
    logic [31:0] flags;
    logic [31:0] in_use;
    logic [31:0] duplicates;
    logic [31:0] shadowed;
    logic [31:0] revoked[$];
    bit returned[];
    stash_record_t lines[$];
    int winners [NUM_LANES];
    int queue;
    int size;
    int lost;
    int error_lines;
    string held;
    bit holding;
    packets = 0;
    messages = 0;
    queue = 5;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    $display("stopped_ring: %s", what);
    reset_all();
    configure_block(4096, 48);
    base = env.board.rings.base[queue];
    size = env.board.rings.size[queue];
    held = "";
    holding = 1'b0;

    // fill ring q with one line and stop reading it
    ring_setup(queue, base, 2);
    send_one(env.packet_with_id(0, 7'h6F, env.rng.next32(), 1, env.id_for_queue(queue), 24));
    reg_expect(at + 16'(RING_TAIL), 32'd1, 32'hFFFF, "stopped ring: tail of the full ring");

    // Revoke packets of two lines for ring q, each on a channel of its own. Each packet's
    // error line for the full ring may be counted in RING_DROPS with its two lines.
    for (int k = 0; k < revokes; k++) begin
      mdi_frame a;
      a = env.packet_with_id(0, 7'h70 + 7'(k), env.rng.next32(), 2, env.id_for_queue(queue), 24);
      a.user_error = 1'b1;
      revoked.push_back(a.sequence_number);
      reg_read(at + 16'(RING_DROPS), drops_before);
      send_one(a);
      reg_read(at + 16'(RING_DROPS), drops);
      reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
      $display("stopped_ring: %s: revoke %0d, RING_DROPS of queue %0d up by %0d, %0d staging slots in use at idle",
               what, k + 1, queue, drops - drops_before, in_use);
      if (drops - drops_before < 32'd2 || drops - drops_before > 32'd3) begin
        fail($sformatf("stopped ring: %s: RING_DROPS of queue %0d up by %0d after revoke %0d, expected its two lines",
                       what, queue, drops - drops_before, k + 1));
      end
      held = {held, $sformatf(" %0d", in_use)};
      if (in_use != 0) begin
        holding = 1'b1;
      end
    end
    if (holding) begin
      fail($sformatf("stopped ring: %s: staging slots in use at idle after each revoke:%s, expected 0", what, held));
    end
    expect_count(arbiter_counter_address(ARBITER_REVOKES), revokes, $sformatf("stopped ring: %s: arbiter revokes", what));
    check_counters($sformatf("stopped ring: %s: revokes", what));
    clear_counters();

    // both feeds, then every line for the other queues
    feed_packets.delete();
    group_start();
    stopped_ring_feeds(queue, count, fewest, most, frames_sent, packets, messages);
    settle(80);
    lines = u_sink.received;
    u_sink.received.delete();
    foreach (lines[o]) begin
      feed_take(lines[o]);
    end

    // lines lost, and the copies that won
    lost = 0;
    foreach (winners[l]) begin
      winners[l] = 0;
    end
    foreach (feed_packets[key]) begin
      feed_packet packet;
      packet = feed_packets[key];
      if (packet.lane >= 0) begin
        winners[packet.lane]++;
        lost += packet.lines[packet.lane].size() - packet.taken;
      end else begin
        lost += packet.lines[packet.lead].size();
      end
    end
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4, dropped);
    reg_read(STAGE_BASE + 16'(UNIT_ERROR), flags);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("stopped_ring: %s: %0d packets, %0d message lines sent, %0d stashed, %0d lost", what, packets, messages,
             lines.size(), lost);
    $display("stopped_ring: %s: %0d lines dropped while full, line_dropped %0d, %0d staging slots in use at idle", what,
             dropped, flags[0], in_use);
    if (lost != 0) begin
      fail($sformatf("stopped ring: %s: %0d of %0d lines of the other queues lost", what, lost, messages));
    end
    if (dropped != 0 || flags[0]) begin
      fail($sformatf("stopped ring: %s: %0d lines dropped while full, line_dropped %0d", what, dropped, flags[0]));
    end
    if (in_use != 0) begin
      fail($sformatf("stopped ring: %s: %0d staging slots in use at idle after the feeds", what, in_use));
    end

    // counters of the feeds
    for (int l = 0; l < NUM_LANES; l++) begin
      env.board.counters.lanes[l][LANE_FRAMES].value = int'(frames_sent[l]);
      env.board.counters.lanes[l][LANE_PASSED].value = winners[l];
      env.board.counters.lanes[l][LANE_DROPPED].value = int'(frames_sent[l]) - winners[l];
    end
    env.board.loose_arbiter = 1'b1;
    env.board.counters.arbiter[ARBITER_PASSED].value = int'(packets);
    env.board.counters.arbiter[ARBITER_DUPLICATES].slack = int'(packets);
    env.board.counters.arbiter[ARBITER_SHADOWED].slack = int'(packets);
    env.board.counters.filter[FILTER_LOOKUPS].value = int'(messages);
    env.board.counters.filter[FILTER_HITS].value = int'(messages);
    env.board.counters.stage[STAGE_STAGED].value = int'(messages);
    check_counters($sformatf("stopped ring: %s", what));
    reg_read(arbiter_counter_address(ARBITER_DUPLICATES), duplicates);
    reg_read(arbiter_counter_address(ARBITER_SHADOWED), shadowed);
    if (duplicates + shadowed != 32'(packets)) begin
      fail($sformatf("stopped ring: %s: duplicates %0d and shadowed %0d, expected %0d together", what, duplicates,
                     shadowed, packets));
    end
    env.board.loose_arbiter = 1'b0;

    // Make room in ring q until no error line waits for it. An error line that arrives must be
    // one of the revoked packets' lines for ring q, once.
    group_start();
    returned = new[revokes];
    error_lines = 0;
    for (int round = 0; round <= revokes; round++) begin
      stash_record_t arrived[$];
      ring_head(queue, env.board.rings.tail[queue]);
      settle();
      arrived = u_sink.received;
      u_sink.received.delete();
      foreach (arrived[o]) begin
        logic [511:0] line;
        int k;
        line = arrived[o].data;
        env.board.check_ring(arrived[o]);
        k = int'(line[DESC_CHANNEL_LSB +: 7]) - 'h70;
        if (k < 0 || k >= revokes || returned[k] ||
            !error_line_fits(line, env.channel_of(0, 7'h70 + 7'(k)), revoked[k], 0, queue)) begin
          fail($sformatf("stopped ring: %s: line after the host made room: %s", what, describe(line)));
        end else begin
          returned[k] = 1'b1;
          error_lines++;
        end
      end
      reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
      if (arrived.size() == 0 && in_use == 0) begin
        break;
      end
    end
    $display("stopped_ring: %s: %0d error lines reached ring %0d once the host made room, %0d staging slots in use",
             what, error_lines, queue, in_use);
    if (in_use != 0) begin
      fail($sformatf("stopped ring: %s: %0d staging slots in use after the host made room", what, in_use));
    end

    // ring q as configured, and every flag and counter clear
    ring_setup(queue, base, size);
    consume_rings();
    reg_write(STAGE_BASE + 16'(UNIT_ERROR), 32'h1);
    clear_flags();
    clear_counters();
  endtask

  // revokes owed to a stopped ring, with long frames and then with frames of at most 1,500 bytes
  task automatic run_stopped_ring();
    stopped_ring_case(2, 3, 500, 1000, "two revokes, frames of 500 to 1,000 messages");
    stopped_ring_case(16, 20, 100, 120, "sixteen revokes, frames of 100 to 120 messages");
  endtask

  // -------------------------------------------------------------------------
  // error lines of two lanes owed to one full ring

  // error lines for a queue of one copy, among lines from index first on
  function automatic int error_lines_from(stash_record_t records[$], input int first, input int queue, input int lane,
                                          input logic [7:0] channel, input logic [31:0] sequence_number);
    int count;
    count = 0;
    for (int i = first; i < records.size(); i++) begin
      if (is_error_line(records[i].data) && error_line_fits(records[i].data, channel, sequence_number, lane, queue)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A copy with count messages of 24 bytes for a queue, then misses of 12 bytes that keep the
  // frame open while its lines reach the ring, and tuser on its last beat.
  function automatic mdi_frame failing_copy(input int lane, input logic [6:0] session_low,
                                            input logic [31:0] sequence_number, input int count, input int queue,
                                            input int misses);
    mdi_frame frame;
    frame = env.packet_with_id(lane, session_low, sequence_number, count, env.id_for_queue(queue), 24);
    for (int m = 0; m < misses; m++) begin
      frame.messages.push_back(env.make_message(env.pick_miss(), 12));
    end
    frame.user_error = 1'b1;
    return frame;
  endfunction

  // Copy A of packet X on rx0 and copy A of packet Y on rx2 fail while ring q, which has room
  // for 3 lines, is full. With both_placed, X has two lines for q and Y one, both frames start
  // together, and the ring fills with lines of both copies before either is revoked. The
  // misses after Y's line set which frame ends first, and so whose error line finds the ring
  // full first (first_lane). Otherwise X has three lines and is revoked alone, and Y starts
  // after it, so its line finds the ring full. The host then makes room, and the copies B on
  // rx1 and rx3 fill. The model judges a ring drop by the ring as the group ends, so Y's
  // dropped line needs a group of its own that ends with the ring full, and an error line that
  // was held needs the group of its copy.
  task automatic full_ring_two_lanes(input bit both_placed, input int y_misses, input int first_lane,
                                     input string what);
    mdi_frame x;
    mdi_frame y;
    logic [7:0] x_channel;
    logic [7:0] y_channel;
    logic [33:0] base;
    logic [15:0] at;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] drops_after;
    logic [31:0] in_use;
    longint start_edge;
    stash_record_t lines[$];
    stash_record_t taken[$];
    int placed[NUM_LANES];
    int queue;
    int x_count;
    int error_count;
    int waited_lane;
    int other_lane;
    int expected_in_use;
    int expected_drops;
    int seen;
    int late_x;
    int late_y;
    $display("full_ring_two_lanes: %s", what);
    reset_all();
    configure_block(1024, 32);
    if (env.miss_ids.size() == 0) begin
      fail($sformatf("full ring, two lanes: %s: no instrument ID misses the filter", what));
      return;
    end
    queue = 6;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    base = env.board.rings.base[queue];
    ring_setup(queue, base, 4);
    x_count = both_placed ? 2 : 3;
    x_channel = env.channel_of(0, 7'h7A);
    y_channel = env.channel_of(2, 7'h7B);
    x = failing_copy(0, 7'h7A, env.rng.next32(), x_count, queue, 16);
    y = failing_copy(2, 7'h7B, env.rng.next32(), 1, queue, y_misses);

    // open both channels, so that the copies B pass as fills
    send_one(env.packet_with_id(0, 7'h7A, x.sequence_number - 32'd1, 1, env.id_for_queue(queue + 1)));
    send_one(env.packet_with_id(2, 7'h7B, y.sequence_number - 32'd1, 1, env.id_for_queue(queue + 1)));
    clear_counters();

    // copies A, in one group with the head writes and the copies B
    group_start();
    start_edge = mac_edges;
    void'(env.launch(x, 0));
    if (both_placed) begin
      void'(env.launch(y, 0));
      settle();
    end else begin
      settle();
      void'(env.launch(y, int'(mac_edges - start_edge)));
      settle();
    end

    // lines for q of each lane ahead of the first error line for q, which must be X's or Y's
    lines = u_sink.received;
    placed = '{0, 0, 0, 0};
    error_count = 0;
    waited_lane = -1;
    foreach (lines[o]) begin
      logic [511:0] line;
      int lane;
      line = lines[o].data;
      lane = int'(line[DESC_LANE_LSB +: 2]);
      if (int'(line[DESC_QUEUE_LSB +: 5]) != queue) begin
        continue;
      end
      if (is_error_line(line)) begin
        error_count++;
        if (error_count == 1) begin
          waited_lane = lane;
        end
      end else if (error_count == 0 && !line[DESC_ERROR_BIT]) begin
        placed[lane]++;
      end
    end
    if ((waited_lane == 0 && error_lines_from(lines, 0, queue, 0, x_channel, x.sequence_number) != 1) ||
        (waited_lane == 2 && error_lines_from(lines, 0, queue, 2, y_channel, y.sequence_number) != 1)) begin
      fail($sformatf("full ring, two lanes: %s: the error line for ring %0d is of no failed copy", what, queue));
    end
    $display("full_ring_two_lanes: %s: lines of lanes 0 and 2 in ring %0d before an error line: %0d and %0d, then %0d error lines, the first of lane %0d",
             what, queue, placed[0], placed[2], error_count, waited_lane);
    if (placed[0] != x_count || placed[2] != (both_placed ? 1 : 0) || placed[1] != 0 || placed[3] != 0) begin
      fail($sformatf("full ring, two lanes: %s: lanes 0 to 3 placed %0d, %0d, %0d and %0d lines in ring %0d before an error line, expected %0d, 0, %0d and 0",
                     what, placed[0], placed[1], placed[2], placed[3], queue, x_count, both_placed ? 1 : 0));
    end
    if (error_count != 1 || waited_lane != first_lane) begin
      fail($sformatf("full ring, two lanes: %s: %0d error lines reached ring %0d before the head write, the first of lane %0d, expected one, of lane %0d",
                     what, error_count, queue, waited_lane, first_lane));
    end
    other_lane = (waited_lane == 0) ? 2 : 0;

    // The first error line finds ring q full and waits in its free entry. With both_placed the
    // other lane has placed a message line in q and has sent no error line for q before, so its
    // error line keeps its slot and is held: one slot in use, and no drop. Otherwise lane 2
    // has placed no line in q, so its error line is dropped and counted with its message line:
    // no slot in use, and RING_DROPS up by 2.
    expected_in_use = both_placed ? 1 : 0;
    expected_drops = both_placed ? 0 : 2;
    reg_read(at + 16'(RING_DROPS), drops);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    reg_read(at + 16'(RING_TAIL), tail);
    $display("full_ring_two_lanes: %s: at idle %0d staging slots in use, RING_DROPS %0d, tail %0d", what, in_use, drops,
             tail);
    if (in_use != 32'(expected_in_use)) begin
      fail($sformatf("full ring, two lanes: %s: %0d staging slots in use at idle, expected %0d", what, in_use,
                     expected_in_use));
    end
    if (drops != 32'(expected_drops)) begin
      fail($sformatf("full ring, two lanes: %s: RING_DROPS of queue %0d reads %0d at idle, expected %0d", what, queue,
                     drops, expected_drops));
    end

    // the host makes room, and the error line that was held must follow
    if (!both_placed) begin
      group_finish();
      taken = lines;
      group_start();
      start_edge = mac_edges;
    end
    seen = u_sink.received.size();
    ring_head(queue, int'(tail[15:0]));
    settle();
    late_x = error_lines_from(u_sink.received, seen, queue, 0, x_channel, x.sequence_number);
    late_y = error_lines_from(u_sink.received, seen, queue, 2, y_channel, y.sequence_number);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("full_ring_two_lanes: %s: after the head write %0d error lines of X and %0d of Y reached ring %0d, %0d staging slots in use",
             what, late_x, late_y, queue, in_use);
    if (both_placed && (late_x != (other_lane == 0 ? 1 : 0) || late_y != (other_lane == 2 ? 1 : 0))) begin
      fail($sformatf("full ring, two lanes: %s: after the head write %0d error lines of X and %0d of Y, expected the one of lane %0d",
                     what, late_x, late_y, other_lane));
    end
    if (!both_placed && (late_x != 0 || late_y != 0)) begin
      fail($sformatf("full ring, two lanes: %s: %0d error lines of X and %0d of Y after the head write, expected none",
                     what, late_x, late_y));
    end
    if (in_use != 0) begin
      fail($sformatf("full ring, two lanes: %s: %0d staging slots in use after the head write", what, in_use));
    end

    // copies B fill, each with room for its lines
    reg_read(at + 16'(RING_TAIL), tail);
    ring_head(queue, int'(tail[15:0]));
    void'(env.launch(env.copy_packet(x, 1), int'(mac_edges - start_edge)));
    settle();
    reg_read(at + 16'(RING_TAIL), tail);
    ring_head(queue, int'(tail[15:0]));
    void'(env.launch(env.copy_packet(y, 3), int'(mac_edges - start_edge)));
    settle();
    foreach (u_sink.received[o]) begin
      taken.push_back(u_sink.received[o]);
    end
    group_finish();
    reg_read(at + 16'(RING_DROPS), drops_after);
    if (drops_after != drops) begin
      fail($sformatf("full ring, two lanes: %s: copies B lost %0d lines to ring %0d", what, drops_after - drops, queue));
    end

    // Y's error line for q never reaches the ring when its lane placed no line there
    if (!both_placed && error_lines_from(taken, 0, queue, 2, y_channel, y.sequence_number) != 0) begin
      fail($sformatf("full ring, two lanes: %s: Y's error line reached ring %0d, expected it dropped", what, queue));
    end

    // host rules, counters and channels
    host_keeps(taken, x_channel, x.sequence_number, 0, x_count, 0, {what, ", X"});
    host_keeps(taken, y_channel, y.sequence_number, 2, 1, 0, {what, ", Y"});
    expect_count(arbiter_counter_address(ARBITER_REVOKES), 2, {what, ": arbiter revokes"});
    expect_count(arbiter_counter_address(ARBITER_FILLS), 2, {what, ": arbiter fills"});
    expect_count(lane_counter_address(0, LANE_FRAME_ERRORS), 1, {what, ": lane 0 frame errors"});
    expect_count(lane_counter_address(2, LANE_FRAME_ERRORS), 1, {what, ": lane 2 frame errors"});
    expect_count(lane_counter_address(1, LANE_PASSED), 1, {what, ": lane 1 passed"});
    expect_count(lane_counter_address(3, LANE_PASSED), 1, {what, ": lane 3 passed"});
    check_counters(what);
    channel_check(x_channel, {what, ", X"});
    channel_check(y_channel, {what, ", Y"});
    ring_setup(queue, base, 1024);
    clear_counters();
  endtask

  // error lines of two lanes for one full ring, with lines of both copies in it, in either order,
  // and with lines of one
  task automatic run_full_ring_two_lanes();
    full_ring_two_lanes(1'b1, 16, 2, "lines of both failed copies in the full ring, Y ends first");
    full_ring_two_lanes(1'b1, 40, 0, "lines of both failed copies in the full ring, X ends first");
    full_ring_two_lanes(1'b0, 16, 0, "the second copy's line dropped at the full ring");
  endtask

  // -------------------------------------------------------------------------
  // a ring's base, size or control written while an error line waits for it

  // write a ring's base, size or control, and follow the write in the model
  task automatic ring_register_write(input int queue, input logic [4:0] offset, input logic [31:0] value);
    reg_write(QUEUE_BASE + 16'(queue) * QUEUE_STRIDE + 16'(offset), value);
    case (offset)
      RING_BASE_LOW: env.board.rings.base[queue][31:0] = value;
      RING_BASE_HIGH: env.board.rings.base[queue][33:32] = value[1:0];
      RING_SIZE: begin
        env.board.rings.size[queue] = int'(value[15:0]);
        env.board.rings.tail[queue] = 0;
      end
      RING_CONTROL: env.board.rings.enable[queue] = value[0];
      default: fail($sformatf("ring register write at offset %h, which holds no configuration", offset));
    endcase
    env.board.rings.parity_bad[queue] = offset == RING_CONTROL && value[4];
  endtask

  // Copy A of packet X on rx0 fails with 8 lines for ring q of 8 entries, so 7 fill the ring,
  // the last is dropped and X's error line waits in entry 7. The host then writes the ring's
  // base, size or control, and writes its head as after reading one line (to 0 after a size
  // write). A write of the base or size, or one that disables the ring, ends the wait without
  // placing the line, and neither write may move the tail. A control write that keeps the
  // ring enabled leaves the line waiting, and the head write places it. A clean packet for
  // every queue and copy A of packet Z, with two lines for q, then follow on rx2, and each
  // line finds the ring as its head and tail stand: Z's error line waits again where the ring
  // is full once more, and is dropped where it is disabled. The host reads everything, and
  // the copies B on rx1 and rx3 fill into a ring of 1,024 lines. A base write moves the base
  // by value lines.
  task automatic waiting_ring_write(input logic [4:0] offset, input logic [31:0] value, input string what);
    mdi_frame x;
    mdi_frame z;
    logic [7:0] x_channel;
    logic [7:0] z_channel;
    logic [33:0] base;
    logic [15:0] at;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] drops_before;
    logic [31:0] in_use;
    stash_record_t taken[$];
    stash_record_t first[$];
    int queue;
    int count;
    int head;
    int tail_kept;
    int tail_after_traffic;
    int tail_after_read;
    int expected_z;
    int expected_drops;
    logic [31:0] written;
    bit sized;
    bit disabled;
    bit kept;
    $display("waiting_ring_write: %s", what);
    reset_all();
    configure_block(1024, 32);
    if (env.miss_ids.size() == 0) begin
      fail($sformatf("waiting ring write: %s: no instrument ID misses the filter", what));
      return;
    end
    queue = 3;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    base = env.board.rings.base[queue];
    sized = offset == RING_SIZE;
    disabled = offset == RING_CONTROL && !value[0];
    kept = offset == RING_CONTROL && value[0] && !value[4];
    ring_setup(queue, base, 8);
    x_channel = env.channel_of(0, 7'h2D);
    z_channel = env.channel_of(2, 7'h2E);
    x = failing_copy(0, 7'h2D, env.rng.next32(), 8, queue, 16);
    z = failing_copy(2, 7'h2E, env.rng.next32(), 2, queue, 16);

    // open both channels, so that the copies B pass as fills
    send_one(env.packet_with_id(0, 7'h2D, x.sequence_number - 32'd1, 1, env.id_for_queue(queue + 1)));
    send_one(env.packet_with_id(2, 7'h2E, z.sequence_number - 32'd1, 1, env.id_for_queue(queue + 1)));
    clear_counters();

    // copy A of X fills ring q, and its error line goes to the free entry 7
    group_start();
    void'(env.launch(x, 0));
    settle();
    count = 0;
    foreach (u_sink.received[o]) begin
      if (error_line_fits(u_sink.received[o].data, x_channel, x.sequence_number, 0, queue)) begin
        count++;
        if (u_sink.received[o].address != base + 34'd7) begin
          fail($sformatf("waiting ring write: %s: X's error line went to %h, expected entry 7 at %h", what,
                         u_sink.received[o].address, base + 34'd7));
        end
      end
    end
    first = u_sink.received;
    group_finish();
    reg_read(at + 16'(RING_TAIL), tail);
    reg_read(at + 16'(RING_DROPS), drops);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("waiting_ring_write: %s: X's error lines at the full ring %0d, tail %0d, RING_DROPS %0d, %0d staging slots in use",
             what, count, tail, drops, in_use);
    if (count != 1 || tail != 32'd7 || drops != 32'd1 || in_use != 0 || !env.board.rings.waiting[queue]) begin
      fail($sformatf("waiting ring write: %s: %0d error lines of X, tail %0d, RING_DROPS %0d, %0d slots in use, model waiting %0d; expected one line waiting at tail 7, 1 drop and no slot",
                     what, count, tail, drops, in_use, env.board.rings.waiting[queue]));
    end

    // The write ends the wait and leaves the tail, which a size write sets to 0, and the head
    // write that follows then places nothing; or the write keeps the ring enabled, and the head
    // write places the line, which sets the tail to the head before it.
    written = (offset == RING_BASE_LOW) ? base[31:0] + value : value;
    ring_register_write(queue, offset, written);
    tail_kept = sized ? 0 : 7;
    reg_read(at + 16'(RING_TAIL), tail);
    if (tail != 32'(tail_kept)) begin
      fail($sformatf("waiting ring write: %s: RING_TAIL reads %0d after the write, expected %0d", what, tail,
                     tail_kept));
    end
    head = sized ? 0 : 1;
    ring_head(queue, head);
    reg_read(at + 16'(RING_TAIL), tail);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("waiting_ring_write: %s: tail %0d after the head write to %0d, %0d staging slots in use", what, tail, head,
             in_use);
    if (kept && tail != 32'd0) begin
      fail($sformatf("waiting ring write: %s: RING_TAIL reads %0d after the head write to %0d, expected 0, as it places the waiting line",
                     what, tail, head));
    end else if (!kept && tail != 32'(tail_kept)) begin
      fail($sformatf("waiting ring write: %s: RING_TAIL reads %0d after the head write to %0d, expected %0d, as no line waits",
                     what, tail, head, tail_kept));
    end
    if (in_use != 0) begin
      fail($sformatf("waiting ring write: %s: %0d staging slots in use after the write", what, in_use));
    end

    // Later lines on rx2: a clean packet for every queue, then copy A of Z. After a base write
    // the clean line takes entry 7 and fills the ring again, Z's lines are dropped and its
    // error line waits in entry 0. After a control write that kept the ring enabled, X's
    // placed line filled the ring, so the clean line is dropped too. A disabled ring drops all
    // of them. After a size write the ring is empty and takes every line.
    reg_read(at + 16'(RING_DROPS), drops_before);
    group_start();
    void'(env.launch(packet_to_every_queue(2, 7'h2F, env.rng.next32()), 0));
    void'(env.launch(z, 0));
    settle();
    taken = u_sink.received;
    group_finish();
    count = error_lines_from(taken, 0, queue, 2, z_channel, z.sequence_number);
    expected_z = disabled ? 0 : 1;
    expected_drops = sized ? 0 : (disabled ? 4 : (kept ? 3 : 2));
    tail_after_traffic = sized ? 4 : (disabled ? 7 : 0);
    reg_read(at + 16'(RING_TAIL), tail);
    reg_read(at + 16'(RING_DROPS), drops);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("waiting_ring_write: %s: after the later lines %0d error lines of Z, tail %0d, RING_DROPS up by %0d, %0d staging slots in use",
             what, count, tail, drops - drops_before, in_use);
    if (count != expected_z) begin
      fail($sformatf("waiting ring write: %s: %0d error lines of Z reached ring %0d, expected %0d", what, count, queue,
                     expected_z));
    end
    if (tail != 32'(tail_after_traffic) || drops - drops_before != 32'(expected_drops)) begin
      fail($sformatf("waiting ring write: %s: tail %0d and RING_DROPS up by %0d after the later lines, expected %0d and %0d",
                     what, tail, drops - drops_before, tail_after_traffic, expected_drops));
    end
    if (in_use != 0) begin
      fail($sformatf("waiting ring write: %s: %0d staging slots in use at idle after the later lines", what, in_use));
    end
    check_counters({what, ": later lines"});

    // the host enables the ring again and reads every line, which places Z's waiting line
    if (disabled) begin
      ring_register_write(queue, RING_CONTROL, 32'h1);
    end
    group_start();
    ring_head(queue, env.board.rings.tail[queue]);
    tail_after_read = (sized || disabled) ? tail_after_traffic : 1;
    reg_read(at + 16'(RING_TAIL), tail);
    if (tail != 32'(tail_after_read)) begin
      fail($sformatf("waiting ring write: %s: RING_TAIL reads %0d after the host read the ring, expected %0d", what, tail,
                     tail_after_read));
    end

    // copies B fill into a ring of 1,024 lines
    ring_setup(queue, base, 1024);
    void'(env.launch(env.copy_packet(x, 1), 0));
    void'(env.launch(env.copy_packet(z, 3), 0));
    settle();
    foreach (u_sink.received[o]) begin
      taken.push_back(u_sink.received[o]);
    end
    group_finish();
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    if (in_use != 0) begin
      fail($sformatf("waiting ring write: %s: %0d staging slots in use at idle after the copies B", what, in_use));
    end

    // X's error line was placed only where the ring was kept enabled, so the host rules hold
    // for X there, and for Z in every case
    if (kept) begin
      stash_record_t every[$];
      every = first;
      foreach (taken[o]) begin
        every.push_back(taken[o]);
      end
      host_keeps(every, x_channel, x.sequence_number, 0, 8, 0, {what, ", X"});
    end
    host_keeps(taken, z_channel, z.sequence_number, 2, 2, 0, {what, ", Z"});
    expect_count(arbiter_counter_address(ARBITER_REVOKES), 2, {what, ": arbiter revokes"});
    expect_count(arbiter_counter_address(ARBITER_FILLS), 2, {what, ": arbiter fills"});
    check_counters(what);
    channel_check(x_channel, {what, ", X"});
    channel_check(z_channel, {what, ", Z"});
    clear_counters();
  endtask

  // one case for each register whose write ends the wait, and a control write that does not
  task automatic run_waiting_ring_write();
    waiting_ring_write(RING_SIZE, 32'd12, "RING_SIZE written to 12");
    waiting_ring_write(RING_BASE_LOW, 32'd512, "RING_BASE_LOW moved by 512 lines");
    waiting_ring_write(RING_CONTROL, 32'h0, "RING_CONTROL written to 0");
    waiting_ring_write(RING_CONTROL, 32'h1, "RING_CONTROL written to 1, the ring kept enabled");
  endtask

  // -------------------------------------------------------------------------
  // error lines held for a ring that another lane's error line waits for

  // Ring q has room for 4 lines, and a clean packet on each lane fills it with one line each.
  // Copy A of a packet with one line for q then fails on rx0, and its error line waits in the
  // free entry. Failed copies on rx1 to rx3 follow, and each lane has placed a message line in
  // q since its last error line for it, so each error line is held: one for each other
  // lane. A second failed copy on every lane owes q an error line too, but no lane has placed
  // a message line there since, so each is dropped, and the three slots at idle must stay
  // three. The host's head write then places the waiting line and makes room for the three.
  task automatic round_bound();
    mdi_frame first[NUM_LANES];
    mdi_frame second[NUM_LANES];
    logic [33:0] base;
    logic [15:0] at;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] in_use;
    longint start_edge;
    int queue;
    int seen;
    int waiting_lines;
    int late_first[NUM_LANES];
    int late_second[NUM_LANES];
    string what;
    what = "one error line held for each other lane";
    $display("round_bound: %s", what);
    reset_all();
    configure_block(1024, 32);
    if (env.miss_ids.size() == 0) begin
      fail("round bound: no instrument ID misses the filter");
      return;
    end
    queue = 4;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    base = env.board.rings.base[queue];
    ring_setup(queue, base, 5);
    for (int l = 0; l < NUM_LANES; l++) begin
      first[l] = failing_copy(l, 7'h34 + 7'(l), env.rng.next32(), 1, queue, 16);
      second[l] = failing_copy(l, 7'h38 + 7'(l), env.rng.next32(), 1, queue, 16);
    end

    // one clean line of each lane fills ring q
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      void'(env.launch(env.packet_with_id(l, 7'h30 + 7'(l), env.rng.next32(), 1, env.id_for_queue(queue), 24), 0));
    end
    group_finish();
    reg_read(at + 16'(RING_TAIL), tail);
    if (tail != 32'd4) begin
      fail($sformatf("round bound: RING_TAIL reads %0d after the clean lines, expected 4, a full ring", tail));
    end
    clear_counters();

    // rx0's error line waits, then those of rx1 to rx3 are held
    group_start();
    start_edge = mac_edges;
    void'(env.launch(first[0], 0));
    settle();
    waiting_lines = error_lines_from(u_sink.received, 0, queue, 0, env.channel_of(0, 7'h34), first[0].sequence_number);
    for (int l = 1; l < NUM_LANES; l++) begin
      void'(env.launch(first[l], int'(mac_edges - start_edge)));
    end
    settle();
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    $display("round_bound: rx0's error lines at the full ring %0d, then %0d staging slots in use at idle", waiting_lines,
             in_use);
    if (waiting_lines != 1) begin
      fail($sformatf("round bound: %0d error lines of rx0's failed copy reached ring %0d, expected the one that waits",
                     waiting_lines, queue));
    end
    if (in_use != 32'(NUM_LANES - 1)) begin
      fail($sformatf("round bound: %0d staging slots in use at idle after the first failed copies, expected %0d", in_use,
                     NUM_LANES - 1));
    end

    // the second failed copies add no held line
    for (int l = 0; l < NUM_LANES; l++) begin
      void'(env.launch(second[l], int'(mac_edges - start_edge)));
    end
    settle();
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    reg_read(at + 16'(RING_DROPS), drops);
    $display("round_bound: after the second failed copies %0d staging slots in use at idle, RING_DROPS %0d", in_use, drops);
    if (in_use != 32'(NUM_LANES - 1)) begin
      fail($sformatf("round bound: %0d error lines held for ring %0d at idle, expected at most one for each lane but rx0, %0d",
                     in_use, queue, NUM_LANES - 1));
    end
    if (drops != 32'(3 * NUM_LANES)) begin
      fail($sformatf("round bound: RING_DROPS of queue %0d reads %0d, expected %0d: the message lines of every failed copy and the second copies' error lines",
                     queue, drops, 3 * NUM_LANES));
    end

    // the host's head write places rx0's line and makes room for the three
    seen = u_sink.received.size();
    ring_head(queue, 4);
    settle();
    for (int l = 0; l < NUM_LANES; l++) begin
      late_first[l] = error_lines_from(u_sink.received, seen, queue, l, env.channel_of(l, 7'h34 + 7'(l)),
                                       first[l].sequence_number);
      late_second[l] = error_lines_from(u_sink.received, 0, queue, l, env.channel_of(l, 7'h38 + 7'(l)),
                                        second[l].sequence_number);
    end
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    reg_read(at + 16'(RING_TAIL), tail);
    $display("round_bound: error lines of the first copies after the head write %p, of the second copies %p, tail %0d, %0d staging slots in use",
             late_first, late_second, tail, in_use);
    for (int l = 0; l < NUM_LANES; l++) begin
      if (late_first[l] != (l == 0 ? 0 : 1) || late_second[l] != 0) begin
        fail($sformatf("round bound: rx%0d's error lines after the head write: %0d of its first failed copy and %0d of its second, expected %0d and 0",
                       l, late_first[l], late_second[l], l == 0 ? 0 : 1));
      end
    end
    if (tail != 32'd3 || in_use != 0) begin
      fail($sformatf("round bound: tail %0d and %0d staging slots in use after the head write, expected 3 and none", tail,
                     in_use));
    end
    group_finish();
    expect_count(arbiter_counter_address(ARBITER_REVOKES), 2 * NUM_LANES, "round bound: arbiter revokes");
    check_counters(what);
    ring_setup(queue, base, 1024);
    clear_counters();
  endtask

  // -------------------------------------------------------------------------
  // error lines owed to a full ring

  // staging slots in use, lines dropped while full and the line_dropped flag
  task automatic stage_state(output logic [31:0] in_use, output logic [31:0] dropped, output logic [31:0] flags);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, in_use);
    reg_read(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4, dropped);
    reg_read(STAGE_BASE + 16'(UNIT_ERROR), flags);
  endtask

  // Ring q has room for 4 lines, and a clean line of each lane fills it. Lane w's next packet
  // on its channel fails with one line for q, so its error line waits in the free entry. Each
  // other lane's next packet then fails the same way, and since that lane placed a line in q,
  // its error line is owed to q. After each owed line both pairs carry a redundant feed for the
  // other queues at the rated load, which must lose nothing however many lines are owed. The
  // host's head write then places the waiting line and makes room for every owed one.
  task automatic owed_ring_load();
    logic [33:0] base;
    logic [15:0] at;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] drops_before;
    logic [31:0] in_use;
    logic [31:0] dropped;
    logic [31:0] flags;
    logic [31:0] duplicates;
    logic [31:0] shadowed;
    logic [31:0] sequence_numbers[NUM_LANES];
    logic [7:0] channels[NUM_LANES];
    stash_record_t lines[$];
    stash_record_t arrived[$];
    int order[NUM_LANES];
    int late[NUM_LANES];
    int queue;
    int size;
    int owed;
    string held;
    string what;
    what = "error lines owed to a full ring at the rated load";
    $display("owed_ring_load: %s", what);
    reset_all();
    configure_block(4096, 48);
    if (env.miss_ids.size() == 0) begin
      fail("owed ring load: no instrument ID misses the filter");
      return;
    end
    queue = 5;
    at = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;
    base = env.board.rings.base[queue];
    size = env.board.rings.size[queue];
    ring_setup(queue, base, 5);

    // draw the order in which the lanes fail
    order = '{0, 1, 2, 3};
    for (int i = NUM_LANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = env.rng.range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    $display("owed_ring_load: ring %0d of 5 entries, lanes fail in the order %p", queue, order);
    for (int l = 0; l < NUM_LANES; l++) begin
      channels[l] = env.channel_of(l, 7'h44 + 7'(l));
      sequence_numbers[l] = env.rng.next32();
    end

    // fill ring q with one clean line of each lane
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      void'(env.launch(env.packet_with_id(l, 7'h44 + 7'(l), sequence_numbers[l], 1, env.id_for_queue(queue), 24), 0));
      sequence_numbers[l]++;
    end
    group_finish();
    reg_read(at + 16'(RING_TAIL), tail);
    if (tail != 32'd4) begin
      fail($sformatf("owed ring load: RING_TAIL reads %0d after the clean lines, expected 4, a full ring", tail));
    end
    clear_counters();

    held = "";
    for (int k = 0; k < NUM_LANES; k++) begin
      mdi_frame failed;
      int lane;
      int count;
      lane = order[k];

      // fail the lane's next packet, whose line for q is dropped
      failed = failing_copy(lane, 7'h44 + 7'(lane), sequence_numbers[lane], 1, queue, 6);
      reg_read(at + 16'(RING_DROPS), drops_before);
      group_start();
      void'(env.launch(failed, 0));
      settle();
      lines = u_sink.received;
      group_finish();
      count = error_lines_from(lines, 0, queue, lane, channels[lane], failed.sequence_number);
      reg_read(at + 16'(RING_TAIL), tail);
      reg_read(at + 16'(RING_DROPS), drops);
      stage_state(in_use, dropped, flags);
      held = {held, $sformatf(" %0d", in_use)};
      $display("owed_ring_load: rx%0d fails, %0d of its error lines reach ring %0d, tail %0d, RING_DROPS up by %0d, %0d staging slots in use at idle",
               lane, count, queue, tail, drops - drops_before, in_use);
      if (count != (k == 0 ? 1 : 0)) begin
        fail($sformatf("owed ring load: %0d error lines of rx%0d reached ring %0d before the head write, expected %0d",
                       count, lane, queue, k == 0 ? 1 : 0));
      end
      if (tail != 32'd4 || drops - drops_before != 32'd1) begin
        fail($sformatf("owed ring load: tail %0d and RING_DROPS up by %0d after rx%0d fails, expected 4 and its message line",
                       tail, drops - drops_before, lane));
      end
      if (in_use != 32'(k)) begin
        fail($sformatf("owed ring load: %0d staging slots in use at idle with %0d error lines owed to ring %0d, expected %0d",
                       in_use, k, queue, k));
      end
      check_counters($sformatf("owed ring load: rx%0d fails", lane));
      sequence_numbers[lane]++;
      clear_counters();
      if (k == 0) begin
        continue;
      end

      // both pairs carry a feed for the other queues, and nothing of it may be lost
      begin
        longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
        longint packets;
        longint messages;
        int winners [NUM_LANES];
        int lost;
        owed = k;
        packets = 0;
        messages = 0;
        feed_packets.delete();
        group_start();
        stopped_ring_feeds(queue, 3, 500, 1000, frames_sent, packets, messages, 7'h48 + 7'(k));
        settle(80);
        lines = u_sink.received;
        u_sink.received.delete();
        foreach (lines[o]) begin
          feed_take(lines[o]);
        end
        lost = 0;
        foreach (winners[l]) begin
          winners[l] = 0;
        end
        foreach (feed_packets[key]) begin
          feed_packet packet;
          packet = feed_packets[key];
          if (packet.lane >= 0) begin
            winners[packet.lane]++;
            lost += packet.lines[packet.lane].size() - packet.taken;
          end else begin
            lost += packet.lines[packet.lead].size();
          end
        end
        stage_state(in_use, dropped, flags);
        $display("owed_ring_load: %0d owed: %0d packets, %0d message lines sent, %0d stashed, %0d lost", owed, packets,
                 messages, lines.size(), lost);
        $display("owed_ring_load: %0d owed: %0d lines dropped while full, line_dropped %0d, %0d staging slots in use at idle",
                 owed, dropped, flags[0], in_use);
        $display("FIGURE owed_ring_lost_%0d %0d", owed, lost);
        if (lost != 0) begin
          fail($sformatf("owed ring load: %0d error lines owed to ring %0d: %0d of %0d lines of the other queues lost", owed,
                         queue, lost, messages));
        end
        if (dropped != 0 || flags[0]) begin
          fail($sformatf("owed ring load: %0d error lines owed to ring %0d: %0d lines dropped while full, line_dropped %0d",
                         owed, queue, dropped, flags[0]));
        end

        // counters of the feeds
        for (int l = 0; l < NUM_LANES; l++) begin
          env.board.counters.lanes[l][LANE_FRAMES].value = int'(frames_sent[l]);
          env.board.counters.lanes[l][LANE_PASSED].value = winners[l];
          env.board.counters.lanes[l][LANE_DROPPED].value = int'(frames_sent[l]) - winners[l];
        end
        env.board.loose_arbiter = 1'b1;
        env.board.counters.arbiter[ARBITER_PASSED].value = int'(packets);
        env.board.counters.arbiter[ARBITER_DUPLICATES].slack = int'(packets);
        env.board.counters.arbiter[ARBITER_SHADOWED].slack = int'(packets);
        env.board.counters.filter[FILTER_LOOKUPS].value = int'(messages);
        env.board.counters.filter[FILTER_HITS].value = int'(messages);
        env.board.counters.stage[STAGE_STAGED].value = int'(messages);
        check_counters($sformatf("owed ring load: feeds with %0d owed", owed));
        reg_read(arbiter_counter_address(ARBITER_DUPLICATES), duplicates);
        reg_read(arbiter_counter_address(ARBITER_SHADOWED), shadowed);
        if (duplicates + shadowed != 32'(packets)) begin
          fail($sformatf("owed ring load: %0d owed: duplicates %0d and shadowed %0d, expected %0d together", owed,
                         duplicates, shadowed, packets));
        end
        env.board.loose_arbiter = 1'b0;
        reg_write(STAGE_BASE + 16'(UNIT_ERROR), 32'h1);
        clear_counters();
      end
    end
    if (held != " 0 1 2 3") begin
      fail($sformatf("owed ring load: staging slots in use at idle after each failed copy:%s, expected 0 1 2 3", held));
    end

    // the host has read entries 0 to 3, which places the waiting line and leaves room for three
    group_start();
    ring_head(queue, 4);
    settle();
    arrived = u_sink.received;
    u_sink.received.delete();
    foreach (late[l]) begin
      late[l] = 0;
    end
    foreach (arrived[o]) begin
      logic [511:0] line;
      int lane;
      bit owed_line;
      line = arrived[o].data;
      lane = int'(line[DESC_LANE_LSB +: 2]);
      env.board.check_ring(arrived[o]);
      owed_line = 1'b0;
      for (int k = 1; k < NUM_LANES; k++) begin
        if (order[k] == lane && error_line_fits(line, channels[lane], sequence_numbers[lane] - 32'd1, lane, queue)) begin
          owed_line = 1'b1;
        end
      end
      if (owed_line) begin
        late[lane]++;
      end else begin
        fail($sformatf("owed ring load: line after the head write that no lane owed: %s", describe(line)));
      end
    end
    reg_read(at + 16'(RING_TAIL), tail);
    stage_state(in_use, dropped, flags);
    $display("owed_ring_load: after the head write error lines of rx0 to rx3 %p reached ring %0d, tail %0d, %0d staging slots in use",
             late, queue, tail, in_use);
    for (int k = 0; k < NUM_LANES; k++) begin
      if (late[order[k]] != (k == 0 ? 0 : 1)) begin
        fail($sformatf("owed ring load: %0d error lines of rx%0d after the head write, expected %0d", late[order[k]],
                       order[k], k == 0 ? 0 : 1));
      end
    end
    if (tail != 32'd3 || in_use != 0) begin
      fail($sformatf("owed ring load: tail %0d and %0d staging slots in use after the head write, expected 3 and none",
                     tail, in_use));
    end

    // ring q as configured, and every flag and counter clear
    ring_setup(queue, base, size);
    consume_rings();
    reg_write(STAGE_BASE + 16'(UNIT_ERROR), 32'h1);
    clear_flags();
    clear_counters();
  endtask

  // a failed packet copy, by lane, channel and sequence
  typedef struct {
    int lane;
    logic [7:0] channel;
    logic [31:0] sequence_number;
  } failed_copy_t;

  function automatic bit of_failed_copy(input logic [511:0] line, failed_copy_t failed[$]);
    foreach (failed[f]) begin
      if (int'(line[DESC_LANE_LSB +: 2]) == failed[f].lane && line[DESC_CHANNEL_LSB +: 8] == failed[f].channel &&
          line[DESC_SEQUENCE_LSB +: 32] == failed[f].sequence_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Hold the lines that reached the rings to the error line rule and the discard rules of the
  // interface, with no allowance: every line of a failed copy that reached a ring without the
  // error bit is followed in that ring by its copy's error line, and the host keeps each
  // message at most once and no line of a failed copy.
  task automatic strict_discard(stash_record_t lines[$], failed_copy_t failed[$], input string what);
    logic [511:0] kept[NUM_QUEUES][$];
    int copies[logic [47:0]];
    int unfollowed;
    int twice;
    int failed_kept;
    int kept_count;
    unfollowed = 0;
    twice = 0;
    failed_kept = 0;
    kept_count = 0;
    foreach (lines[o]) begin
      logic [511:0] line;
      int queue;
      bit followed;
      line = lines[o].data;
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      if (queue >= NUM_QUEUES) begin
        continue;
      end

      // a failed copy's line without the error bit needs its error line later in its ring
      if (!is_error_line(line) && !line[DESC_ERROR_BIT] && of_failed_copy(line, failed)) begin
        followed = 1'b0;
        for (int later = o + 1; later < lines.size(); later++) begin
          if (is_error_line(lines[later].data) &&
              error_line_fits(lines[later].data, line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32],
                              int'(line[DESC_LANE_LSB +: 2]), queue)) begin
            followed = 1'b1;
          end
        end
        if (!followed) begin
          unfollowed++;
          fail($sformatf("%s: line of a failed copy in ring %0d without its error line after it: %s", what, queue,
                         describe(line)));
        end
      end

      // discard rules
      if (is_error_line(line)) begin
        logic [511:0] left[$];
        foreach (kept[queue][i]) begin
          logic [511:0] earlier;
          earlier = kept[queue][i];
          if (earlier[DESC_LANE_LSB +: 2] != line[DESC_LANE_LSB +: 2] ||
              earlier[DESC_CHANNEL_LSB +: 8] != line[DESC_CHANNEL_LSB +: 8] ||
              earlier[DESC_SEQUENCE_LSB +: 32] != line[DESC_SEQUENCE_LSB +: 32]) begin
            left.push_back(earlier);
          end
        end
        kept[queue] = left;
      end else if (!line[DESC_ERROR_BIT]) begin
        kept[queue].push_back(line);
      end
    end

    // what the host keeps
    for (int q = 0; q < NUM_QUEUES; q++) begin
      foreach (kept[q][i]) begin
        logic [511:0] line;
        logic [47:0] key;
        line = kept[q][i];
        key = {line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32], line[DESC_INDEX_LSB +: 8]};
        kept_count++;
        if (of_failed_copy(line, failed)) begin
          failed_kept++;
          fail($sformatf("%s: the host keeps a line of a failed copy in ring %0d: %s", what, q, describe(line)));
        end
        if (copies.exists(key)) begin
          copies[key]++;
          twice++;
          fail($sformatf("%s: the host keeps a message twice in ring %0d: %s", what, q, describe(line)));
        end else begin
          copies[key] = 1;
        end
      end
    end
    $display("owed_ring_order: %s: the host keeps %0d lines, %0d of them repeats, %0d of failed copies; %0d lines of failed copies without their error line after them",
             what, kept_count, twice, failed_kept, unfollowed);
  endtask

  // Ring q (queue 2) has room for 2 lines, filled by clean lines of rx0 and rx3. rx3's next
  // packet on its channel fails, and its error line E3 waits in entry 2. With stash_ready low,
  // rx2's two lines for ring r (queue 5) fill the stash output, and rx0 sends packet C0, which
  // fails with a line for q, then packet C, which fails after lines for r, q and r.
  // stash_ready rises for exactly two transfers 40 core cycles after C's fourteenth message is
  // read, so C0's error line is judged behind E3 after C's lines for q were staged. The host
  // then frees one entry, and 60 core cycles after C's last beat stash_ready stays high. The
  // host reads the ring, C's other copy on rx1 fills, and the host reads until no line is
  // left. The lines must keep the error line rule and the discard rules without any allowance.
  task automatic owed_ring_order();
    mdi_frame clean;
    mdi_frame waiting_copy;
    mdi_frame short_copy;
    mdi_frame long_copy;
    mdi_frame fill_copy;
    failed_copy_t failed[$];
    failed_copy_t item;
    logic [33:0] full_base;
    logic [15:0] at;
    logic [31:0] tail;
    logic [31:0] drops;
    logic [31:0] drops_before;
    logic [31:0] in_use;
    logic [31:0] dropped;
    logic [31:0] flags;
    logic [31:0] long_sequence;
    logic [31:0] full_id;
    logic [31:0] other_id;
    logic [7:0] long_channel;
    stash_record_t lines[$];
    longint start_edge;
    longint fourteenth_edge;
    longint last_edge;
    longint handshakes;
    longint head_done_edge;
    int full_queue;
    int other_queue;
    int full_size;
    int fourteenth_beat;
    int bytes;
    int long_lines;
    int long_error_lines;
    string what;
    what = "an error line owed behind a waiting one, against a later copy of its lane";
    $display("owed_ring_order: %s", what);
    reset_all();
    configure_block(1024, 32);
    if (env.miss_ids.size() == 0) begin
      fail("owed ring order: no instrument ID misses the filter");
      return;
    end
    full_queue = 2;
    other_queue = 5;
    at = QUEUE_BASE + 16'(full_queue) * QUEUE_STRIDE;
    full_base = env.board.rings.base[full_queue];
    full_size = env.board.rings.size[full_queue];
    full_id = env.id_for_queue(full_queue);
    other_id = env.id_for_queue(other_queue);
    long_channel = env.channel_of(0, 7'h13);
    long_sequence = env.rng.next32();

    // open C's channel, so that the other copy passes as a fill
    send_one(env.packet_with_id(0, 7'h13, long_sequence - 32'd1, 1, env.id_for_queue(other_queue + 1)));
    ring_setup(full_queue, full_base, 3);
    clear_counters();

    // clean lines of rx0 and rx3 fill ring q
    group_start();
    start_edge = mac_edges;
    void'(env.launch(env.packet_with_id(0, 7'h11, env.rng.next32(), 1, full_id, 12), 0));
    clean = env.packet_with_id(3, 7'h14, env.rng.next32(), 1, full_id, 12);
    void'(env.launch(clean, 0));
    settle();
    reg_read(at + 16'(RING_TAIL), tail);
    $display("owed_ring_order: ring %0d of 3 entries, tail %0d after the clean lines of rx0 and rx3", full_queue, tail);
    if (tail != 32'd2) begin
      fail($sformatf("owed ring order: RING_TAIL reads %0d after the clean lines, expected 2, a full ring", tail));
    end

    // rx3's next packet fails, and E3 waits in entry 2
    waiting_copy = failing_copy(3, 7'h14, clean.sequence_number + 32'd1, 1, full_queue, 8);
    item.lane = 3;
    item.channel = env.channel_of(3, 7'h14);
    item.sequence_number = waiting_copy.sequence_number;
    failed.push_back(item);
    void'(env.launch(waiting_copy, int'(mac_edges - start_edge)));
    settle();
    reg_read(at + 16'(RING_TAIL), tail);
    stage_state(in_use, dropped, flags);
    $display("owed_ring_order: E3 at the full ring: %0d error lines, tail %0d, %0d staging slots in use",
             error_lines_from(u_sink.received, 0, full_queue, 3, item.channel, waiting_copy.sequence_number), tail,
             in_use);
    if (error_lines_from(u_sink.received, 0, full_queue, 3, item.channel, waiting_copy.sequence_number) != 1 ||
        tail != 32'd2 || in_use != 0) begin
      fail("owed ring order: E3 did not go to the free entry of the full ring, or a slot stays in use");
    end
    lines = u_sink.received;
    group_finish();

    // rx2's two lines for ring r fill the stash output while stash_ready is low
    group_start();
    start_edge = mac_edges;
    u_sink.ready_mode = 2;
    wait_core(2);
    void'(env.launch(env.packet_with_id(2, 7'h15, env.rng.next32(), 2, other_id, 12), 0));
    while (!u_port2.idle()) begin
      wait_core(1);
    end
    wait_core(60);
    stage_state(in_use, dropped, flags);
    $display("owed_ring_order: stash_ready low, stash_valid %0d, %0d staging slots in use", stash_valid, in_use);

    // C0 and C on rx0
    short_copy = failing_copy(0, 7'h12, env.rng.next32(), 1, full_queue, 8);
    item.lane = 0;
    item.channel = env.channel_of(0, 7'h12);
    item.sequence_number = short_copy.sequence_number;
    failed.push_back(item);
    long_copy = env.new_packet(0, 7'h13, long_sequence, 0);
    for (int m = 0; m < 38; m++) begin
      long_copy.messages.push_back(env.make_message((m == 6 || m == 7) ? full_id : other_id, 12));
    end
    for (int m = 0; m < 8; m++) begin
      long_copy.messages.push_back(env.make_message(env.pick_miss(), 12));
    end
    long_copy.user_error = 1'b1;
    item.lane = 0;
    item.channel = long_channel;
    item.sequence_number = long_sequence;
    failed.push_back(item);
    void'(env.launch(short_copy, int'(mac_edges - start_edge)));
    void'(env.launch(long_copy, 0));

    // the beat that completes C's fourteenth message
    bytes = ETHERNET_BYTES + IP_BYTES + UDP_BYTES + SESSION_BYTES + (long_copy.vlan ? VLAN_BYTES : 0);
    for (int m = 0; m < 14; m++) begin
      bytes += long_copy.messages[m].length;
    end
    fourteenth_beat = (bytes - 1) / 8;
    while (read_edge(long_copy, fourteenth_beat) < 0) begin
      wait_core(1);
    end
    fourteenth_edge = read_edge(long_copy, fourteenth_beat);
    while (core_edges < fourteenth_edge + 40) begin
      wait_core(1);
    end

    // exactly two transfers
    handshakes = u_sink.handshakes;
    u_sink.ready_mode = 0;
    while (u_sink.handshakes < handshakes + 2) begin
      @(u_sink.handshakes);
    end
    u_sink.ready_mode = 2;
    $display("owed_ring_order: stash_ready high from core edge %0d, C's fourteenth message read at %0d, for the lines %s and %s",
             fourteenth_edge + 40, fourteenth_edge, describe(u_sink.received[u_sink.received.size() - 2].data),
             describe(u_sink.received[u_sink.received.size() - 1].data));

    // the host has read entries 0 and 1
    ring_head(full_queue, 2);
    head_done_edge = core_edges;

    // stash_ready high 60 core cycles after C's last beat
    while (read_edge(long_copy, long_copy.beat_count() - 1) < 0) begin
      wait_core(1);
    end
    last_edge = read_edge(long_copy, long_copy.beat_count() - 1);
    if (head_done_edge > last_edge + 60) begin
      fail($sformatf("owed ring order: the head write ended at core edge %0d, after the time for stash_ready, %0d",
                     head_done_edge, last_edge + 60));
    end
    while (core_edges < last_edge + 60) begin
      wait_core(1);
    end
    if (u_sink.handshakes != handshakes + 2) begin
      fail($sformatf("owed ring order: %0d transfers while stash_ready was to be raised for two",
                     u_sink.handshakes - handshakes));
    end
    u_sink.ready_mode = 0;
    settle();
    reg_read(at + 16'(RING_TAIL), tail);
    reg_read(at + 16'(RING_DROPS), drops);
    stage_state(in_use, dropped, flags);
    long_lines = 0;
    long_error_lines = error_lines_from(u_sink.received, 0, full_queue, 0, long_channel, long_sequence);
    foreach (u_sink.received[o]) begin
      logic [511:0] line;
      line = u_sink.received[o].data;
      if (!is_error_line(line) && int'(line[DESC_QUEUE_LSB +: 5]) == full_queue && line[DESC_LANE_LSB +: 2] == 2'd0 &&
          line[DESC_CHANNEL_LSB +: 8] == long_channel && line[DESC_SEQUENCE_LSB +: 32] == long_sequence) begin
        long_lines++;
      end
    end
    $display("owed_ring_order: stash_ready high: %0d lines of C and %0d of its error lines in ring %0d, tail %0d, RING_DROPS %0d, %0d staging slots in use",
             long_lines, long_error_lines, full_queue, tail, drops, in_use);

    // the host reads ring q, and C's other copy fills
    ring_head(full_queue, int'(tail[15:0]));
    settle();
    reg_read(at + 16'(RING_DROPS), drops_before);
    fill_copy = env.copy_packet(long_copy, 1);
    fill_copy.user_error = 1'b0;
    void'(env.launch(fill_copy, int'(mac_edges - start_edge)));
    settle();
    reg_read(at + 16'(RING_DROPS), drops);
    $display("owed_ring_order: C's other copy lost %0d lines to ring %0d", drops - drops_before, full_queue);

    // The model judges a ring drop by the ring as the group ends, so the group ends with ring
    // q full. The host then reads until no line is left, and a line that arrives must be an
    // error line of a failed copy for ring q.
    foreach (u_sink.received[o]) begin
      lines.push_back(u_sink.received[o]);
    end
    group_finish();
    group_start();
    for (int round = 0; round < 4; round++) begin
      stash_record_t arrived[$];
      reg_read(at + 16'(RING_TAIL), tail);
      ring_head(full_queue, int'(tail[15:0]));
      settle();
      arrived = u_sink.received;
      u_sink.received.delete();
      foreach (arrived[o]) begin
        logic [511:0] line;
        line = arrived[o].data;
        env.board.check_ring(arrived[o]);
        lines.push_back(arrived[o]);
        if (!is_error_line(line) || int'(line[DESC_QUEUE_LSB +: 5]) != full_queue || !of_failed_copy(line, failed)) begin
          fail($sformatf("owed ring order: line after the host read ring %0d: %s", full_queue, describe(line)));
        end
      end
      stage_state(in_use, dropped, flags);
      $display("owed_ring_order: host read %0d: %0d lines arrived, %0d staging slots in use", round + 1, arrived.size(),
               in_use);
      if (arrived.size() == 0 && in_use == 0) begin
        break;
      end
    end
    reg_read(at + 16'(RING_DROPS), drops);
    stage_state(in_use, dropped, flags);
    $display("owed_ring_order: %0d lines in the case, RING_DROPS of ring %0d %0d, %0d staging slots in use at the end",
             lines.size(), full_queue, drops, in_use);
    if (in_use != 0) begin
      fail($sformatf("owed ring order: %0d staging slots in use after the host read every line", in_use));
    end

    // list ring q, then the rules without allowance
    foreach (lines[o]) begin
      if (int'(lines[o].data[DESC_QUEUE_LSB +: 5]) == full_queue) begin
        $display("owed_ring_order: ring %0d entry %0d: %s", full_queue, lines[o].address - full_base,
                 describe(lines[o].data));
      end
    end
    strict_discard(lines, failed, "owed ring order");
    check_counters(what);
    ring_setup(full_queue, full_base, full_size);
    clear_counters();
  endtask

  // -------------------------------------------------------------------------
  // configuration registers and the AXI4-Lite handshakes

  task automatic do_check_register(input logic [15:0] address, input logic [31:0] mask, input string what);
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i]);
      do_reg_expect(address, patterns[i] & mask, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] read_value;
    logic [15:0] unmapped[$] = '{16'h0020, 16'h00FC, 16'h0114, 16'h0218, 16'h0314, 16'h0800, 16'h0F00, 16'h1030,
                                  QUEUE_BASE + 16'(NUM_QUEUES) * QUEUE_STRIDE, 16'h111C, 16'h2000, 16'hFFFC};
    reset_all(0, 1'b0);

    // reset values
    $display("config: reset values");
    reg_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset");
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after the sweep");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    reg_expect(REG_SESSION_BASE0, 32'h0, 32'hFFFF_FFFF, "SESSION_BASE0 reset");
    reg_expect(REG_SESSION_BASE1, 32'h0, 32'hFFFF_FFFF, "SESSION_BASE1 reset");
    reg_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH reset");
    if (axil_irq !== 1'b0) begin
      fail("axil_irq high after reset");
    end
    foreach (env.board.counters.all[i]) begin
      reg_expect(env.board.counters.all[i].address, 32'h0, 32'hFFFF_FFFF, {env.board.counters.all[i].name, " reset"});
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      reg_expect(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "lane flags reset");
    end
    reg_expect(ARBITER_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "arbiter flags reset");
    reg_expect(FILTER_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "filter flags reset");
    reg_expect(STAGE_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "stage flags reset");
    reg_expect(INJECTOR_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "injector flags reset");
    reg_expect(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, 32'h0, 32'hFFFF_FFFF, "slots in use reset");
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int r = 0; r < 7; r++) begin
        reg_expect(QUEUE_BASE + 16'(q) * QUEUE_STRIDE + 16'(4 * r), 32'h0, 32'hFFFF_FFFF, $sformatf("queue %0d register %0d reset", q, r));
      end
    end
    reg_expect(ARBITER_BASE + 16'(TABLE_COMMAND), 32'h0, 32'h8000_0000, "arbiter not busy");
    reg_expect(FILTER_BASE + 16'(TABLE_COMMAND), 32'h0, 32'h8000_0000, "filter not busy");
    for (int c = 0; c < 256; c += 37) begin
      channel_check(8'(c), "entry after the sweep");
    end
    for (int s = 0; s < 512; s += 101) begin
      for (int w = 0; w < FILTER_WAYS; w++) begin
        filter_check(w, 9'(s));
      end
    end
    flush_lanes();

    // read and write every register
    $display("config: read and write");
    check_register(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    check_register(REG_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE");
    check_register(REG_SESSION_BASE0, 32'h0000_01FF, "SESSION_BASE0");
    check_register(REG_SESSION_BASE1, 32'h0000_01FF, "SESSION_BASE1");
    check_register(REG_CONTROL, 32'h0000_0001, "CONTROL");
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
    check_register(ARBITER_BASE + 16'(TABLE_ADDRESS), 32'h0000_00FF, "arbiter TABLE_ADDRESS");
    check_register(ARBITER_BASE + 16'(TABLE_DATA_LOW), 32'hFFFF_FFFF, "arbiter TABLE_DATA_LOW");
    check_register(FILTER_BASE + 16'(TABLE_ADDRESS), 32'h0000_07FF, "filter TABLE_ADDRESS");
    check_register(FILTER_BASE + 16'(TABLE_DATA_LOW), 32'hFFFF_FFFF, "filter TABLE_DATA_LOW");
    check_register(FILTER_BASE + 16'(TABLE_DATA_HIGH), 32'h0000_00FF, "filter TABLE_DATA_HIGH");
    reg_write(ARBITER_BASE + 16'(TABLE_DATA_HIGH), 32'h1234_5678);
    reg_expect(ARBITER_BASE + 16'(TABLE_DATA_HIGH), 32'h1234_5678, 32'hFFFF_FFFF, "arbiter TABLE_DATA_HIGH");
    for (int q = 0; q < NUM_QUEUES; q += 5) begin
      logic [15:0] at;
      at = QUEUE_BASE + 16'(q) * QUEUE_STRIDE;
      check_register(at + 16'(RING_BASE_LOW), 32'hFFFF_FFFF, "RING_BASE_LOW");
      check_register(at + 16'(RING_BASE_HIGH), 32'h0000_0003, "RING_BASE_HIGH");
      check_register(at + 16'(RING_SIZE), 32'h0000_FFFF, "RING_SIZE");
      check_register(at + 16'(RING_HEAD), 32'h0000_FFFF, "RING_HEAD");
      reg_write(at + 16'(RING_CONTROL), 32'h11);
      reg_expect(at + 16'(RING_CONTROL), 32'h1, 32'hFFFF_FFFF, "RING_CONTROL, bit 4 write only");
      reg_write(at + 16'(RING_CONTROL), 32'h0);
      reg_write(at + 16'(RING_TAIL), 32'hFFFF);
      reg_expect(at + 16'(RING_TAIL), 32'h0, 32'hFFFF_FFFF, "RING_TAIL read only");
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end

    // byte strobes and the low address bits
    $display("config: strobes");
    reg_write(REG_SCRATCH, 32'h1122_3344);
    axil_write(REG_SCRATCH, 32'hAABB_CCDD, 4'b0101);
    reg_expect(REG_SCRATCH, 32'h11BB_33DD, 32'hFFFF_FFFF, "SCRATCH after strobes 0101");
    axil_write(REG_SCRATCH, 32'h0000_0000, 4'b0000);
    reg_expect(REG_SCRATCH, 32'h11BB_33DD, 32'hFFFF_FFFF, "SCRATCH after no strobe");
    axil_write(REG_SCRATCH + 16'd2, 32'h7766_5544, 4'b1000);
    reg_expect(REG_SCRATCH + 16'd3, 32'h77BB_33DD, 32'hFFFF_FFFF, "SCRATCH through address bits 1:0");

    // handshake orders
    $display("config: handshake orders");
    axil_write(REG_SCRATCH, 32'h0101_0101, 4'hF, 1);
    reg_expect(REG_SCRATCH, 32'h0101_0101, 32'hFFFF_FFFF, "write with the address first");
    axil_write(REG_SCRATCH, 32'h0202_0202, 4'hF, 2);
    reg_expect(REG_SCRATCH, 32'h0202_0202, 32'hFFFF_FFFF, "write with the data first");
    axil_write(REG_SCRATCH, 32'h0303_0303, 4'hF, 0, 12);
    axil_read(REG_SCRATCH, value, 12);
    if (value != 32'h0303_0303) begin
      fail($sformatf("write and read with bready and rready held low: %h", value));
    end
    for (int k = 0; k < 4; k++) begin
      fork
        axil_write(REG_SCRATCH, 32'h0404_0400 + 32'(k), 4'hF, k % 3);
        axil_read(REG_SCRATCH, read_value);
      join
      if (read_value != 32'h0404_0400 + 32'(k) && (k % 3 == 0 || read_value != 32'h0404_0400 + 32'(k) - 1)) begin
        fail($sformatf("read beside a write of the same register returns %h", read_value));
      end
    end
    fork
      axil_write(REG_SESSION_BASE1, 32'h0000_0123, 4'hF, 0, 5);
      axil_read(REG_ID, read_value, 7);
    join
    if (read_value != BLOCK_ID) begin
      fail("read of ID beside a write");
    end
    reg_expect(REG_SESSION_BASE1, 32'h123, 32'hFFFF_FFFF, "write beside a read");

    // write-to-clear counters and write-1-to-clear flags
    $display("config: counters and flags");
    configure_block(1024, 8);
    a_few_packets();
    check_counters("config traffic");
    foreach (env.board.counters.all[i]) begin
      reg_write(env.board.counters.all[i].address, (i % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF);
      reg_expect(env.board.counters.all[i].address, 32'h0, 32'hFFFF_FFFF, {env.board.counters.all[i].name, " cleared"});
    end
    env.board.counters.clear();
    env.board.arbiter_clear_counters();
    begin
      mdi_frame frame;
      frame = env.new_packet(3, 7'h02, 32'd9, 2);
      frame.parity_error_beat = 7;
      frame.stamp_parity_error = 1'b1;
      send_one(frame);
    end
    expect_flags(LANE_BASE + 16'd3 * LANE_STRIDE, 32'h3, "lane 3 flags");
    reg_write(REG_IRQ_ENABLE, 32'h08);
    expect_irq(8'h08, 8'h08, "lane 3 interrupt");
    reg_write(LANE_BASE + 16'd3 * LANE_STRIDE + 16'(UNIT_ERROR), 32'h1);
    expect_flags(LANE_BASE + 16'd3 * LANE_STRIDE, 32'h2, "lane 3 flags after clearing bit 0");
    axil_write(LANE_BASE + 16'd3 * LANE_STRIDE + 16'(UNIT_ERROR), 32'h0, 4'b0010);
    expect_flags(LANE_BASE + 16'd3 * LANE_STRIDE, 32'h0, "lane 3 flags after a strobed write");
    expect_irq(8'h00, 8'h08, "lane 3 interrupt cleared");
    axil_write(LANE_BASE + 16'd3 * LANE_STRIDE + 16'(UNIT_COUNTER0), 32'h0, 4'b0100);
    env.board.counters.lanes[3][LANE_FRAMES].value = 0;
    check_counters("config end");

    // every lane counter made nonzero, cleared, and counting again
    $display("config: lane counters cleared");
    lane_counter_pulse();
    lane_counter_traffic(32'd20);
    check_counters("lane counters before the clear");
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        if (env.board.counters.lanes[l][c].value == 0) begin
          fail($sformatf("%s stays 0, so its clear is not seen", env.board.counters.lanes[l][c].name));
        end
        reg_write(env.board.counters.lanes[l][c].address, ((l + c) % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF);
        reg_expect(env.board.counters.lanes[l][c].address, 32'h0, 32'hFFFF_FFFF,
                   {env.board.counters.lanes[l][c].name, " cleared"});
      end
    end
    env.board.counters.clear_lanes();
    lane_counter_traffic(32'd40);
    check_counters("lane counters after the clear");
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int c = 0; c < LANE_COUNTERS; c++) begin
        if (c != LANE_ABORTED && env.board.counters.lanes[l][c].value == 0) begin
          fail($sformatf("%s does not count again after its clear", env.board.counters.lanes[l][c].name));
        end
      end
    end
    clear_counters();

    // clears racing counts and errors
    $display("config: clears racing counts and errors");
    for (int k = 0; k < 9; k++) begin
      clear_race_case(3 * k + k % 2);
    end
    clear_counters();
  endtask

  // core edges of the last write's handshakes
  longint write_start_edge = 0;
  longint write_end_edge = 0;

  always @(posedge cfg_clk_out) begin
    if (axil_awvalid && axil_awready) begin
      write_start_edge = core_edges;
    end
    if (axil_wvalid && axil_wready && core_edges > write_start_edge) begin
      write_start_edge = core_edges;
    end
    if (axil_bvalid && axil_bready) begin
      write_end_edge = core_edges;
    end
  end

  // A clear of lane 0's frame counter and of its parity flag lands in a stream of one-beat
  // frames with bad tdata parity, each counted and flagged as it is read. Counts and errors
  // well after a clear must show, and those well before it must not.
  task automatic clear_race_case(input int delay);
    int frame_ids [$];
    longint read_edges [$];
    longint counter_start;
    longint counter_end;
    longint flag_start;
    longint flag_end;
    int low;
    int high;
    int value;
    logic [31:0] flags;
    bit flag_after;
    bit flag_before;
    group_start();
    for (int f = 0; f < 24; f++) begin
      mdi_frame frame;
      frame = one_beat_frame(0);
      frame.parity_error_beat = 0;
      void'(env.launch(frame, 0, 1'b0));
      frame_ids.push_back(frame.frame_id);
    end
    wait_mac(delay);
    reg_write(LANE_BASE + 16'(UNIT_COUNTER0) + 16'(4 * LANE_FRAMES), 32'h0);
    counter_start = write_start_edge;
    counter_end = write_end_edge;
    reg_write(LANE_BASE + 16'(UNIT_ERROR), 32'h1);
    flag_start = write_start_edge;
    flag_end = write_end_edge;
    settle(40);

    // each frame is read at the third core edge after its storage write
    foreach (frame_ids[i]) begin
      read_edges.push_back(delivered_edge(0, frame_ids[i] * 4096) + crossing_edges);
    end
    low = 0;
    high = 0;
    flag_after = 1'b0;
    flag_before = 1'b1;
    foreach (read_edges[i]) begin
      if (read_edges[i] > counter_end + 2) begin
        low++;
      end
      if (read_edges[i] >= counter_start - 2) begin
        high++;
      end
      if (read_edges[i] > flag_end + 2) begin
        flag_after = 1'b1;
      end
      if (read_edges[i] >= flag_start - 2) begin
        flag_before = 1'b0;
      end
    end
    lane_counter(0, LANE_FRAMES, value);
    reg_read(LANE_BASE + 16'(UNIT_ERROR), flags);
    if (verbose) begin
      $display("clear race %0d: clear at %0d..%0d, frames read %0d..%0d, count %0d in %0d..%0d, flags %h", delay,
               counter_start, counter_end, read_edges[0], read_edges[read_edges.size() - 1], value, low, high, flags);
    end
    if (value < low || value > high) begin
      fail($sformatf("clear racing counts at %0d: frame counter %0d, expected %0d to %0d", delay, value, low, high));
    end
    if ((flag_after && flags[0] !== 1'b1) || (flag_before && flags[0] !== 1'b0)) begin
      fail($sformatf("clear racing errors at %0d: parity flag %b, errors %s the clear", delay, flags[0],
                     flag_after ? "after" : "before"));
    end
    reg_write(LANE_BASE + 16'(UNIT_ERROR), 32'h7);
  endtask

  // mac_rst_n for its minimum length, then one frame on each lane, which is aborted
  task automatic lane_counter_pulse();
    @(posedge core_clk);
    #(0.1);
    mac_rst_n = 1'b0;
    wait_core(16);
    #(0.1);
    mac_rst_n = 1'b1;
    env.board.lane_reset();
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      int discarded_slack;
      discarded_slack = env.board.counters.lanes[l][LANE_DISCARDED].slack;
      env.launch_flush(l, 0);
      env.board.counters.lanes[l][LANE_ABORTED].slack--;
      env.board.counters.lanes[l][LANE_ABORTED].value++;
      env.board.counters.lanes[l][LANE_DISCARDED].slack = discarded_slack;
    end
    group_finish();
    clear_flags();
  endtask

  // frames that move every lane counter: beats while disabled, then per lane a passed packet,
  // a duplicate, an ignored frame, a foreign session, a malformed header and a frame error
  task automatic lane_counter_traffic(input logic [31:0] first_sequence);
    reg_write(REG_CONTROL, 32'h0);
    env.board.enabled = 1'b0;
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      void'(env.launch(env.new_packet(l, 7'h30, first_sequence, 2), 0));
    end
    group_finish();
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      mdi_frame frame;
      group_start();
      frame = env.new_packet(l, 7'h31 + 7'(l % 2), first_sequence, 2);
      void'(env.launch(frame, 0));
      frame = env.new_packet(l, 7'h33, first_sequence, 1);
      frame.destination = 48'h0200_0000_0001;
      void'(env.launch(frame, 0));
      frame = env.new_packet(l, 7'h34, first_sequence, 1);
      frame.session = {~env.session_base[l / 2], 7'h34};
      void'(env.launch(frame, 0));
      frame = env.new_packet(l, 7'h35, first_sequence, 1);
      frame.udp_length_override = 30;
      void'(env.launch(frame, 0));
      frame = env.new_packet(l, 7'h36 + 7'(l % 2), first_sequence, 2);
      frame.user_error = 1'b1;
      void'(env.launch(frame, 0));
      group_finish();
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      send_one(env.new_packet(l ^ 1, 7'h31 + 7'(l % 2), first_sequence, 2));
    end
  endtask

  // packets on every lane, with a duplicate
  task automatic a_few_packets();
    mdi_frame frame;
    for (int l = 0; l < NUM_LANES; l++) begin
      frame = env.new_packet(l, 7'h01, 32'd7, 3);
      send_one(frame);
    end
    send_one(env.copy_packet(frame, 2));
  endtask

  // -------------------------------------------------------------------------
  // resets

  logic [31:0] reset_sequence [NUM_LANES] = '{32'd1000, 32'd2000, 32'd3000, 32'd4000};

  // stash_valid stays low while the core is in reset
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 3 && stash_valid === 1'b1 && u_sink.check_enable) begin
        fail("stash_valid high during a core reset");
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // three clean packets on lanes 0 and 2, after a reset
  task automatic next_three(input string what);
    group_start();
    for (int k = 0; k < 3; k++) begin
      void'(env.launch(env.new_packet(0, 7'h70, reset_sequence[0]++, 2), 0));
      void'(env.launch(env.new_packet(2, 7'h70, reset_sequence[2]++, 2), 1));
    end
    group_finish();
    channel_check(env.channel_of(0, 7'h70), what);
  endtask

  // edge at which the lane reads a beat of a frame, -1 before the port took it
  function automatic longint read_edge(mdi_frame frame, input int beat);
    longint written;
    written = delivered_edge(frame.lane, frame.frame_id * 4096 + beat);
    return (written < 0) ? -1 : written + crossing_edges;
  endfunction

  // What a lane reset leaves of a frame. The lane and the arbiter act on it at the third core edge
  // after mac_rst_n falls. The lane can ask the arbiter once it holds the sequence, because the
  // message count is not checked, and asks at the latest when it holds the whole session header.
  // A beat that the lane reads at the acting edge or later never reaches the arbiter, so a packet
  // whose sequence comes that late is never checked, and one whose last beat comes that late is
  // revoked. A beat read CUT_MARGIN edges before the acting edge has been acted on: the parser
  // needs a few edges, and a lane can wait four round-robin slots of two cycles at the arbiter.
  localparam int CUT_MARGIN = 12;

  function automatic void classify_cut(frame_plan plan, input longint fall_edge);
    longint act_edge;
    longint ask_first;
    longint ask_last;
    longint end_read;
    act_edge = fall_edge + LANE_RESET_EDGES;
    ask_first = read_edge(plan.frame, (plan.frame.check_byte - 2) / 8);
    ask_last = read_edge(plan.frame, plan.frame.check_byte / 8);
    end_read = read_edge(plan.frame, plan.frame.beat_count() - 1);
    plan.lines_whole = 1'b1;
    plan.cut_edge = act_edge;
    if (ask_first < 0 || ask_first >= act_edge) begin
      plan.unchecked = 1'b1;
    end else if (ask_last >= 0 && ask_last + CUT_MARGIN < act_edge) begin
      plan.check_optional = plan.parse.frame_error && plan.parse.error_byte <= plan.frame.check_byte;
    end
    if (end_read < 0 || end_read >= act_edge) begin
      plan.may_commit = 1'b0;
      plan.may_revoke = 1'b1;
    end else if (end_read + CUT_MARGIN < act_edge) begin
      plan.may_commit = !plan.parse.frame_error;
      plan.may_revoke = plan.parse.frame_error;
    end
    if (verbose) begin
      $display("cut: lane %0d sequence %0d sequence read %0d, header read %0d, end read %0d, reset acts at %0d: check %0d/%0d, commit %0d, revoke %0d",
               plan.frame.lane, plan.frame.sequence_number, ask_first, ask_last, end_read, act_edge, !plan.unchecked,
               plan.check_optional, plan.may_commit, plan.may_revoke);
    end
  endfunction

  // Core cycles that span as much time at the bench's period as a number of them did at 941 ps,
  // rounded up or to the nearest
  function automatic int cycles_of_release(input int cycles, input bit nearest = 1'b0);
    return (cycles * 941 + (nearest ? period_ps / 2 : period_ps - 1)) / period_ps;
  endfunction

  // how far the MAC resets reached before a sequence and after a frame's end, in core edges
  longint sweep_reach [2] = '{-1000, -1000};

  // mac_rst_n alone, k core cycles into a frame on every lane, so that the arbiter may hold an
  // open packet of each lane at the reset
  task automatic mac_reset_case(input int k);
    frame_plan cut[$];
    longint fall_edge;
    group_start();
    cut.push_back(env.launch_cut(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 1));
    cut.push_back(env.launch_cut(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 2));
    cut.push_back(env.launch_cut(env.new_packet(1, 7'h73, env.sequence_of(env.channel_of(1, 7'h73)), 3), 0));
    cut.push_back(env.launch_cut(env.new_packet(3, 7'h73, env.sequence_of(env.channel_of(3, 7'h73)), 3), 3));
    wait_core(k);
    #(0.1);
    mac_rst_n = 1'b0;
    fall_edge = core_edges;
    wait_core(16);
    wait_mac(1);
    #(0.1);
    mac_rst_n = 1'b1;
    env.board.counters.clear_lanes();

    // the first beats after the release, then three clean packets
    for (int l = 0; l < NUM_LANES; l++) begin
      env.cursor[l] = 0;
    end
    void'(env.launch_whole(env.new_packet(0, 7'h70, reset_sequence[0]++, 2), 0));
    void'(env.launch_whole(env.new_packet(2, 7'h70, reset_sequence[2]++, 2), 0));
    env.launch_flush(1, 0);
    env.launch_flush(3, 0);
    while (!ports_idle()) begin
      wait_mac(1);
    end
    foreach (cut[i]) begin
      longint sequence_read;
      longint end_read;
      classify_cut(cut[i], fall_edge);
      sequence_read = read_edge(cut[i].frame, (cut[i].frame.check_byte - 2) / 8);
      end_read = read_edge(cut[i].frame, cut[i].frame.beat_count() - 1);
      if (sequence_read >= 0 && sequence_read - (fall_edge + LANE_RESET_EDGES) > sweep_reach[0]) begin
        sweep_reach[0] = sequence_read - (fall_edge + LANE_RESET_EDGES);
      end
      if (end_read >= 0 && fall_edge + LANE_RESET_EDGES - end_read > sweep_reach[1]) begin
        sweep_reach[1] = fall_edge + LANE_RESET_EDGES - end_read;
      end
    end
    group_finish();
    for (int l = 0; l < NUM_LANES; l++) begin
      expect_flags(LANE_BASE + 16'(l) * LANE_STRIDE, 32'h4, $sformatf("lane %0d abort flag after a MAC reset", l));
      reg_write(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_ERROR), 32'h4);
    end
    expect_irq(8'h00, 8'hFF, "abort flags cleared");
    channel_check(env.channel_of(0, 7'h70), $sformatf("pair 0 after a MAC reset at %0d", k));
    channel_check(env.channel_of(2, 7'h70), $sformatf("pair 1 after a MAC reset at %0d", k));
    channel_check(env.channel_of(1, 7'h73), $sformatf("lane 1 after a MAC reset at %0d", k));
    channel_check(env.channel_of(3, 7'h73), $sformatf("lane 3 after a MAC reset at %0d", k));
    sync_arbiter($sformatf("MAC reset at %0d", k));
    next_three($sformatf("MAC reset at %0d", k));
  endtask

  // CONTROL.enable cleared k core cycles into a packet on lanes 0 and 2: a lane finishes the
  // frame that it has started, so no packet is cut or revoked, and later frames are discarded whole
  task automatic disable_case(input int k);
    group_start();
    for (int f = 0; f < 3; f++) begin
      void'(env.launch_whole(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 0));
      void'(env.launch_whole(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 1));
    end
    wait_core(k);
    reg_write(REG_CONTROL, 32'h0);
    group_finish();
    reg_write(REG_CONTROL, 32'h1);
    channel_check(env.channel_of(0, 7'h70), $sformatf("pair 0 after a lane disable at %0d", k));
    channel_check(env.channel_of(2, 7'h70), $sformatf("pair 1 after a lane disable at %0d", k));
    sync_arbiter($sformatf("lane disable at %0d", k));
    clear_counters();
    next_three($sformatf("lane disable at %0d", k));
  endtask

  // core_rst_n alone, k core cycles into a frame, with traffic across the sweep's end
  task automatic core_reset_case(input int k);
    logic [31:0] first_sequence [NUM_LANES];
    logic [31:0] scratch;
    scratch = 32'hC0DE_0000 + 32'(k);
    reg_write(REG_SCRATCH, scratch);
    group_start();
    void'(env.launch_cut(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 1));
    void'(env.launch_cut(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 2));

    // lanes 1 and 3 send misses through the reset and past the sweep
    for (int l = 1; l < NUM_LANES; l += 2) begin
      first_sequence[l] = reset_sequence[l];
      for (int f = 0; f < 26; f++) begin
        mdi_frame frame;
        frame = env.new_packet(l, 7'h71, reset_sequence[l]++, 1, 12);
        frame.messages[0] = env.make_message(env.pick_miss(), 12);
        void'(env.launch(frame, (f == 0) ? (k % 5) : 0, 1'b0));
      end
    end
    wait_core(k);
    #(0.1);
    core_rst_n = 1'b0;
    u_sink.hold_check = 1'b0;
    wait_core(16);
    wait_mac(1);
    #(0.1);
    core_rst_n = 1'b1;

    // an access at once, which completes when cfg_clk_out runs again
    reg_write(REG_SCRATCH, scratch ^ 32'hFFFF_FFFF);
    u_sink.hold_check = 1'b1;
    for (int l = 0; l < NUM_LANES; l += 2) begin
      env.cursor[l] = 0;
      env.launch_flush(l, 0);
    end
    wait_sweep();
    group_finish();
    env.board.core_reset();
    env.board.lane_reset();
    env.board.counters.clear();
    reg_expect(REG_SCRATCH, scratch ^ 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH written at the end of a core reset");
    reg_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL kept through a core reset");
    reg_expect(REG_SESSION_BASE0, {23'b0, env.session_base[0]}, 32'hFFFF_FFFF, "SESSION_BASE0 kept");

    // frames across the sweep's end: whole frames discarded, then whole frames passed
    for (int l = 1; l < NUM_LANES; l += 2) begin
      logic [31:0] passed;
      logic [31:0] value;
      logic [15:0] lane_base;
      lane_base = LANE_BASE + 16'(l) * LANE_STRIDE;
      reg_read(lane_base + 16'(UNIT_COUNTER0) + 16'(4 * LANE_PASSED), passed);
      reg_read(lane_base + 16'(UNIT_COUNTER0) + 16'(4 * LANE_MALFORMED), value);
      if (value != 0) begin
        fail($sformatf("lane %0d: %0d malformed packets across the sweep's end", l, value));
      end
      reg_read(lane_base + 16'(UNIT_COUNTER0) + 16'(4 * LANE_FRAME_ERRORS), value);
      if (value != 0) begin
        fail($sformatf("lane %0d: %0d frame errors across the sweep's end", l, value));
      end
      if (passed == 0 || passed > 26) begin
        fail($sformatf("lane %0d: %0d packets passed after the sweep", l, passed));
      end
      begin
        channel_state_t state;
        state = '0;
        state.expected = reset_sequence[l];
        state.feed = 1'(l);
        state.valid = 1'b1;
        env.board.arbiter_set_entry(env.channel_of(l, 7'h71), state);
      end
      channel_check(env.channel_of(l, 7'h71), $sformatf("lane %0d across the sweep's end (core reset at %0d)", l, k));
    end

    // set up again, then three clean packets
    reconfigure_small();
    next_three($sformatf("core reset at %0d", k));
  endtask

  // rings and filter entries that the reset runs use
  task automatic reconfigure_small();
    env.hit_ids.delete();
    for (int q = 0; q < 2; q++) begin
      ring_setup(q, 34'h0_4000_0000 + 34'(q) * 34'h10_0000, 512);
      filter_add(32'h5EED_0000 + 32'(q * 77), q);
    end
    clear_flags();
    clear_counters();
  endtask

  // cfg_rst_n alone in mid-traffic, with a write held on awvalid
  task automatic cfg_reset_case(input int k);
    logic [31:0] value;
    group_start();
    for (int f = 0; f < 4; f++) begin
      void'(env.launch_whole(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 0));
      void'(env.launch_whole(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 0));
    end
    wait_core(k);
    @(posedge cfg_clk_out);
    #(0.1);
    cfg_rst_n = 1'b0;
    fork
      axil_write(REG_SCRATCH, 32'h5555_0000 + 32'(k));
      begin
        repeat (9) @(posedge cfg_clk_out);
        #(0.1);
        cfg_rst_n = 1'b1;
        axil_read(REG_ID, value);
        if (value != BLOCK_ID) begin
          fail("ID read right after the configuration reset");
        end
      end
    join
    env.board.enabled = 1'b0;
    reg_expect(REG_SCRATCH, 32'h5555_0000 + 32'(k), 32'hFFFF_FFFF, "write held through the configuration reset");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the configuration reset");
    reg_expect(REG_SESSION_BASE0, 32'h0, 32'hFFFF_FFFF, "SESSION_BASE0 after the configuration reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the configuration reset");
    group_finish();
    channel_check(env.channel_of(0, 7'h70), $sformatf("pair 0 after a configuration reset at %0d", k));
    channel_check(env.channel_of(2, 7'h70), $sformatf("pair 1 after a configuration reset at %0d", k));
    sync_arbiter($sformatf("configuration reset at %0d", k));

    // frames while disabled are discarded whole
    group_start();
    void'(env.launch(env.new_packet(0, 7'h70, reset_sequence[0], 2), 0));
    group_finish();
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
    check_counters($sformatf("configuration reset at %0d", k));
    clear_counters();
    next_three($sformatf("configuration reset at %0d", k));
  endtask

  // every reset together in mid-traffic, at the longer minimum
  task automatic all_reset_case(input int k);
    group_start();
    void'(env.launch_cut(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 1));
    void'(env.launch_cut(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 2));
    wait_core(k);
    #(0.1);
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    u_sink.hold_check = 1'b0;
    wait_core(17);
    #(0.1);
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    u_sink.hold_check = 1'b1;
    for (int l = 0; l < NUM_LANES; l++) begin
      env.cursor[l] = 0;
      env.launch_flush(l, 0);
    end
    env.board.enabled = 1'b0;
    wait_sweep();
    group_finish();
    env.board.core_reset();
    env.board.lane_reset();
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after all resets");
    reg_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after all resets");
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    reconfigure_small();
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
    next_three($sformatf("all resets at %0d", k));
  endtask

  // cfg_rst_n together with core_rst_n or with mac_rst_n, in mid-traffic
  task automatic pair_reset_case(input int k, input bit with_core);
    logic [31:0] value;
    string what;
    frame_plan cut[$];
    longint fall_edge;
    what = with_core ? "configuration and core resets" : "configuration and MAC resets";
    group_start();
    cut.push_back(env.launch_cut(env.new_packet(0, 7'h70, reset_sequence[0]++, 3), 1));
    cut.push_back(env.launch_cut(env.new_packet(2, 7'h70, reset_sequence[2]++, 3), 2));
    wait_core(k);
    #(0.1);
    cfg_rst_n = 1'b0;
    fall_edge = core_edges;
    if (with_core) begin
      core_rst_n = 1'b0;
      u_sink.hold_check = 1'b0;
    end else begin
      mac_rst_n = 1'b0;
    end
    wait_core(17);
    #(0.1);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    u_sink.hold_check = 1'b1;
    if (!with_core) begin
      env.board.lane_reset();
    end

    // an access at once, then the lanes flushed while disabled
    axil_read(REG_ID, value);
    if (value != BLOCK_ID) begin
      fail($sformatf("ID read right after the %s reads %h", what, value));
    end
    env.board.enabled = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      env.cursor[l] = 0;
      env.launch_flush(l, 0);
    end
    if (with_core) begin
      wait_sweep();
    end else begin
      while (!ports_idle()) begin
        wait_mac(1);
      end
      foreach (cut[i]) begin
        classify_cut(cut[i], fall_edge);
      end
    end
    group_finish();
    if (with_core) begin
      env.board.core_reset();
      env.board.lane_reset();
    end
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {"CONTROL after the ", what});
    reg_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, {"SCRATCH after the ", what});
    reg_expect(REG_SESSION_BASE0, 32'h0, 32'hFFFF_FFFF, {"SESSION_BASE0 after the ", what});
    if (!with_core) begin
      channel_check(env.channel_of(0, 7'h70), {"pair 0 after the ", what});
      channel_check(env.channel_of(2, 7'h70), {"pair 1 after the ", what});
      sync_arbiter(what);
      check_counters(what);
    end
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    if (with_core) begin
      reconfigure_small();
    end else begin
      clear_flags();
      clear_counters();
    end
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
    next_three($sformatf("%s at %0d", what, k));
  endtask

  // mac_rst_n for exactly its minimum length, with frames from the first mac_clk edge after it
  task automatic mac_minimum_case(input int k);
    group_start();
    wait_core(k);
    @(posedge core_clk);
    #(0.1);
    mac_rst_n = 1'b0;
    wait_core(16);
    #(0.1);
    mac_rst_n = 1'b1;
    env.board.lane_reset();
    for (int l = 0; l < NUM_LANES; l++) begin
      int discarded_slack;
      env.cursor[l] = 0;
      discarded_slack = env.board.counters.lanes[l][LANE_DISCARDED].slack;
      env.launch_flush(l, 0);
      env.board.counters.lanes[l][LANE_ABORTED].slack--;
      env.board.counters.lanes[l][LANE_ABORTED].value++;
      env.board.counters.lanes[l][LANE_DISCARDED].slack = discarded_slack;
    end
    for (int f = 0; f < 2; f++) begin
      void'(env.launch(env.new_packet(0, 7'h70, reset_sequence[0]++, 2), 0));
      void'(env.launch(env.new_packet(2, 7'h70, reset_sequence[2]++, 2), 0));
    end
    group_finish();
    for (int l = 0; l < NUM_LANES; l++) begin
      expect_flags(LANE_BASE + 16'(l) * LANE_STRIDE, 32'h4, $sformatf("lane %0d abort flag after a short MAC reset", l));
    end
    check_counters($sformatf("MAC reset of minimum length at %0d", k));
    clear_flags();
    clear_counters();
  endtask

  // Where the lane reset acts against the staging grants of the lane under test: the acting edge
  // less the edge at which the lane let go of its nearest line. At -1 the lane acts at the grant
  // (the end of the odd cycle), at 0 at the edge at which the line leaves (the end of the even
  // cycle), and at 1 and 2 mac_rst_n fell in the odd and in the even cycle of the grant. The
  // second index tells whether the reset cut the slow packet.
  bit grant_phase_seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

  // distance of a line's leaving edge from the middle of those four cases
  function automatic longint edge_distance(input longint act_edge, input longint leave_edge);
    longint twice;
    twice = 2 * (act_edge - leave_edge) - 1;
    return (twice < 0) ? -twice : twice;
  endfunction

  // mac_rst_n while short frames are being dropped behind a slow packet: the lane then aborts
  // exactly one frame, whatever abort it owed before. With cut_packet the reset falls while the
  // slow packet's last beats arrive instead, so that the packet is revoked while lines of it
  // still wait in the lane.
  task automatic flood_reset_case(input int lane, input int offset, input bit cut_packet, input bit aimed = 1'b0);
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint message_count;
    longint fall_edge;
    longint act_edge;
    longint end_read;
    longint nearest;
    int flood_ids[int];
    int remaining;
    int counts [LANE_COUNTERS];
    mdi_frame packet;
    mdi_frame last;
    frame_plan plan;
    stream_packet last_item;
    stream_packet packet_item;
    stash_record_t records[$];
    string where;
    int extra;
    extra = busy_lengthening(6, 8);
    packets = 0;
    message_count = 0;
    consume_rings();
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      if (l != lane) begin
        queue_pair_traffic(l, -1, 0, 140, 0, 1'b1, 7'h40 + 7'(4 * l),
                           frames_sent, packets, message_count, 6 + extra, 8 + extra);
      end
    end
    lane_feed::push_idle(lane, 20);
    packet = env.new_packet(lane, 7'h7C, env.sequence_of(env.channel_of(lane, 7'h7C)), slow_packet_messages(10));
    plan = env.launch(packet, 0, 1'b0);
    env.stream.add_copy(packet, plan.parse, env.board.filter, 1'b1);
    for (int f = 0; f < 30; f++) begin
      mdi_frame frame;
      frame = one_beat_frame(lane);
      flood_ids[frame.frame_id] = 1;
      void'(env.launch(frame, 0, 1'b0));
    end
    lane_feed::push_idle(lane, 100);
    last = env.new_packet(lane, 7'h7D, env.sequence_of(env.channel_of(lane, 7'h7D)), 2);
    plan = env.launch(last, 0, 1'b0);
    env.stream.add_copy(last, plan.parse, env.board.filter, 1'b0);

    // Reset while the tenth short frame arrives, or while the slow packet's last beats arrive,
    // timed against the lane's lines. While the other three lanes keep the staging buffer busy,
    // the lane lets go of a line every 8 edges, so the next one leaves 8 edges after the one
    // last seen at the stash port, and the reset acts offset edges after that. An aimed reset
    // in a flood is timed the same way from the sixth short frame on.
    if (cut_packet || aimed) begin
      int seen;
      longint stashed;
      longint give_up;
      wait_mac(20 + packet.beat_count() + (cut_packet ? -6 : 6));
      seen = u_sink.received.size();
      stashed = -1;
      give_up = core_edges + 64;
      while (stashed < 0 && core_edges < give_up) begin
        @(posedge core_clk);
        #(0.1);
        for (int r = seen; r < u_sink.received.size(); r++) begin
          if (int'(u_sink.received[r].data[DESC_LANE_LSB +: 2]) == lane) begin
            stashed = u_sink.received[r].edge_index;
          end
        end
        seen = u_sink.received.size();
      end
      if (stashed < 0) begin
        fail($sformatf("lane %0d: no line of the lane at the stash port within 64 edges, so the MAC reset %s at %0d is not timed",
                       lane, cut_packet ? "in a slow packet" : "aimed in a flood", offset));
      end else begin
        wait_core(int'(stashed - LEAVE_TO_STASH_EDGES + 8 + offset - LANE_RESET_EDGES - core_edges));
      end
    end else begin
      wait_mac(20 + packet.beat_count() + 10);
      wait_core(offset);
    end
    #(0.1);
    mac_rst_n = 1'b0;
    fall_edge = core_edges;
    act_edge = fall_edge + LANE_RESET_EDGES;
    wait_core(16);
    #(0.1);
    mac_rst_n = 1'b1;
    remaining = 0;
    foreach (lane_feed::beats[lane][b]) begin
      if (lane_feed::beats[lane][b].valid && flood_ids.exists(lane_feed::beats[lane][b].tag / 4096)) begin
        remaining++;
      end
    end
    settle(80);
    records = u_sink.received;
    drain_stream();
    env.stream.tally();
    last_item = env.stream.packets[{env.channel_of(lane, last.session[6:0]), last.sequence_number}];
    if (!last_item.complete()) begin
      fail($sformatf("lane %0d: packet after a MAC reset in a flood has %0d of %0d lines", lane, last_item.seen,
                     last_item.expected_count()));
    end

    // The slow packet is revoked when its last beat comes at the acting edge or later. Its end
    // can come later than the read of that beat, because the lane is behind. A revoked packet
    // keeps the error bit off exactly the lines that its lane let go at the acting edge or
    // before.
    packet_item = env.stream.packets[{env.channel_of(lane, packet.session[6:0]), packet.sequence_number}];
    end_read = read_edge(packet, packet.beat_count() - 1);
    if (!packet_item.revoked(lane) && (cut_packet || end_read < 0 || end_read >= act_edge)) begin
      fail($sformatf("lane %0d: slow packet not revoked, last beat read at %0d, MAC reset acting at %0d", lane, end_read,
                     act_edge));
    end
    if (!packet_item.revoked(lane) && !packet_item.complete()) begin
      fail($sformatf("lane %0d: packet before a MAC reset in a flood has %0d of %0d lines and was not revoked", lane,
                     packet_item.seen, packet_item.expected_count()));
    end
    nearest = -1;
    foreach (records[r]) begin
      logic [511:0] line;
      longint leave_edge;
      line = records[r].data;
      if (int'(line[DESC_LANE_LSB +: 2]) != lane) begin
        continue;
      end
      leave_edge = records[r].edge_index - LEAVE_TO_STASH_EDGES;
      if (nearest < 0 || edge_distance(act_edge, leave_edge) < edge_distance(act_edge, nearest)) begin
        nearest = leave_edge;
      end
      if (is_error_line(line) || line[DESC_CHANNEL_LSB +: 8] != env.channel_of(lane, packet.session[6:0]) ||
          line[DESC_SEQUENCE_LSB +: 32] != packet.sequence_number || !packet_item.revoked(lane)) begin
        continue;
      end
      if (line[DESC_ERROR_BIT] != (leave_edge > act_edge)) begin
        fail($sformatf("lane %0d: line that left at %0d against a MAC reset that acts at %0d: %s", lane, leave_edge,
                       act_edge, describe(line)));
      end
    end
    if (nearest >= 0 && act_edge - nearest >= -1 && act_edge - nearest <= 2) begin
      grant_phase_seen[cut_packet][act_edge - nearest + 1] = 1'b1;
    end
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      lane_counter(lane, c, counts[c]);
    end
    where = cut_packet ? "in a slow packet" : aimed ? "aimed in a flood" : "in a flood";
    $display("resets: MAC reset %s on lane %0d at %0d: acts %0d edges after the nearest line left, %0d short frames after the release, %0d received, %0d aborted, packet %0d of %0d lines, revoked %0d",
             where, lane, offset, (nearest < 0) ? 99 : act_edge - nearest,
             remaining, counts[LANE_IGNORED], counts[LANE_ABORTED], packet_item.seen, packet_item.expected_count(),
             packet_item.revoked(lane));
    if (counts[LANE_ABORTED] != 1) begin
      fail($sformatf("lane %0d: %0d frames aborted after a MAC reset in a flood, expected 1", lane, counts[LANE_ABORTED]));
    end
    if (counts[LANE_IGNORED] > remaining - (cut_packet ? 0 : 1) || counts[LANE_IGNORED] < remaining - 4) begin
      fail($sformatf("lane %0d: %0d short frames received after the reset, %0d sent", lane, counts[LANE_IGNORED],
                     remaining));
    end
    if (counts[LANE_FRAMES] != counts[LANE_IGNORED] + 1 || counts[LANE_FRAME_ERRORS] != 0) begin
      fail($sformatf("lane %0d: %0d frames and %0d frame errors after the reset", lane, counts[LANE_FRAMES],
                     counts[LANE_FRAME_ERRORS]));
    end
    new_stream();
    env.board.lane_reset();
    clear_flags();
    clear_counters();
  endtask

  task automatic run_resets();
    reset_all();
    configure_block(512, 0);
    reconfigure_small();
    next_three("after the first reset");

    // The sweeps span the same stretch of a frame at every period, 34 core cycles at 941 ps. The
    // MAC resets go on until one acts after a lane has read the last beat of its frame.
    $display("resets: MAC reset at each core cycle of a frame");
    for (int k = 0; k < 2 * cycles_of_release(34) && (k < cycles_of_release(34) || sweep_reach[1] < 1); k++) begin
      mac_reset_case(k);
    end
    $display("resets: MAC resets from %0d edges before a lane read a sequence to %0d after a lane read a frame's last beat",
             sweep_reach[0], sweep_reach[1]);
    if (sweep_reach[1] < 1) begin
      fail($sformatf("no MAC reset in the sweep acts after a lane read a frame's last beat, the latest %0d edges after",
                     sweep_reach[1]));
    end
    check_counters("MAC resets");
    $display("resets: core reset at each beat of a frame");
    for (int k = 0; k < 12; k++) begin
      core_reset_case(cycles_of_release(3 * k + k % 3, 1'b1));
    end
    $display("resets: configuration reset");
    for (int k = 0; k < 3; k++) begin
      cfg_reset_case(5 * k);
    end
    $display("resets: lane disable in the middle of a packet");
    for (int k = 0; k < 3; k++) begin
      disable_case(13 * k + 4);
    end
    $display("resets: every reset together");
    for (int k = 0; k < 3; k++) begin
      all_reset_case(7 * k + 3);
    end
    $display("resets: configuration reset with one other");
    pair_reset_case(4, 1'b1);
    pair_reset_case(9, 1'b0);
    $display("resets: MAC reset of minimum length, traffic at once");
    for (int k = 0; k < 3; k++) begin
      mac_minimum_case(k);
    end
    // The staging buffer grants one of four busy lanes every second cycle, so eight offsets put
    // the reset into each cycle of a grant of the lane under test, and its acting edge onto the
    // end of each. Four more cut the slow packet at each of these.
    $display("resets: MAC reset while frames are dropped");
    for (int offset = 0; offset < 8; offset++) begin
      flood_reset_case(2, offset, 1'b0);
    end
    for (int offset = -1; offset <= 2; offset++) begin
      flood_reset_case(2, offset, 1'b1);
    end

    // Where the lane's lines fall against the eight offsets depends on the period. Aim a reset
    // at each alignment that they missed.
    for (int p = 0; p < 4; p++) begin
      if (!grant_phase_seen[0][p]) begin
        flood_reset_case(2, p - 1, 1'b0, 1'b1);
      end
    end

    // The filter takes the partner's lookup first while the partner's parser waits, so the
    // lane's lines do not always leave 8 edges apart and an aimed reset can miss. Aim again, up
    // to three more times, at each alignment of either family still missed.
    for (int attempt = 0; attempt < 3; attempt++) begin
      for (int p = 0; p < 4; p++) begin
        if (!grant_phase_seen[0][p]) begin
          flood_reset_case(2, p - 1, 1'b0, 1'b1);
        end
        if (!grant_phase_seen[1][p]) begin
          flood_reset_case(2, p - 1, 1'b1);
        end
      end
    end
    $display("resets: alignments reached in a flood %0d%0d%0d%0d and in a slow packet %0d%0d%0d%0d, for -1, 0, 1 and 2 edges",
             grant_phase_seen[0][0], grant_phase_seen[0][1], grant_phase_seen[0][2], grant_phase_seen[0][3],
             grant_phase_seen[1][0], grant_phase_seen[1][1], grant_phase_seen[1][2], grant_phase_seen[1][3]);
    foreach (grant_phase_seen[c, p]) begin
      if (!grant_phase_seen[c][p]) begin
        string family;
        family = (c == 1) ? "slow packet" : "flood";
        fail($sformatf("no MAC reset in a %s that acts %0d edges after a line of the lane left", family, p - 1));
      end
    end
    check_counters("resets");

    // run register writes across a combined reset
    run_reset_write();
  endtask

  // -------------------------------------------------------------------------
  // lane input FIFO, counters and header ends

  // read one lane counter
  task automatic lane_counter(input int lane, input int counter, output int value);
    logic [31:0] word;
    reg_read(LANE_BASE + 16'(lane) * LANE_STRIDE + 16'(UNIT_COUNTER0) + 16'(4 * counter), word);
    value = int'(word);
  endtask

  // a frame of one beat, which ends before the UDP length and is ignored
  function automatic mdi_frame one_beat_frame(input int lane);
    mdi_frame frame;
    frame = new(lane, 16'h0, 32'h0, env.next_stamp(lane));
    frame.frame_id = env.next_frame_id++;
    frame.destination = 48'h0200_0000_0001;
    frame.truncate_at = 8;
    return frame;
  endfunction

  // sessions of the busy lanes, new in every case so that no packet is late
  int fifo_sessions = 0;
  logic [31:0] fifo_sequence [NUM_LANES] = '{32'd100, 32'd200, 32'd300, 32'd400};

  // The lane under test gets a lookup every 8 core cycles and falls behind by what that takes
  // beyond the 3.84 ns in which a 12-byte message arrives. Short frames pile up while it works
  // that off, so the slow packet is sized to leave as long a backlog as the given count does at
  // 941 ps.
  function automatic int slow_packet_messages(input int messages);
    return (messages * (8 * 941 - 3840) + (8 * period_ps - 3840) / 2) / (8 * period_ps - 3840);
  endfunction

  // The other three lanes keep the filter busy, so that the lane under test falls behind while
  // a packet's messages wait for lookups. One-beat frames then queue behind that packet until
  // frame starts fill the timestamp FIFO or the beats fill the data FIFO, and the next ones are
  // dropped and must end as aborted frames. A clean packet after a pause must then arrive with
  // its own timestamp.
  task automatic fifo_case(input int lane, input int messages, input int frames);
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint message_count;
    int start_counts [LANE_COUNTERS];
    int end_counts [LANE_COUNTERS];
    int received;
    int aborted;
    int lost;
    logic [31:0] flags;
    mdi_frame packet;
    mdi_frame last;
    frame_plan plan;
    stream_packet first_item;
    stream_packet last_item;
    int extra;
    extra = busy_lengthening(6, 8);
    messages = slow_packet_messages(messages);
    packets = 0;
    message_count = 0;
    begin
      random_source source;
      source = new(64'(7919 * (lane + 1) + frames));
      env.rng = source;
    end
    consume_rings();
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      lane_counter(lane, c, start_counts[c]);
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      reg_write(LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_ERROR), 32'h7);
    end

    // other lanes first, then the packet and the short frames
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      if (l != lane) begin
        queue_pair_traffic(l, -1, 0, 260, 0, 1'b1, 7'(fifo_sessions % 96),
                           frames_sent, packets, message_count, 6 + extra, 8 + extra);
        fifo_sessions += 4;
      end
    end
    lane_feed::push_idle(lane, 20);
    packet = env.new_packet(lane, 7'h70 + 7'(lane), fifo_sequence[lane], messages);
    plan = env.launch(packet, 0, 1'b0);
    env.stream.add_copy(packet, plan.parse, env.board.filter, 1'b0);
    for (int f = 0; f < frames; f++) begin
      void'(env.launch(one_beat_frame(lane), 0, 1'b0));
    end
    lane_feed::push_idle(lane, 200);
    last = env.new_packet(lane, 7'h74 + 7'(lane), fifo_sequence[lane]++, 2);
    plan = env.launch(last, 0, 1'b0);
    env.stream.add_copy(last, plan.parse, env.board.filter, 1'b0);
    settle(80);
    drain_stream();
    env.stream.tally();

    // the packet whole or aborted, the last packet whole
    first_item = env.stream.packets[{env.channel_of(lane, packet.session[6:0]), packet.sequence_number}];
    last_item = env.stream.packets[{env.channel_of(lane, last.session[6:0]), last.sequence_number}];
    if (!last_item.complete()) begin
      fail($sformatf("lane %0d: packet after the short frames has %0d of %0d lines", lane, last_item.seen,
                     last_item.expected_count()));
    end
    for (int c = 0; c < LANE_COUNTERS; c++) begin
      lane_counter(lane, c, end_counts[c]);
    end
    received = end_counts[LANE_IGNORED] - start_counts[LANE_IGNORED];
    aborted = end_counts[LANE_ABORTED] - start_counts[LANE_ABORTED];
    lost = frames - received + (first_item.complete() ? 0 : 1);
    $display("lanes: FIFO case on lane %0d: %0d of %0d short frames received, packet %0d of %0d lines, revoked %0d, %0d aborted",
             lane, received, frames, first_item.seen, first_item.expected_count(), first_item.revoked(lane), aborted);

    // count every lost frame as aborted, also those lost while an abort entry is owed
    if (aborted != lost) begin
      fail($sformatf("lane %0d: %0d frames lost and %0d counted as aborted", lane, lost, aborted));
    end
    if (end_counts[LANE_FRAMES] - start_counts[LANE_FRAMES] != received + 2) begin
      fail($sformatf("lane %0d: %0d frames received, expected %0d", lane, end_counts[LANE_FRAMES] - start_counts[LANE_FRAMES],
                     received + 2));
    end
    if (end_counts[LANE_FRAME_ERRORS] - start_counts[LANE_FRAME_ERRORS] != lost - frames + received) begin
      fail($sformatf("lane %0d: %0d frame errors", lane, end_counts[LANE_FRAME_ERRORS] - start_counts[LANE_FRAME_ERRORS]));
    end
    reg_read(LANE_BASE + 16'(lane) * LANE_STRIDE + 16'(UNIT_ERROR), flags);
    if (flags != ((aborted > 0) ? 32'h4 : 32'h0)) begin
      fail($sformatf("lane %0d: flags %h after %0d aborted frames", lane, flags, aborted));
    end
    reg_write(LANE_BASE + 16'(lane) * LANE_STRIDE + 16'(UNIT_ERROR), 32'h7);
    new_stream();
  endtask

  // a frame that ends early, counted here from the specification's order of checks
  task automatic launch_short(input int lane, input bit vlan, input int length, input int kind, input int counter,
                              input bit frame_error);
    mdi_frame frame;
    frame = env.new_packet(lane, 7'h50, 32'd1, 2);
    frame.vlan = vlan;
    frame.truncate_at = length;
    case (kind)
      1: frame.udp_length_override = 99;
      2: frame.session = {~env.session_base[lane / 2], 7'h50};
      default: ;
    endcase
    void'(env.launch(frame, 0, 1'b0));
    env.board.counters.lanes[lane][LANE_FRAMES].value++;
    if (counter >= 0) begin
      env.board.counters.lanes[lane][counter].value++;
    end
    if (frame_error) begin
      env.board.counters.lanes[lane][LANE_FRAME_ERRORS].value++;
    end
  endtask

  // Frames that end in the header. One that ends before its UDP header is ignored, and one that
  // ends later is truncated unless a UDP length or session that it holds fails its check. The
  // bytes beyond tkeep on the wire fail both checks, so a frame judged on them shows.
  task automatic header_ends(input int lane);
    mdi_frame frame;
    group_start();
    launch_short(lane, 1'b0, 32, 0, LANE_IGNORED, 1'b0);
    launch_short(lane, 1'b0, 34, 0, LANE_IGNORED, 1'b0);
    launch_short(lane, 1'b1, 38, 0, LANE_IGNORED, 1'b0);

    // without a tag: UDP length in bytes 38 and 39, session in 42 and 43
    launch_short(lane, 1'b0, 35, 0, -1, 1'b1);
    launch_short(lane, 1'b0, 39, 1, -1, 1'b1);
    launch_short(lane, 1'b0, 40, 0, -1, 1'b1);
    launch_short(lane, 1'b0, 40, 1, LANE_MALFORMED, 1'b0);
    launch_short(lane, 1'b0, 43, 2, -1, 1'b1);
    launch_short(lane, 1'b0, 44, 0, -1, 1'b1);
    launch_short(lane, 1'b0, 47, 0, -1, 1'b1);
    launch_short(lane, 1'b0, 48, 2, LANE_FOREIGN, 1'b0);

    // with a tag, ending inside beat 5: UDP length in bytes 42 and 43, session in 46 and 47
    launch_short(lane, 1'b1, 39, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 40, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 41, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 43, 1, -1, 1'b1);
    launch_short(lane, 1'b1, 44, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 44, 1, LANE_MALFORMED, 1'b0);
    launch_short(lane, 1'b1, 46, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 47, 2, -1, 1'b1);
    launch_short(lane, 1'b1, 48, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 48, 2, LANE_FOREIGN, 1'b0);
    launch_short(lane, 1'b1, 54, 0, -1, 1'b1);
    launch_short(lane, 1'b1, 56, 0, -1, 1'b1);

    // a packet without messages, which ends in the VLAN check beat
    frame = env.new_packet(lane, 7'h51, 32'(60 + lane), 0);
    frame.vlan = 1'b1;
    void'(env.launch(frame, 0));
    frame = env.new_packet(lane, 7'h51, 32'(61 + lane), 1);
    frame.vlan = 1'b1;
    void'(env.launch(frame, 0));
    group_finish();
  endtask

  // Packets whose last message runs past the UDP payload reach lane 0 while short bursts on the
  // other lanes keep the filter busy, so that the lane still holds beats when that message ends.
  // The bursts are short enough for every lane to keep its frames. The message starts at byte 2
  // of a beat and overruns by 1 to 3 bytes. Its ID arrives while the FIFO holds beats, so it is
  // never looked up, and the complete messages of its packet are delivered.
  task automatic overrun_behind_traffic();
    longint frames_sent [NUM_LANES] = '{0, 0, 0, 0};
    longint packets;
    longint message_count;
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    int overrun[4] = '{1, 2, 1, 3};
    int extra;
    extra = busy_lengthening(6, 8);
    $display("lanes: messages past the UDP payload behind traffic");
    packets = 0;
    message_count = 0;
    reg_read(FILTER_BASE + 16'(UNIT_COUNTER0), lookups_before);
    foreach (overrun[k]) begin
      mdi_frame frame;
      frame_plan plan;
      group_start();
      for (int l = 1; l < NUM_LANES; l++) begin
        queue_pair_traffic(l, -1, 0, 24, 0, 1'b1, 7'h60 + 7'(4 * l),
                           frames_sent, packets, message_count, 6 + extra, 8 + extra);
      end
      lane_feed::push_idle(0, 4);
      frame = env.new_packet(0, 7'h5C, 32'(k + 1), 9);
      frame.messages[8].set_prefix(12 + overrun[k]);
      frame.padding = 8;
      plan = env.launch(frame, 0, 1'b0);
      env.stream.add_copy(frame, plan.parse, env.board.filter, 1'b1);
      settle(40);
      drain_stream();
    end
    env.stream.tally();
    if (env.stream.lost_lines != 0) begin
      fail($sformatf("%0d lines lost behind traffic with messages past the UDP payload", env.stream.lost_lines));
    end
    reg_read(FILTER_BASE + 16'(UNIT_COUNTER0), lookups_after);
    $display("lanes: filter lookups rose by %0d, %0d of them for the busy lanes", lookups_after[15:0] - lookups_before[15:0],
             message_count);
    // count the complete messages only
    if (lookups_after[15:0] - lookups_before[15:0] != 16'(message_count + 8 * $size(overrun))) begin
      fail($sformatf("filter lookups rose by %0d behind traffic, expected %0d: %0d of the busy lanes and 8 for each of %0d malformed packets",
                     lookups_after[15:0] - lookups_before[15:0], message_count + 8 * $size(overrun), message_count,
                     $size(overrun)));
    end
    new_stream();
    consume_rings();
  endtask

  task automatic run_lanes();
    reset_all();
    configure_block(1024, 48);

    $display("lanes: frames that end in the header");
    for (int l = 0; l < NUM_LANES; l++) begin
      header_ends(l);
    end
    check_counters("frames that end in the header");
    clear_counters();

    // the last message runs past the UDP payload by 1 to 6 bytes, into the Ethernet padding
    $display("lanes: messages past the UDP payload");
    for (int l = 0; l < NUM_LANES; l++) begin
      group_start();
      for (int k = 1; k <= 6; k++) begin
        mdi_frame frame;
        frame = env.new_packet(l, 7'h52, 32'(10 * l + k), 3);
        frame.messages[2].set_prefix(12 + k);
        frame.padding = 8;
        void'(env.launch(frame, 0));
      end
      group_finish();
    end
    // the malformed message is still looked up
    reg_expect(FILTER_BASE + 16'(UNIT_COUNTER0), 32'(NUM_LANES * 6 * 3), 32'hFFFF_FFFF,
               "filter lookups of packets with a message past the UDP payload");
    check_counters("messages past the UDP payload");
    clear_counters();

    // The last message starts at byte 3 of a beat and its prefix runs one byte past the UDP
    // payload. Its ID is complete only in the next beat, where the length check fails, so it is
    // never looked up, even from a FIFO that ran empty. Only the two messages before it count
    // as lookups.
    $display("lanes: messages past the UDP payload with the ID in the failing beat");
    for (int l = 0; l < NUM_LANES; l++) begin
      group_start();
      for (int k = 1; k <= 4; k++) begin
        mdi_frame frame;
        frame = env.new_packet(l, 7'h56, 32'(10 * l + k), 3);
        frame.messages[1] = env.make_message(env.pick_hit(), 13);
        frame.messages[2].set_prefix(13);
        frame.padding = 8;
        void'(env.launch(frame, 0));
      end
      group_finish();
    end
    reg_expect(FILTER_BASE + 16'(UNIT_COUNTER0), 32'(NUM_LANES * 4 * 2), 32'hFFFF_FFFF,
               "filter lookups of packets whose ID ends in the beat past the UDP payload");
    check_counters("messages past the UDP payload with the ID in the failing beat");
    clear_counters();

    // the same behind three lanes that keep the filter busy, so that the lane reads the message
    // that runs past the payload from a FIFO that holds beats
    overrun_behind_traffic();
    clear_counters();

    // tkeep marks the valid bytes of the last beat only, so the beats before it count whole
    // whatever their tkeep holds (one bit at least, so that their parity is checked). The UDP
    // length and session checks read bytes whose tkeep bits are clear here, and must still be
    // made.
    $display("lanes: tkeep on the beats before the last");
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [7:0] keeps[4] = '{8'h01, 8'h80, 8'h3C, 8'hFE};
      logic [7:0] narrow_keeps[4] = '{8'h01, 8'h70, 8'h06, 8'h40};
      for (int k = 0; k < 4; k++) begin
        mdi_frame frame;
        frame = env.new_packet(l, 7'h53 + 7'(l % 2), 32'(k + 1), 3, 12 + 5 * k);
        frame.vlan = (k % 2) == 1;
        frame.middle_keep = keeps[k];
        void'(env.launch(frame, 0));
      end
      for (int k = 0; k < 4; k++) begin
        mdi_frame frame;
        frame = env.new_packet(l, 7'h55, 32'(k + 1), 3);
        frame.vlan = (k % 2) == 1;
        frame.middle_keep = narrow_keeps[k];
        if (k < 2) begin
          frame.udp_length_override = 99;
        end else begin
          frame.session = {~env.session_base[l / 2], 7'h55};
        end
        void'(env.launch(frame, 0));
      end
    end
    group_finish();
    check_counters("tkeep on the beats before the last");
    clear_counters();

    // Six short frames: four frame starts fill the timestamp FIFO and one more is lost. Twelve:
    // several are lost, and behind a packet of 18 messages the input FIFO is full as well, so
    // frames are lost while an abort entry waits for room. Behind 24 messages the packet itself
    // overflows the FIFO and is aborted. Every lost frame counts once.
    $display("lanes: short frames behind a slow packet");
    for (int l = 0; l < NUM_LANES; l++) begin
      fifo_case(l, 8, 6);
      fifo_case(l, 18, 12);
    end
    fifo_case(0, 24, 12);
    fifo_case(3, 24, 12);
    // the same on the two other lanes, so that every lane's owed abort is seen at both periods
    fifo_case(1, 24, 12);
    fifo_case(2, 24, 12);
    // shorter packets, whose FIFO is full when the frames behind them are lost, at both periods
    for (int l = 0; l < NUM_LANES; l++) begin
      fifo_case(l, 20, 8);
      fifo_case(l, 22, 6);
    end
  endtask

  // -------------------------------------------------------------------------
  // staging drop flag

  // the identifier of release 1.4, typed in because the package's value follows the RTL
  localparam logic [31:0] RELEASE_ID = 32'h4D44_4902;
  localparam logic [15:0] STAGE_FLAGS = STAGE_BASE + 16'(UNIT_ERROR);
  localparam logic [15:0] STAGE_DROPPED = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4;
  localparam logic [15:0] STAGE_IN_USE = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8;
  localparam int DROP_QUEUE = 3;

  // The flag is set at the edge at which the dropped line would have been written into a slot,
  // always a cfg_clk edge, and axil_irq rises at the next one, the first at least 9 edges after
  // the lane reads the last beat of a one-message frame. Without delays the cfg_clk register
  // takes the flag at the edge that sets it, so the simulation shows the rise 2 edges earlier.
  localparam int READ_TO_IRQ_EDGES = 7;

  // drops that the staging buffer has counted since the last counter clear
  int stage_drops = 0;

  // axil_irq and the register bus, by core edge
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;
  int irq_rises = 0;
  int irq_falls = 0;
  bit irq_level = 1'b0;
  longint cfg_edge = -1;
  longint write_taken_edge = -1;
  longint rvalid_edge = -1;
  longint read_taken_edge = -1;
  bit rvalid_last = 1'b0;

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    if (axil_irq === 1'b1 && !irq_level) begin
      irq_rise_edge = core_edges;
      irq_rises++;
    end else if (axil_irq !== 1'b1 && irq_level) begin
      irq_fall_edge = core_edges;
      irq_falls++;
    end
    irq_level = (axil_irq === 1'b1);
  end

  // handshakes as sampled at the edge, stamped once the edge count has moved on
  always @(posedge cfg_clk_out) begin
    bit write_taken;
    bit read_shown;
    bit read_taken;
    write_taken = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready);
    read_shown = axil_rvalid && !rvalid_last;
    read_taken = axil_rvalid && axil_rready;
    rvalid_last = axil_rvalid && !axil_rready;
    #(core_period / 4.0);
    cfg_edge = core_edges;
    if (write_taken) begin
      write_taken_edge = core_edges;
    end
    if (read_shown) begin
      rvalid_edge = core_edges;
    end
    if (read_taken) begin
      read_taken_edge = core_edges;
    end
  end

  // first cfg_clk_out edge at or after a core edge
  function automatic longint cfg_edge_from(input longint core_edge);
    return ((core_edge - cfg_edge) % 2 == 0) ? core_edge : core_edge + 1;
  endfunction

  // a packet of one or more messages for DROP_QUEUE, on a session of the lane's own
  function automatic mdi_frame drop_packet(input int lane, input int count, input int length = 12);
    logic [6:0] session_low;
    session_low = 7'h30 + 7'(lane);
    return env.packet_with_id(lane, session_low, env.sequence_of(env.channel_of(lane, session_low)), count,
                              env.id_for_queue(DROP_QUEUE), length);
  endfunction

  task automatic send_lines(input int lane, input int count);
    void'(env.launch(drop_packet(lane, count), 0, 1'b0));
    while (!ports_idle()) begin
      wait_core(4);
    end
    wait_core(40);
  endtask

  task automatic expect_stage(input logic [31:0] flags, input string what);
    reg_expect(STAGE_FLAGS, flags, 32'hFFFF_FFFF, {what, ": UNIT_ERROR of the staging buffer"});
    reg_expect(REG_IRQ_STATUS, {31'b0, flags[0]} << 6, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
  endtask

  task automatic expect_drops(input string what);
    reg_expect(STAGE_DROPPED, 32'(stage_drops), 32'hFFFF_FFFF, {what, ": lines dropped while full"});
    reg_expect(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'(stage_drops), 32'hFFFF_FFFF,
               {what, ": RING_DROPS"});
  endtask

  // Stall the stash port and fill every slot. The injector holds a few lines in front of the
  // port, so the count is topped up until all 64 slots are in use.
  task automatic fill_staging(input int lane);
    logic [31:0] used;
    u_sink.ready_mode = 2;
    for (int round = 0; round < 4; round++) begin
      reg_read(STAGE_IN_USE, used);
      if (used == STAGE_SLOTS) begin
        $display("drop_flag: %0d slots in use after %0d rounds", used, round);
        return;
      end
      send_lines(lane, STAGE_SLOTS - int'(used));
    end
    fail($sformatf("staging buffer not full after four rounds, %0d slots in use", used));
  endtask

  // One line for a full buffer, from a frame of one message. Returns the edge at which the lane
  // reads the frame's last beat.
  task automatic drop_line(input int lane, input int length, output longint read);
    mdi_frame frame;
    frame_plan plan;
    frame = drop_packet(lane, 1, length);
    plan = env.launch(frame, 0, 1'b0);
    while (!ports_idle()) begin
      wait_core(2);
    end
    wait_core(24);
    read = read_edge(frame, plan.parse.complete_end[0] / 8);
    stage_drops++;
  endtask

  // a drop with axil_irq enabled, timed from the read of the frame's last beat
  task automatic timed_drop(input int lane, input int length, ref int shortest, ref int longest);
    longint read;
    longint expected;
    int rises;
    rises = irq_rises;
    drop_line(lane, length, read);
    expected = cfg_edge_from(read + READ_TO_IRQ_EDGES);
    if (irq_rises != rises + 1 || irq_rise_edge != expected) begin
      fail($sformatf("drop of a %0d-byte message on lane %0d read at %0d: axil_irq rose %0d times, last at %0d, expected once at %0d",
                     length, lane, read, irq_rises - rises, irq_rise_edge, expected));
    end else begin
      if (irq_rise_edge - read < shortest) shortest = int'(irq_rise_edge - read);
      if (irq_rise_edge - read > longest) longest = int'(irq_rise_edge - read);
    end
  endtask

  // write 1 to clear with axil_irq enabled; returns the edges from the write to the fall
  task automatic timed_clear(output int edges);
    int falls;
    falls = irq_falls;
    reg_write(STAGE_FLAGS, 32'h1);
    wait_core(16);
    edges = int'(irq_fall_edge - write_taken_edge);
    if (irq_falls != falls + 1 || axil_irq !== 1'b0) begin
      fail($sformatf("clear: axil_irq fell %0d times and is %b", irq_falls - falls, axil_irq));
    end
  endtask

  // axil_irq must not move while the flag is set and bit 6 masked, or while the flag is clear
  task automatic expect_irq_still(input logic level, input int rises, input int falls, input string what);
    if (axil_irq !== level || irq_rises != rises || irq_falls != falls) begin
      fail($sformatf("%s: axil_irq %b, %0d rises and %0d falls, expected %b with none", what, axil_irq,
                     irq_rises - rises, irq_falls - falls, level));
    end
  endtask

  // The clear is placed against a drop whose edge follows from the read of its frame's last
  // beat. The last beat's storage write is a whole number of mac_clk periods after the first
  // beat's, so the read is known some twenty edges ahead. A write is applied at both core edges
  // of its cfg_clk cycle, and the clear alone makes axil_irq fall at the second. offset counts
  // cfg_clk cycles from the edge that takes the drop to that second edge, so at offset 0 the
  // drop meets the clear.
  task automatic clear_against_drop(input int lane, input int offset, input int clear_edges, input string what);
    mdi_frame frame;
    frame_plan plan;
    int last_beat;
    int rises;
    int falls;
    real first_time;
    real last_time;
    longint read;
    longint predicted;
    longint drop_edge;
    longint clear_edge;
    longint write_edge;
    logic [31:0] value;
    frame = drop_packet(lane, 1, 12);
    plan = env.launch(frame, 0, 1'b0);
    last_beat = plan.parse.complete_end[0] / 8;
    while (delivered_edge(lane, frame.frame_id * 4096) < 0) begin
      @(posedge mac_clk);
      #(0.01);
    end
    first_time = $realtime - 0.01;
    last_time = first_time + real'(last_beat) * mac_period;
    predicted = longint'($floor(last_time / core_period + 0.5)) + crossing_edges;
    drop_edge = cfg_edge_from(predicted + READ_TO_IRQ_EDGES);
    clear_edge = drop_edge + 2 * offset;
    write_edge = clear_edge - clear_edges;
    if (write_edge - 2 <= core_edges + 1) begin
      fail($sformatf("%s: the write for a clear at %0d cannot be placed from %0d", what, clear_edge, core_edges));
      return;
    end

    // present the write after the cfg_clk edge ahead of the one that takes it
    wait_core(int'(write_edge - 2 - core_edges));
    #(0.1);
    rises = irq_rises;
    falls = irq_falls;
    fork
      axil_write(STAGE_FLAGS, 32'h1);
      begin
        while (!ports_idle()) begin
          wait_core(2);
        end
        wait_core(24);
      end
    join
    stage_drops++;
    read = read_edge(frame, last_beat);
    reg_read(STAGE_FLAGS, value);
    $display("drop_flag: %s: drop taken at %0d, clear at %0d, flag %0d, %0d falls and %0d rises of axil_irq", what,
             drop_edge, clear_edge, value[0], irq_falls - falls, irq_rises - rises);
    if (read != predicted || write_taken_edge != write_edge) begin
      fail($sformatf("%s: the read came at %0d and the write at %0d, placed for %0d and %0d", what, read,
                     write_taken_edge, predicted, write_edge));
      return;
    end

    // drop, then clear: the flag ends clear; clear, then drop: axil_irq dips and the flag ends set
    if (offset > 0) begin
      if (value != 32'h0 || irq_falls != falls + 1 || irq_fall_edge != clear_edge || irq_rises != rises) begin
        fail($sformatf("%s: flag %h, axil_irq fell %0d times, last at %0d (expected once at %0d), and rose %0d times",
                       what, value, irq_falls - falls, irq_fall_edge, clear_edge, irq_rises - rises));
      end
    end else if (offset < 0) begin
      if (value != 32'h1 || irq_falls != falls + 1 || irq_fall_edge != clear_edge || irq_rises != rises + 1 ||
          irq_rise_edge != drop_edge) begin
        fail($sformatf("%s: flag %h, axil_irq fell %0d times, last at %0d (expected once at %0d), and rose %0d times, last at %0d (expected once at %0d)",
                       what, value, irq_falls - falls, irq_fall_edge, clear_edge, irq_rises - rises, irq_rise_edge,
                       drop_edge));
      end
    end else if (value != 32'h1 || axil_irq !== 1'b1) begin
      fail($sformatf("%s, edge %0d: flag %h, axil_irq %b after %0d falls", what, drop_edge, value, axil_irq,
                     irq_falls - falls));
    end
    if (value != 32'h1) begin
      drop_line(lane, 12, read);
      wait_core(8);
    end
  endtask

  // A read of the flag held with rready low while a drop, or a clear, changes the flag. The read
  // returns what it first presented, and axil_rdata must not move while it is held (the AXI4-Lite
  // master checks that at every edge).
  task automatic held_read(input bit by_drop, input string what);
    logic [31:0] value;
    logic [31:0] presented;
    longint change_edge;
    int rises;
    int falls;
    reg_read(STAGE_FLAGS, presented);
    wait_core(2);
    rises = irq_rises;
    falls = irq_falls;
    rvalid_edge = -1;
    fork
      axil_read(STAGE_FLAGS, value, 48);
      begin
        while (rvalid_edge < 0) begin
          @(posedge cfg_clk_out);
          #(core_period / 2.0);
        end
        if (by_drop) begin
          longint read;
          drop_line(2, 12, read);
        end else begin
          reg_write(STAGE_FLAGS, 32'h1);
        end
      end
    join
    wait_core(2);
    change_edge = by_drop ? irq_rise_edge : irq_fall_edge;
    if ((by_drop ? irq_rises - rises : irq_falls - falls) != 1 || change_edge <= rvalid_edge ||
        change_edge >= read_taken_edge) begin
      fail($sformatf("%s: the flag did not change while the read was held (axil_irq edge %0d, rvalid from %0d, taken at %0d)",
                     what, change_edge, rvalid_edge, read_taken_edge));
    end
    if (value != presented) begin
      fail($sformatf("%s: read held from %0d to %0d returns %h, first presented %h", what, rvalid_edge, read_taken_edge,
                     value, presented));
    end
    expect_stage(by_drop ? 32'h1 : 32'h0, {what, ", after the held read"});
  endtask

  // each case reports its own first failure, and its loops stop there
  int case_errors = 0;

  task automatic drop_case(input string name);
    $display("drop_flag: %s", name);
    case_errors = errors;
  endtask

  function automatic bit case_failed();
    return errors > case_errors;
  endfunction

  task automatic run_drop_flag();
    logic [31:0] value;
    longint read;
    longint reset_edge;
    int shortest;
    int longest;
    int clear_edges;
    int rises;
    int falls;
    reset_all();
    configure_block(4096, 16);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    drop_case("identifier");
    reg_expect(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, "ID of release 1.4");

    // a disabled ring drops in the injector, which counts on the queue but is no staging drop
    drop_case("reset value, and a drop in the injector");
    expect_stage(32'h0, "after reset");
    reg_write(STAGE_FLAGS, 32'hFFFF_FFFF);
    expect_stage(32'h0, "after writing ones");
    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h0);
    send_lines(0, 2);
    reg_expect(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'd2, 32'hFFFF_FFFF,
               "RING_DROPS after two lines for a disabled ring");
    reg_expect(STAGE_DROPPED, 32'h0, 32'hFFFF_FFFF, "lines dropped while full, after drops in the injector");
    expect_stage(32'h0, "after drops in the injector");
    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h1);
    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'h0);

    // every slot taken and still no drop, then one drop with every interrupt enabled but bit 6
    drop_case("a drop while full");
    fill_staging(1);
    stage_drops = 0;
    expect_drops("full, ahead of any drop");
    expect_stage(32'h0, "full, ahead of any drop");
    reg_write(REG_IRQ_ENABLE, 32'hBF);
    rises = irq_rises;
    falls = irq_falls;
    drop_line(0, 12, read);
    expect_drops("one drop");
    expect_stage(32'h1, "one drop");
    wait_core(8);
    expect_irq_still(1'b0, rises, falls, "a drop with IRQ_ENABLE bit 6 clear");

    drop_case("axil_irq and IRQ_ENABLE bit 6");
    expect_stage(32'h1, "flag for the interrupt");
    reg_write(REG_IRQ_ENABLE, 32'h40);
    wait_core(8);
    if (axil_irq !== 1'b1 || irq_rises != rises + 1) begin
      fail($sformatf("axil_irq %b after IRQ_ENABLE bit 6 is set over a set flag", axil_irq));
    end
    reg_write(REG_IRQ_ENABLE, 32'hBF);
    wait_core(8);
    if (axil_irq !== 1'b0 || irq_falls != falls + 1) begin
      fail($sformatf("axil_irq %b after IRQ_ENABLE bit 6 is cleared over a set flag", axil_irq));
    end
    reg_write(REG_IRQ_ENABLE, 32'h40);
    wait_core(8);

    // writes of 0 to bit 0 keep the flag, whatever the other bits, and a 1 clears it
    drop_case("write 1 to clear");
    expect_stage(32'h1, "flag to clear");
    reg_write(STAGE_FLAGS, 32'h0);
    expect_stage(32'h1, "after writing 0");
    reg_write(STAGE_FLAGS, 32'hFFFF_FFFE);
    expect_stage(32'h1, "after writing FFFFFFFE");
    timed_clear(clear_edges);
    expect_stage(32'h0, "after writing 1");
    if (!case_failed()) begin
      $display("drop_flag: axil_irq fell %0d edges after the clear was taken", clear_edges);
    end

    // drops from frames of one message, of every length, on every lane and at both cfg_clk alignments
    drop_case("timed drops");
    shortest = 1000;
    longest = -1;
    for (int t = 0; t < 26 && !case_failed(); t++) begin
      int lengths[13] = '{12, 48, 13, 14, 19, 20, 21, 26, 27, 33, 40, 47, 12};
      int edges;
      wait_core(t % 7);
      timed_drop(t % NUM_LANES, lengths[t % 13], shortest, longest);
      timed_clear(edges);
      if (edges != clear_edges) begin
        fail($sformatf("clear %0d: axil_irq fell %0d edges after the write was taken, %0d before", t, edges,
                       clear_edges));
      end
    end
    expect_drops("after the timed drops");
    if (!case_failed()) begin
      $display("drop_flag: axil_irq rose %0d to %0d edges after the read of the last beat", shortest, longest);
      if (longest - shortest != 1) begin
        fail($sformatf("timed drops reached one cfg_clk alignment only (%0d to %0d edges)", shortest, longest));
      end
    end

    // a write of some bytes writes the others back as read, so bit 0 clears a set flag
    drop_case("partial strobes");
    drop_line(1, 12, read);
    expect_stage(32'h1, "flag for the strobes");
    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0000);
    expect_stage(32'h1, "after a write with no strobe");
    axil_write(STAGE_FLAGS, 32'hFFFF_FF00, 4'b0001);
    expect_stage(32'h1, "after strobes 0001 with bit 0 = 0");
    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0001);
    expect_stage(32'h0, "after strobes 0001 with bit 0 = 1");
    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0010);
    expect_stage(32'h0, "after strobes 0010 over a clear flag");
    drop_line(1, 12, read);
    expect_stage(32'h1, "flag for strobes 0010");
    axil_write(STAGE_FLAGS, 32'h0000_0000, 4'b0010);
    expect_stage(32'h0, "after strobes 0010 over a set flag, bit 0 written back as read");
    drop_line(1, 12, read);
    axil_write(STAGE_FLAGS, 32'h0000_0000, 4'b1110);
    expect_stage(32'h0, "after strobes 1110 over a set flag, bit 0 written back as read");
    drop_line(1, 12, read);
    axil_write(STAGE_FLAGS + 16'd1, 32'h0000_0001, 4'b0001);
    expect_stage(32'h0, "after strobes 0001 through address bits 1:0");

    drop_case("reads held while the flag changes");
    held_read(1'b1, "read held over a drop");
    if (!case_failed()) begin
      held_read(1'b0, "read held over a clear");
    end

    // The clear falls from two cfg_clk cycles before the edge that takes the drop to two after.
    // In the middle one the drop's edge is the clear's second edge.
    drop_case("clears against drops");
    drop_line(3, 12, read);
    wait_core(8);
    for (int offset = -2; offset <= 2 && !case_failed(); offset++) begin
      for (int lane = 0; lane < NUM_LANES && !case_failed(); lane += 3) begin
        string what;
        what = (offset == 0) ? $sformatf("clear and drop at one edge, lane %0d", lane) :
               $sformatf("clear %0d cfg_clk cycle%s %s the drop, lane %0d", (offset < 0) ? -offset : offset,
                         (offset * offset > 1) ? "s" : "", (offset < 0) ? "before" : "after", lane);
        clear_against_drop(lane, offset, clear_edges, what);
      end
    end
    expect_drops("after the clears against drops");

    // cfg_rst_n: axil_irq falls at once and stays low, since IRQ_ENABLE returns to 0, while the
    // flag, a core register, stays set
    drop_case("configuration reset");
    expect_stage(32'h1, "flag ahead of the configuration reset");
    @(posedge cfg_clk_out);
    #(0.1);
    rises = irq_rises;
    falls = irq_falls;
    reset_edge = core_edges;
    cfg_rst_n = 1'b0;
    repeat (9) @(posedge cfg_clk_out);
    #(0.1);
    cfg_rst_n = 1'b1;
    axil_read(STAGE_FLAGS, value);
    if (value != 32'h1) begin
      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a configuration reset: %h", value));
    end
    expect_stage(32'h1, "after a configuration reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a configuration reset");
    wait_core(40);
    if (irq_falls != falls + 1 || irq_fall_edge > reset_edge + 2 || irq_rises != rises || axil_irq !== 1'b0) begin
      fail($sformatf("configuration reset at %0d: axil_irq fell %0d times, last at %0d, rose %0d times and is %b",
                     reset_edge, irq_falls - falls, irq_fall_edge, irq_rises - rises, axil_irq));
    end
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h40);
    wait_core(8);
    if (axil_irq !== 1'b1 || irq_rises != rises + 1) begin
      fail("axil_irq stays low when IRQ_ENABLE bit 6 is set again over the flag kept through a configuration reset");
    end

    // mac_rst_n alone while lines of a frame are dropped
    drop_case("MAC reset");
    expect_stage(32'h1, "flag ahead of the MAC reset");
    falls = irq_falls;
    void'(env.launch(drop_packet(1, 6), 0, 1'b0));
    wait_mac(12);
    #(0.1);
    mac_rst_n = 1'b0;
    wait_core(16);
    #(0.1);
    mac_rst_n = 1'b1;
    axil_read(STAGE_FLAGS, value);
    if (value != 32'h1) begin
      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a MAC reset: %h", value));
    end
    flush_lanes();
    wait_core(40);
    clear_flags();
    expect_stage(32'h1, "after a MAC reset");
    if (irq_falls != falls || axil_irq !== 1'b1) begin
      fail($sformatf("MAC reset: axil_irq fell %0d times and is %b", irq_falls - falls, axil_irq));
    end
    reg_read(STAGE_DROPPED, value);
    if (int'(value) <= stage_drops) begin
      fail($sformatf("lines dropped while full: %0d after a frame cut by a MAC reset, %0d before", value, stage_drops));
    end
    stage_drops = int'(value);
    expect_drops("after a MAC reset");

    // core_rst_n alone in the middle of a frame: the flag clears, IRQ_ENABLE stays
    drop_case("core reset");
    expect_stage(32'h1, "flag ahead of the core reset");
    rises = irq_rises;
    falls = irq_falls;
    void'(env.launch(drop_packet(2, 6), 0, 1'b0));
    wait_mac(12);
    #(0.1);
    core_rst_n = 1'b0;
    u_sink.hold_check = 1'b0;
    wait_core(16);
    wait_mac(1);
    #(0.1);
    core_rst_n = 1'b1;
    axil_read(STAGE_FLAGS, value);
    u_sink.hold_check = 1'b1;
    if (value != 32'h0) begin
      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a core reset: %h", value));
    end
    wait_sweep();
    flush_lanes();
    clear_flags();
    expect_stage(32'h0, "after a core reset");
    reg_expect(REG_IRQ_ENABLE, 32'h40, 32'hFFFF_FFFF, "IRQ_ENABLE kept through a core reset");
    if (irq_falls != falls + 1 || irq_rises != rises || axil_irq !== 1'b0) begin
      fail($sformatf("core reset: axil_irq fell %0d times, rose %0d times and is %b", irq_falls - falls,
                     irq_rises - rises, axil_irq));
    end

    // the flag is set again once the rings and the filter are set up anew
    drop_case("drops after the core reset");
    env.board.core_reset();
    env.board.lane_reset();
    configure_block(4096, 16);
    reg_write(REG_IRQ_ENABLE, 32'h40);
    fill_staging(3);
    stage_drops = 0;
    shortest = 1000;
    longest = -1;
    for (int t = 0; t < 6 && !case_failed(); t++) begin
      int edges;
      wait_core(t);
      timed_drop(t % NUM_LANES, 12 + 7 * t, shortest, longest);
      timed_clear(edges);
      if (edges != clear_edges) begin
        fail($sformatf("clear %0d after the core reset: axil_irq fell %0d edges after the write was taken, %0d before",
                       t, edges, clear_edges));
      end
    end
    expect_drops("after the core reset");
    if (!case_failed()) begin
      $display("drop_flag: after the core reset axil_irq rose %0d to %0d edges after the read of the last beat",
               shortest, longest);
    end
  endtask

  // -------------------------------------------------------------------------
  // gap fill of mixed lengths at full rate

  // At 941 ps the fill packet P holds the nine lengths of the case that lost frames. At 800 ps
  // the bound is 14 messages, so P keeps those short and long lengths with more of the short
  // ones, which keeps it at 37 beats like every other frame of the feed and the overlap lined
  // up as at 941 ps. A bound of any other period repeats the nine lengths.
  function automatic void fill_lengths(ref int lengths[$]);
    int mixed [9] = '{17, 25, 38, 16, 21, 35, 20, 43, 30};
    int wider [14] = '{17, 12, 25, 14, 38, 16, 12, 21, 13, 20, 12, 15, 17, 12};
    lengths.delete();
    for (int m = 0; m < gap_fill_bound(); m++) begin
      lengths.push_back((gap_fill_bound() == 14) ? wider[m] : mixed[m % 9]);
    end
  endfunction

  logic [31:0] fill_sequence [2] = '{32'd5000, 32'd9000};

  // One overlap: each pair sends 10 packets of 20 messages of 12 bytes on a channel of its own,
  // copy B spacing beats behind copy A. On the filling pair the leading lane has lost the fourth
  // packet and sends a unicast frame of the same length in its place, so every beat stays valid.
  task automatic fill_overlap(input int filling_pair, input int losing_lane, input int spacing, ref int lossy);
    int aborted [NUM_LANES];
    int aborted_before [NUM_LANES];
    int lengths[$];
    logic [31:0] revokes_before;
    logic [31:0] revokes;
    bit lost;
    string what;
    what = $sformatf("pair %0d filling, lane %0d lost P, B %0d beats behind", filling_pair, losing_lane, spacing);
    fill_lengths(lengths);
    new_stream();

    // entries valid with a clean window, and the counters before
    for (int pair = 0; pair < 2; pair++) begin
      logic [63:0] word;
      word = '0;
      word[ENTRY_EXPECTED_LSB +: 32] = fill_sequence[pair];
      word[ENTRY_VALID_BIT] = 1'b1;
      channel_write(env.channel_of(2 * pair, 7'h20), word);
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_counter(l, LANE_ABORTED, aborted_before[l]);
    end
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_REVOKES), revokes_before);

    // both feeds
    for (int pair = 0; pair < 2; pair++) begin
      int lead;
      int trail;
      lead = (pair == filling_pair) ? losing_lane : 2 * pair;
      trail = lead ^ 1;
      lane_feed::push_idle(trail, spacing);
      for (int p = 0; p < 10; p++) begin
        mdi_frame frame;
        mdi_frame other;
        frame_plan plan;
        if (pair == filling_pair && p == 3) begin
          mdi_frame stand_in;
          frame = env.new_packet(lead, 7'h20, fill_sequence[pair] + 32'(p), 0);
          foreach (lengths[m]) begin
            frame.messages.push_back(env.make_message(env.pick_hit(), lengths[m]));
          end
          stand_in = env.copy_packet(frame, lead);
          stand_in.destination = 48'h0200_0000_0001;
          void'(env.launch(stand_in, 0, 1'b0));
        end else begin
          frame = env.new_packet(lead, 7'h20, fill_sequence[pair] + 32'(p), 20, 12);
          plan = env.launch(frame, 0, 1'b0);
          env.stream.add_copy(frame, plan.parse, env.board.filter, 1'b0, pair == filling_pair && p == 4);
        end
        other = env.copy_packet(frame, trail);
        plan = env.launch(other, 0, 1'b0);
        env.stream.add_copy(other, plan.parse, env.board.filter, 1'b0);
      end
      fill_sequence[pair] += 32'd10;
    end
    settle(80);
    drain_stream();
    env.stream.tally();

    // no frame aborted, no revoke, no sequence missing, every line once
    lost = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_counter(l, LANE_ABORTED, aborted[l]);
      aborted[l] -= aborted_before[l];
      if (aborted[l] != 0) begin
        lost = 1'b1;
      end
    end
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_REVOKES), revokes);
    revokes -= revokes_before;
    if (lost || revokes != 0) begin
      fail($sformatf("%s: lanes aborted %p frames, %0d revokes", what, aborted, revokes));
      lost = 1'b1;
    end
    if (env.stream.lost_lines != 0 || env.stream.lost_packets != 0 || env.stream.errors != 0) begin
      fail($sformatf("%s: %0d lines of %0d packets lost, %0d scoreboard errors", what, env.stream.lost_lines,
                     env.stream.lost_packets, env.stream.errors));
      lost = 1'b1;
    end
    for (int pair = 0; pair < 2; pair++) begin
      logic [63:0] word;
      read_entry(env.channel_of(2 * pair, 7'h20), word);
      if (word[ENTRY_EXPECTED_LSB +: 32] != fill_sequence[pair] || word[ENTRY_WINDOW_LSB +: 24] != 24'h0 ||
          !word[ENTRY_VALID_BIT]) begin
        fail($sformatf("%s: pair %0d entry %h, expected %0d with no sequence missing", what, pair, word,
                       fill_sequence[pair]));
        lost = 1'b1;
      end
    end
    if (lost) begin
      $display("fill_mixed: %s: lanes aborted %p frames, %0d revokes, %0d lines lost", what, aborted, revokes,
               env.stream.lost_lines);
      lossy++;
    end
    consume_rings();
  endtask

  // fill_mixed: a gap fill at the bound, of mixed lengths, at each spacing of the copies from 70 to 78
  // beats, with either pair filling and either of its lanes leading and losing P
  task automatic run_fill_mixed();
    int lengths[$];
    int lossy;
    int total;
    fill_lengths(lengths);
    $display("fill_mixed: P holds %0d messages of %p bytes", lengths.size(), lengths);
    reset_all();
    configure_block(4096, 48);
    lossy = 0;
    total = 0;
    for (int spacing = 70; spacing <= 78; spacing++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
          fill_overlap(pair, lane, spacing, lossy);
          total++;
        end
      end
    end
    $display("fill_mixed: %0d of %0d overlaps lost frames", lossy, total);
  endtask

  // -------------------------------------------------------------------------
  // register write caught by the resets

  // Drive a write on AW and W together straight on the master's outputs, so that no task of the
  // master waits for its response, and return once the slave has taken both.
  task automatic taken_write(input logic [15:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(posedge cfg_clk_out);
    #(u_axil.drive_delay);
    u_axil.awvalid = 1'b1;
    u_axil.awaddr = address;
    u_axil.wvalid = 1'b1;
    u_axil.wdata = data;
    u_axil.wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!address_taken || !data_taken) begin
      @(posedge cfg_clk_out);
      address_taken |= u_axil.awvalid && axil_awready;
      data_taken |= u_axil.wvalid && axil_wready;
      #(u_axil.drive_delay);
      if (address_taken) begin
        u_axil.awvalid = 1'b0;
        u_axil.awaddr = 16'hDEAD;
      end
      if (data_taken) begin
        u_axil.wvalid = 1'b0;
        u_axil.wdata = ~data;
        u_axil.wstrb = '0;
      end
    end
  endtask

  // set up again after every reset together
  task automatic reset_write_setup();
    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    reconfigure_small();
    reg_write(REG_CONTROL, 32'h1);
    env.board.enabled = 1'b1;
  endtask

  // core_rst_n and cfg_rst_n fall together k core cycles after the slave takes a write, before
  // its response, and the master is reset with them
  task automatic combined_write_case(input logic [15:0] address, input logic [31:0] data, input int k,
                                     input string what);
    logic [63:0] word;
    logic [31:0] value;
    taken_write(address, data);
    u_axil.protocol_check = 1'b0;
    if (k > 0) begin
      wait_core(k);
    end
    #(0.1);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    u_sink.hold_check = 1'b0;
    u_axil.bready = 1'b0;
    wait_core(20);
    #(0.1);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    u_sink.hold_check = 1'b1;
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      env.cursor[l] = 0;
      env.launch_flush(l, 0);
    end
    env.board.enabled = 1'b0;
    u_axil.protocol_check = 1'b1;
    wait_sweep();
    group_finish();
    env.board.core_reset();
    env.board.lane_reset();

    // reset values, and the sweep's entry
    reg_read(QUEUE_BASE + 16'(QUEUE_STRIDE) + 16'(RING_BASE_LOW), value);
    if (value != 32'h0) begin
      fail($sformatf("%s, resets %0d core cycles after the slave took it: RING_BASE_LOW of queue 1 reads %h, expected 0",
                     what, k, value));
    end
    read_entry(8'h00, word);
    if (word != 64'h0) begin
      fail($sformatf("%s, resets %0d core cycles after the slave took it: channel 0 entry reads %h, expected 0", what, k,
                     word));
    end
    reg_expect(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, $sformatf("SCRATCH after the resets at %0d", k));

    // a first packet on channel 0 passes with no alarm
    reset_write_setup();
    group_start();
    void'(env.launch(env.new_packet(0, 7'h00, reset_sequence[0]++, 3), 0));
    group_finish();
    reg_read(ARBITER_BASE + 16'(UNIT_ERROR), value);
    if (value != 32'h0) begin
      fail($sformatf("%s, resets %0d core cycles after the slave took it: arbiter flags %h after a first packet on channel 0",
                     what, k, value));
    end
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("IRQ_STATUS after a first packet on channel 0 (%s at %0d)",
                                                                what, k));
    check_counters($sformatf("%s at %0d", what, k));
    clear_counters();
  endtask

  // core_rst_n alone falls k core cycles after the slave takes a write. A write that the core
  // applied before the reset is cleared by it, one that the reset caught first completes after
  // it, and at k = 0 the reset always comes first.
  task automatic core_write_case(input logic [15:0] address, input logic [31:0] data, input int k, ref int landed);
    logic [31:0] value;
    fork
      axil_write(address, data);
      begin
        forever begin
          @(posedge cfg_clk_out);
          if (axil_awvalid && axil_awready) begin
            break;
          end
        end
        if (k > 0) begin
          wait_core(k);
        end
        #(0.1);
        core_rst_n = 1'b0;
        u_sink.hold_check = 1'b0;
        wait_core(20);
        #(0.1);
        core_rst_n = 1'b1;
        u_sink.hold_check = 1'b1;
      end
    join
    group_start();
    for (int l = 0; l < NUM_LANES; l++) begin
      env.cursor[l] = 0;
      env.launch_flush(l, 0);
    end
    wait_sweep();
    group_finish();
    env.board.core_reset();
    env.board.lane_reset();
    reg_read(address, value);
    if (value == data) begin
      landed++;
    end else if (k == 0) begin
      fail($sformatf("write of %h to %h paused by a core reset right after it was taken reads %h", data, address,
                     value));
    end else if (value != 32'h0) begin
      fail($sformatf("write of %h to %h across a core reset %0d core cycles after it was taken reads %h", data, address,
                     k, value));
    end
    if (address == REG_SCRATCH && value != data) begin
      fail($sformatf("SCRATCH write across a core reset %0d core cycles after it was taken reads %h, expected %h", k,
                     value, data));
    end
    reconfigure_small();
    next_three($sformatf("core reset at %0d cycles into a write", k));
  endtask

  // reset_write: a write that the resets catch has no effect, a core reset alone lets it complete
  task automatic run_reset_write();
    int landed;
    reset_all();
    configure_block(512, 0);
    reconfigure_small();
    next_three("after the first reset");
    $display("reset_write: core_rst_n and cfg_rst_n together during a write");
    for (int k = 0; k < 6; k++) begin
      combined_write_case(QUEUE_BASE + 16'(QUEUE_STRIDE) + 16'(RING_BASE_LOW), 32'hBAAA_81DF, k,
                          "write to RING_BASE_LOW of queue 1");
    end
    for (int k = 0; k < 6; k++) begin
      combined_write_case(ARBITER_BASE + 16'(TABLE_COMMAND), 32'h12, k, "write of 12 to the arbiter's TABLE_COMMAND");
    end
    $display("reset_write: core_rst_n alone during a write");
    for (int k = 0; k < 6; k++) begin
      landed = 0;
      core_write_case(REG_SCRATCH, 32'h5A5A_0000 + 32'(k), k, landed);
    end
    landed = 0;
    for (int k = 0; k < 6; k++) begin
      core_write_case(QUEUE_BASE + 16'(QUEUE_STRIDE) + 16'(RING_BASE_LOW), 32'h0BAD_C000 + 32'(k << 6), k, landed);
    end
    $display("reset_write: a ring write landed after %0d of 6 core resets, the others were applied before them",
             landed);
  endtask

  // verdict
  task automatic finish_run();
    errors += env.board.errors + env.stream.errors + u_axil.errors + u_sink.errors;
    $display("FIGURE cycles %0d", core_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // watchdog
  initial begin
    #(0.02);
    #(watchdog_ns());
    fail("watchdog expired");
    finish_run();
  end

  // run selection
  initial begin
    env = new(seed);
    #(0.03);
    run_test();
    finish_run();
  end

endmodule
