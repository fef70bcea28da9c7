// Reset and unknown-output bench
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real MAC_PERIOD = 2.56;
  localparam int TIMEOUT_CYCLES = 200;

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

  // MAC ports, held idle
  logic rx0_tvalid = 1'b0;
  logic [63:0] rx0_tdata = '0;
  logic [7:0] rx0_tkeep = '0;
  logic rx0_tlast = 1'b0;
  logic rx0_tuser = 1'b0;
  logic [1:0] rx0_tparity = '0;
  logic [63:0] rx0_tstamp = '0;
  logic [1:0] rx0_tstamp_parity = '0;
  logic rx1_tvalid = 1'b0;
  logic [63:0] rx1_tdata = '0;
  logic [7:0] rx1_tkeep = '0;
  logic rx1_tlast = 1'b0;
  logic rx1_tuser = 1'b0;
  logic [1:0] rx1_tparity = '0;
  logic [63:0] rx1_tstamp = '0;
  logic [1:0] rx1_tstamp_parity = '0;
  logic rx2_tvalid = 1'b0;
  logic [63:0] rx2_tdata = '0;
  logic [7:0] rx2_tkeep = '0;
  logic rx2_tlast = 1'b0;
  logic rx2_tuser = 1'b0;
  logic [1:0] rx2_tparity = '0;
  logic [63:0] rx2_tstamp = '0;
  logic [1:0] rx2_tstamp_parity = '0;
  logic rx3_tvalid = 1'b0;
  logic [63:0] rx3_tdata = '0;
  logic [7:0] rx3_tkeep = '0;
  logic rx3_tlast = 1'b0;
  logic rx3_tuser = 1'b0;
  logic [1:0] rx3_tparity = '0;
  logic [63:0] rx3_tstamp = '0;
  logic [1:0] rx3_tstamp_parity = '0;

  // stash port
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

  loggia_mdi dut (.*);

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

  // Check the control outputs, and data while its valid is high
  task automatic check_outputs();
    if ($isunknown(stash_valid)) unknown("stash_valid", $sformatf("%b", stash_valid));
    if ($isunknown(axil_awready)) unknown("axil_awready", $sformatf("%b", axil_awready));
    if ($isunknown(axil_wready)) unknown("axil_wready", $sformatf("%b", axil_wready));
    if ($isunknown(axil_bvalid)) unknown("axil_bvalid", $sformatf("%b", axil_bvalid));
    if ($isunknown(axil_arready)) unknown("axil_arready", $sformatf("%b", axil_arready));
    if ($isunknown(axil_rvalid)) unknown("axil_rvalid", $sformatf("%b", axil_rvalid));
    if ($isunknown(axil_irq)) unknown("axil_irq", $sformatf("%b", axil_irq));
    if ($isunknown(cfg_clk_out)) unknown("cfg_clk_out", $sformatf("%b", cfg_clk_out));
    if (stash_valid === 1'b1 && $isunknown({stash_addr, stash_addr_parity, stash_data, stash_parity})) begin
      unknown("stash line", "unknown bits while stash_valid is high");
    end
    if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) unknown("axil_bresp", $sformatf("%b", axil_bresp));
    if (axil_rvalid === 1'b1 && $isunknown({axil_rdata, axil_rresp})) begin
      unknown("axil_rdata", $sformatf("%h", axil_rdata));
    end
  endtask

  // sample between the edges of both clocks that the outputs follow
  always @(negedge core_clk) begin
    if (checking) check_outputs();
  end

  always @(negedge mac_clk) begin
    if (checking) check_outputs();
  end

  // Wait for a cfg_clk_out edge, with a time limit
  task automatic cfg_edge(inout int waited);
    fork
      @(posedge cfg_clk_out);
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
      if (axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wready === 1'b1) data_done = 1'b1;
      #0.2;
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    while (waited < TIMEOUT_CYCLES) begin
      cfg_edge(waited);
      if (axil_bvalid === 1'b1) break;
    end
    #0.2;
    axil_bready = 1'b0;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("ERROR write of %h to %h timed out", data, address);
      errors++;
    end else begin
      $display("wrote %h to %h", data, address);
    end
  endtask

  // Read one register and compare it
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    int waited = 0;
    logic [31:0] data;
    @(posedge cfg_clk_out);
    #0.2;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    axil_rready = 1'b1;
    while (waited < TIMEOUT_CYCLES) begin
      cfg_edge(waited);
      if (axil_arready === 1'b1) break;
    end
    #0.2;
    axil_arvalid = 1'b0;
    while (waited < TIMEOUT_CYCLES && axil_rvalid !== 1'b1) begin
      cfg_edge(waited);
    end
    data = axil_rdata;
    #0.2;
    axil_rready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("ERROR read of %h timed out", address);
      errors++;
    end else if (data !== expected) begin
      $display("ERROR read %h from %h, expected %h", data, address, expected);
      errors++;
    end else begin
      $display("read %h from %h", data, address);
    end
  endtask

  // A write and reads of the scratch and identifier registers
  task automatic traffic(input logic [31:0] value);
    write_register(16'h001C, value);
    read_register(16'h001C, value);
    read_register(16'h0000, mdi_pkg::BLOCK_ID);
  endtask

  // Hold a reset low for a number of core cycles, starting off the clock edges
  task automatic pulse(input string name, input int cycles);
    $display("%s low for %0d core cycles", name, cycles);
    #0.37;
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "mac_rst_n": mac_rst_n = 1'b0;
      "cfg_rst_n": cfg_rst_n = 1'b0;
    endcase
    repeat (cycles) @(posedge core_clk);
    #0.29;
    case (name)
      "core_rst_n": core_rst_n = 1'b1;
      "mac_rst_n": mac_rst_n = 1'b1;
      "cfg_rst_n": cfg_rst_n = 1'b1;
    endcase
    repeat (8) @(posedge core_clk);
  endtask

  initial begin
    // Assert every reset from an unknown level, as at power-up, and hold it
    // past the longest minimum length; 8 cfg_clk_out cycles are 16 core cycles
    $display("power-up: all resets low");
    #0.1;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(posedge core_clk);
    checking = 1'b1;
    $display("checking outputs from %.3f ns", $realtime);
    #0.37;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    traffic(32'hA5A5_5A5A);

    // each reset alone, at its minimum length with some margin, then traffic
    pulse("core_rst_n", 20);
    read_register(16'h001C, 32'hA5A5_5A5A);
    traffic(32'h0123_4567);
    pulse("mac_rst_n", 20);
    traffic(32'h89AB_CDEF);
    pulse("cfg_rst_n", 20);
    read_register(16'h001C, 32'h0000_0000);
    traffic(32'h5A5A_A5A5);

    // all together
    $display("all resets low together");
    #0.37;
    core_rst_n = 1'b0;
    mac_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    traffic(32'hFFFF_0000);
    repeat (16) @(posedge core_clk);

    foreach (unknowns[name]) begin
      $display("FAIL %s: unknown at %0d samples", name, unknowns[name]);
    end
    if (unknowns.size() > 0 || errors > 0) begin
      $error("four-state check: %0d outputs were unknown, %0d bus errors", unknowns.size(), errors);
    end else begin
      $display("four-state check: no unknown output after reset, bus traffic correct");
    end
    $finish;
  end

endmodule
