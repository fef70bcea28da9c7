// SRAM contents after a core reset

// Bound into each SRAM model. From every release of core_rst_n on, a read
// must find its word written since that release. In a macro that the sweep
// clears, every word must hold the cleared entry (all zeros) once the
// sweep has written the last of them.
module sram_init_check #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter bit SWEPT = 1'b1
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [$clog2(WORDS)-1:0] addr_in,
  input logic [BITS-1:0] mem [WORDS]
);

  bit asserted = 1'b0;
  bit armed = 1'b0;
  bit written [WORDS];
  int written_count = 0;
  bit check_due = 1'b0;
  bit swept_checked = 1'b0;
  int releases = 0;
  int sweeps = 0;
  int reads = 0;
  int faults = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 10) begin
      $display("FAIL sram_init: %m at %0t: %0s", $time, text);
    end
  endtask

  // count the words that are not the cleared entry
  task automatic check_swept();
    int wrong = 0;
    int first = -1;
    for (int word = 0; word < WORDS; word++) begin
      if (mem[word] !== '0) begin
        wrong++;
        if (first < 0) begin
          first = word;
        end
      end
    end
    if (wrong != 0) begin
      fault($sformatf("%0d words not cleared once every word was written, first %0d holds %h", wrong, first, mem[first]));
    end
    sweeps++;
    swept_checked = 1'b1;
  endtask

  // Restart at each release of core_rst_n. The value that the bench gives
  // it at time 0 is not a reset, so nothing is judged before the first one.
  always @(loggia_mdi_tb.core_rst_n) begin
    if (loggia_mdi_tb.core_rst_n !== 1'b1) begin
      armed = 1'b0;
      asserted = $realtime > 0.0;
    end else if (asserted) begin
      armed = 1'b1;
      releases++;
      written_count = 0;
      check_due = 1'b0;
      swept_checked = 1'b0;
      foreach (written[word]) begin
        written[word] = 1'b0;
      end
    end
  end

  // Follow the port. The contents are checked one edge after the last new
  // word is written, when the model's write of it has landed.
  always @(posedge clk) begin
    if (check_due) begin
      check_due = 1'b0;
      check_swept();
    end
    if (armed && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        if (!written[addr_in]) begin
          written[addr_in] = 1'b1;
          written_count++;
          check_due = SWEPT && written_count == WORDS;
        end
      end else begin
        reads++;
        if (!written[addr_in]) begin
          fault($sformatf("read of word %0d, which nothing wrote since the core reset", addr_in));
        end
      end
    end
  end

  final begin
    if (armed && SWEPT && !swept_checked) begin
      fault($sformatf("only %0d of %0d words written since the core reset", written_count, WORDS));
    end
    $display("sram_init %m: %0d releases, %0d sweeps checked, %0d reads, %0d faults", releases, sweeps, reads, faults);
  end

endmodule

bind fakeram_256x64 sram_init_check #(.WORDS(256), .BITS(64), .SWEPT(1'b1)) u_sram_init_check (.*);
bind fakeram7_64x256 sram_init_check #(.WORDS(64), .BITS(256), .SWEPT(1'b0)) u_sram_init_check (.*);
