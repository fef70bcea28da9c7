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
    reg_write(QUEUE_BASE + 16'(queue) * QUEUE_STRIDE + 16'(RING_HEAD), 32'(head));
    env.board.rings.head[queue] = head;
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
      "saturation": return 30000.0;
      "resets": return 120000.0;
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // -------------------------------------------------------------------------
  // stimulus from the clock period

  // messages a ns that the filter takes, one every two core cycles
  function automatic real filter_rate();
    return 1.0 / (2.0 * core_period);
  endfunction

  // Messages a ns that one port offers with back-to-back frames of fewest to most 12-byte
  // messages, one frame in four with a VLAN tag, as queue_pair_traffic sends them
  function automatic real port_rate(input int fewest, input int most);
    real messages;
    real beats;
    messages = 0.0;
    beats = 0.0;
    for (int count = fewest; count <= most; count++) begin
      int bytes;
      bytes = ETHERNET_BYTES + IP_BYTES + UDP_BYTES + SESSION_BYTES + 12 * count;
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
                                    input int fill_at = -1, input int fill_messages = 10);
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
      frame = env.new_packet(lane_a, session_low + 7'(session), sequence_numbers[session], size, 12, miss);
      frame.vlan = env.rng.chance(25);
      frame.messages[0] = env.make_message(env.pick_hit(), 12);
      sequence_numbers[session]++;
      packets++;
      messages += frame.messages.size();
      if (count == fill_at) begin
        $display("gap fill: lane %0d loses channel %h sequence %0d of %0d messages, which lane %0d sends", lane_a,
                 env.channel_of(lane_a, session_low + 7'(session)), frame.sequence_number, size, lane_b);
      end else begin
        plan = env.launch(frame, 0, 1'b0);
        env.stream.add_copy(frame, plan.parse, env.board.filter, loose, count == fill_at + 1);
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
    packets = 0;
    messages = 0;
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
    queue_pair_traffic(2, 3, -11, 700, 10, 1'b0, 7'h38, frames_sent, packets, messages, 1, 60);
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
    end

    // a revoke for every copy that shows one
    visible_revokes = env.stream.revoked_copies[0] + env.stream.revoked_copies[1];
    reg_read(ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * ARBITER_REVOKES), revokes);
    if (int'(revokes) < visible_revokes) begin
      fail($sformatf("beyond the bound: %0d revokes, %0d copies with error lines or error bits", revokes, visible_revokes));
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

  task automatic run_errors();
    mdi_frame a;
    mdi_frame b;
    logic [31:0] id;
    logic [4:0] queue;
    int bad_ways;
    int way;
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
    logic [15:0] unmapped[$] = '{16'h0020, 16'h00FC, 16'h0114, 16'h0218, 16'h0310, 16'h0800, 16'h0F00, 16'h1030,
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
    reg_expect(STAGE_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "stage flags");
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
    packet = env.new_packet(lane, 7'h7C, env.sequence_of(env.channel_of(lane, 7'h7C)), 10);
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
      wait_core(int'(stashed - LEAVE_TO_STASH_EDGES + 8 + offset - LANE_RESET_EDGES - core_edges));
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
