// Power-up and packets bench
`timescale 1ns / 1ps

module powerup_traffic_tb;

  import mdi_pkg::*;
  import mdi_model::*;

  localparam real CORE_PERIOD = 0.941;
  localparam real MAC_PERIOD = 2.56;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int PACKETS = 3;
  localparam int MESSAGES = 4;

  // clocks, resets and test controls
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic mac_rst_n;
  logic cfg_rst_n;
  logic cfg_clk_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // MAC ports
  logic rx_tvalid [4] = '{4{1'b0}};
  logic [63:0] rx_tdata [4] = '{4{64'h0}};
  logic [7:0] rx_tkeep [4] = '{4{8'h0}};
  logic rx_tlast [4] = '{4{1'b0}};
  logic rx_tuser [4] = '{4{1'b0}};
  logic [1:0] rx_tparity [4] = '{4{2'b0}};
  logic [63:0] rx_tstamp [4] = '{4{64'h0}};
  logic [1:0] rx_tstamp_parity [4] = '{4{2'b0}};

  // stash port, always ready
  logic stash_valid;
  logic stash_ready = 1'b1;
  logic [33:0] stash_addr;
  logic [1:0] stash_addr_parity;
  logic [511:0] stash_data;
  logic [15:0] stash_parity;

  // configuration port
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [15:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;

  loggia_mdi dut (
    .core_clk, .core_rst_n, .mac_clk, .mac_rst_n, .cfg_rst_n, .cfg_clk_out, .scan_clk,
    .rx0_tvalid(rx_tvalid[0]), .rx0_tdata(rx_tdata[0]), .rx0_tkeep(rx_tkeep[0]), .rx0_tlast(rx_tlast[0]),
    .rx0_tuser(rx_tuser[0]), .rx0_tparity(rx_tparity[0]), .rx0_tstamp(rx_tstamp[0]),
    .rx0_tstamp_parity(rx_tstamp_parity[0]),
    .rx1_tvalid(rx_tvalid[1]), .rx1_tdata(rx_tdata[1]), .rx1_tkeep(rx_tkeep[1]), .rx1_tlast(rx_tlast[1]),
    .rx1_tuser(rx_tuser[1]), .rx1_tparity(rx_tparity[1]), .rx1_tstamp(rx_tstamp[1]),
    .rx1_tstamp_parity(rx_tstamp_parity[1]),
    .rx2_tvalid(rx_tvalid[2]), .rx2_tdata(rx_tdata[2]), .rx2_tkeep(rx_tkeep[2]), .rx2_tlast(rx_tlast[2]),
    .rx2_tuser(rx_tuser[2]), .rx2_tparity(rx_tparity[2]), .rx2_tstamp(rx_tstamp[2]),
    .rx2_tstamp_parity(rx_tstamp_parity[2]),
    .rx3_tvalid(rx_tvalid[3]), .rx3_tdata(rx_tdata[3]), .rx3_tkeep(rx_tkeep[3]), .rx3_tlast(rx_tlast[3]),
    .rx3_tuser(rx_tuser[3]), .rx3_tparity(rx_tparity[3]), .rx3_tstamp(rx_tstamp[3]),
    .rx3_tstamp_parity(rx_tstamp_parity[3]),
    .stash_valid, .stash_ready, .stash_addr, .stash_addr_parity, .stash_data, .stash_parity,
    .axil_awvalid, .axil_awready, .axil_awaddr, .axil_wvalid, .axil_wready, .axil_wdata, .axil_wstrb,
    .axil_bvalid, .axil_bready, .axil_bresp, .axil_arvalid, .axil_arready, .axil_araddr, .axil_rvalid,
    .axil_rready, .axil_rdata, .axil_rresp, .axil_irq,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #0.3137;
    forever #(MAC_PERIOD / 2) mac_clk = !mac_clk;
  end

  // Unknown outputs by name, counted once checking has begun
  bit checking = 1'b0;
  int unknowns [string];
  int errors = 0;

  task automatic unknown(input string name, input string value);
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
    end
    unknowns[name]++;
    if (unknowns[name] <= 3) begin
      $display("X at %.3f ns: %s = %s", $realtime, name, value);
    end
  endtask

  // check the stash port, its line while stash_valid is high
  task automatic check_stash();
    if ($isunknown(stash_valid)) unknown("stash_valid", $sformatf("%b", stash_valid));
    if (stash_valid === 1'b1 && $isunknown({stash_addr, stash_addr_parity, stash_data, stash_parity})) begin
      unknown("stash line", "unknown bits while stash_valid is high");
    end
    if ($isunknown(axil_irq)) unknown("axil_irq", $sformatf("%b", axil_irq));
  endtask

  always @(negedge core_clk) begin
    if (checking) check_stash();
  end

  // count the lines taken
  int lines = 0;

  always @(posedge core_clk) begin
    if (checking && stash_valid === 1'b1) lines++;
  end

  // beats waiting for each port
  beat_t beats [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_port
    always @(posedge mac_clk) begin
      #0.3;
      if (beats[lane].size() > 0) begin
        beat_t beat;
        beat = beats[lane].pop_front();
        rx_tvalid[lane] = beat.valid;
        rx_tdata[lane] = beat.data;
        rx_tkeep[lane] = beat.keep;
        rx_tlast[lane] = beat.last;
        rx_tuser[lane] = beat.user;
        rx_tparity[lane] = beat.parity;
        rx_tstamp[lane] = beat.stamp;
        rx_tstamp_parity[lane] = beat.stamp_parity;
      end else begin
        rx_tvalid[lane] = 1'b0;
        rx_tlast[lane] = 1'b0;
      end
    end
  end

  // Sample the bus in the step before each cfg_clk_out edge. A netlist's
  // flops change their outputs in the edge's own step, so a read at the
  // edge could see the value after it.
  clocking bus @(posedge cfg_clk_out);
    input axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_rdata;
  endclocking

  // Wait for a cfg_clk_out edge, with a time limit
  task automatic cfg_edge(inout int waited);
    fork
      @(bus);
      #(4 * CORE_PERIOD);
    join_any
    disable fork;
    waited++;
  endtask

  // Write one register through AW and W together
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge cfg_clk_out);
    #0.2;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_bready = 1'b1;
    while (!(address_done && data_done) && waited < TIMEOUT_CYCLES) begin
      cfg_edge(waited);
      if (bus.axil_awready === 1'b1) address_done = 1'b1;
      if (bus.axil_wready === 1'b1) data_done = 1'b1;
      #0.2;
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    while (waited < TIMEOUT_CYCLES) begin
      cfg_edge(waited);
      if (bus.axil_bvalid === 1'b1) break;
    end
    #0.2;
    axil_bready = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("ERROR write of %h to %h timed out", data, address);
      errors++;
    end
  endtask

  // Read one register
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge cfg_clk_out);
    #0.2;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (waited < TIMEOUT_CYCLES) begin
      cfg_edge(waited);
      if (bus.axil_arready === 1'b1) break;
    end
    #0.2;
    axil_arvalid = 1'b0;
    while (waited < TIMEOUT_CYCLES && bus.axil_rvalid !== 1'b1) begin
      cfg_edge(waited);
    end
    data = bus.axil_rdata;
    #0.2;
    axil_rready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("ERROR read of %h timed out", address);
      errors++;
    end
  endtask

  // write a table entry and wait while the command is busy
  task automatic table_write(input logic [15:0] base, input logic [31:0] address, input logic [31:0] low,
                             input logic [31:0] high);
    logic [31:0] value;
    write_register(base + 16'(TABLE_ADDRESS), address);
    write_register(base + 16'(TABLE_DATA_LOW), low);
    write_register(base + 16'(TABLE_DATA_HIGH), high);
    write_register(base + 16'(TABLE_COMMAND), {30'b0, COMMAND_WRITE});
    for (int i = 0; i < 40; i++) begin
      read_register(base + 16'(TABLE_COMMAND), value);
      if (value[31] === 1'b0) return;
    end
    $display("ERROR table command at %h stays busy", base);
    errors++;
  endtask

  // the instrument IDs, one for each of the first queues
  logic [31:0] ids [MESSAGES] = '{32'h1357_2468, 32'h0BAD_F00D, 32'h7E57_1D00, 32'h5EED_0001};
  logic [8:0] session_base [2] = '{9'h0A5, 9'h1C3};
  random_source source = new(64'h5);

  // a frame that no lane passes, to end the discard after the lanes' reset
  function automatic void queue_flush(input int lane);
    mdi_frame frame;
    beat_t frame_beats[$];
    frame = new(lane, 16'h0, 32'h0, 64'h0);
    frame.destination = 48'h0200_0000_0001;
    frame.extra_payload = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08};
    frame.build();
    frame.make_beats(frame_beats, 0);
    foreach (frame_beats[b]) beats[lane].push_back(frame_beats[b]);
  endfunction

  // a packet whose messages hit, one to each ring
  function automatic void queue_packet(input int lane, input logic [31:0] sequence_number);
    mdi_frame frame;
    beat_t frame_beats[$];
    frame = new(lane, {session_base[lane >> 1], 7'h05}, sequence_number, 64'h0001_0000_0000 * (lane + 1) + sequence_number);
    for (int m = 0; m < MESSAGES; m++) begin
      mdi_message message;
      message = new(ids[m], 12, source);
      frame.messages.push_back(message);
    end
    frame.build();
    frame.make_beats(frame_beats, 0);
    foreach (frame_beats[b]) beats[lane].push_back(frame_beats[b]);
  endfunction

  function automatic void queue_idle(input int lane, input int cycles);
    beat_t idle;
    idle.valid = 1'b0;
    repeat (cycles) beats[lane].push_back(idle);
  endfunction

  initial begin
    logic [31:0] value;

    // the integration notes' start from power-up, every reset from an unknown level
    $display("power-up: all resets low");
    #0.1;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(posedge core_clk);
    checking = 1'b1;
    $display("checking the stash port and axil_irq from %.3f ns", $realtime);
    #0.37;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    value = '0;
    for (int i = 0; i < 200 && value[0] !== 1'b1; i++) begin
      read_register(REG_STATUS, value);
    end
    if (value[0] !== 1'b1) begin
      $display("ERROR sweep_done never rises");
      errors++;
    end
    $display("power-up: sweep done at %.3f ns", $realtime);

    // session bases, filter entries, rings, enable
    write_register(REG_SESSION_BASE0, {23'b0, session_base[0]});
    write_register(REG_SESSION_BASE1, {23'b0, session_base[1]});
    for (int m = 0; m < MESSAGES; m++) begin
      logic [15:0] ring;
      table_write(FILTER_BASE, {21'b0, 2'b0, filter_hash(ids[m])}, ids[m], {26'b0, 5'(m), 1'b1});
      ring = QUEUE_BASE + 16'(m) * QUEUE_STRIDE;
      write_register(ring + 16'(RING_CONTROL), 32'h0);
      write_register(ring + 16'(RING_BASE_LOW), 32'h4000_0000 + 32'(m) * 32'h10_0000);
      write_register(ring + 16'(RING_BASE_HIGH), 32'h0);
      write_register(ring + 16'(RING_SIZE), 32'd256);
      read_register(ring + 16'(RING_TAIL), value);
      write_register(ring + 16'(RING_HEAD), value);
      write_register(ring + 16'(RING_CONTROL), 32'h1);
    end
    write_register(REG_CONTROL, 32'h1);
    $display("power-up: set up at %.3f ns", $realtime);

    // both copies on each pair, lane B after lane A's last frame
    for (int lane = 0; lane < 4; lane++) begin
      queue_flush(lane);
      if (lane % 2 == 1) queue_idle(lane, 60);
      for (int p = 0; p < PACKETS; p++) begin
        queue_packet(lane, 32'd100 + 32'(p));
      end
    end
    $display("packets: %0d on each port, %0d messages each", PACKETS, MESSAGES);
    for (int i = 0; i < 2000 && (beats[0].size() + beats[1].size() + beats[2].size() + beats[3].size()) > 0; i++) begin
      @(posedge mac_clk);
    end
    repeat (200) @(posedge core_clk);
    $display("packets: %0d lines at the stash port, %0d expected", lines, 2 * PACKETS * MESSAGES);
    if (lines != 2 * PACKETS * MESSAGES) begin
      $display("ERROR %0d lines at the stash port, expected %0d", lines, 2 * PACKETS * MESSAGES);
      errors++;
    end

    foreach (unknowns[name]) begin
      $display("FAIL %s: unknown at %0d samples", name, unknowns[name]);
    end
    if (unknowns.size() > 0 || errors > 0) begin
      $error("four-state check with packets: %0d outputs were unknown, %0d errors", unknowns.size(), errors);
    end else begin
      $display("four-state check with packets: no unknown output after power-up, every line stashed");
    end
    $finish;
  end

endmodule
