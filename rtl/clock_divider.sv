// Divide-by-two clock

module clock_divider (
  input  logic clock_in,
  input  logic reset_n,
  output logic clock_out
);

  logic divided;

  // toggle on every input edge
  always_ff @(posedge clock_in) begin
    if (!reset_n) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // the generated clock is defined on this buffer's output
  BUFx4_ASAP7_75t_R u_buffer (
    .A(divided),
    .Y(clock_out)
  );

endmodule
