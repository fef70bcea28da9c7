// Model of the 256 x 64 SRAM macro

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];

  // Fill the array at time 0 with +sram_fill=ones or +sram_fill=random, to
  // stand for the contents at power-up; without the plusarg it is untouched.
  reg [63:0] fill_mode;
  integer word;
  initial begin
    if ($value$plusargs("sram_fill=%s", fill_mode)) begin
      if (fill_mode == "ones" || fill_mode == "random") begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] = (fill_mode == "ones") ? {64{1'b1}} : {$random, $random};
        end
        $display("%m: filled with %0s", fill_mode);
      end else begin
        $display("%m: unknown sram_fill %0s", fill_mode);
      end
    end
  end

  // write, and read the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
