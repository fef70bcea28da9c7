// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_BITS = 256;
  localparam real SCAN_PERIOD = 10.0;

  // clocks, resets and test controls
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mac_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic cfg_clk_out;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // configuration port, held idle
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

  // chain lengths and inverters of the stitched database
  int expected [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // pattern in and samples out, one bit a shift
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic samples [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // Read the expected lengths: one line a chain, "index flops inverters".
  // Each scan flop drives the next from QN, so a chain inverts when its
  // flops and inverters together are odd.
  task automatic read_lengths();
    string file_name;
    int file;
    int index;
    int length;
    int inverters;
    int count = 0;
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    for (int i = 0; i < CHAINS; i++) begin
      expected[i] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, length, inverters) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "bad line in %s: %0d %0d", file_name, index, length);
      end
      expected[index] = length;
      inverted[index] = (length + inverters) % 2;
      count++;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (expected[i] < 0) begin
        $fatal(1, "%s gives no length for chain %0d", file_name, i);
      end
      if (expected[i] > longest) begin
        longest = expected[i];
      end
    end
    $display("read %0d chain lengths from %s, longest %0d", count, file_name, longest);
  endtask

  // Shift delay of a chain whose output matches its input from then on,
  // with the polarity found; -1 where none does
  function automatic int find_delay(int chain, int shifts, output bit polarity);
    for (int delay = 1; delay <= shifts - EXTRA_BITS / 2; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit matched = 1'b1;
        for (int t = delay; t <= shifts; t++) begin
          if (samples[chain][t] !== (pattern[chain][t - delay] ^ 1'(flip))) begin
            matched = 1'b0;
            break;
          end
        end
        if (matched) begin
          polarity = 1'(flip);
          return delay;
        end
      end
    end
    polarity = 1'b0;
    return -1;
  endfunction

  initial begin
    int seed;
    int shifts;
    int failures;
    int delay;
    int unknown;
    bit polarity;
    seed = 1;
    failures = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_lengths();
    shifts = longest + EXTRA_BITS;

    // draw a pattern for each chain
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < shifts; t++) begin
        pattern[i][t] = 1'($urandom());
      end
    end

    // shift: drive and sample between rising edges
    $display("shifting %0d bits through %0d chains", shifts, CHAINS);
    @(negedge scan_clk);
    for (int t = 0; t < shifts; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        samples[i][t + 1] = scan_out[i];
      end
      if ((t + 1) % 500 == 0) begin
        $display("  %0d shifts", t + 1);
      end
    end

    // compare each chain against its expected length
    for (int i = 0; i < CHAINS; i++) begin
      delay = find_delay(i, shifts, polarity);
      unknown = 0;
      for (int t = 1; t <= shifts; t++) begin
        if ($isunknown(samples[i][t]) && t >= expected[i]) begin
          unknown++;
        end
      end
      if (delay == expected[i] && polarity == inverted[i] && unknown == 0) begin
        $display("PASS chain %0d: pattern out after %0d shifts%s, as stitched", i, delay,
                 polarity ? ", inverted" : "");
      end else if (delay < 0) begin
        $display("FAIL chain %0d: pattern never came out (%0d stitched flops, %0d unknown samples)",
                 i, expected[i], unknown);
        failures++;
      end else begin
        $display("FAIL chain %0d: pattern out after %0d shifts%s, %0d flops stitched%s", i, delay,
                 polarity ? ", inverted" : "", expected[i], inverted[i] ? ", inverting" : "");
        failures++;
      end
    end

    if (failures > 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
