// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // assert at once, release on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so that scan controls every reset. The mux is
  // built from cells so that synthesis adds no consensus term, which would
  // let the raw reset reach the logic with test_mode held low.
  INVx2_ASAP7_75t_R u_test_inverter (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(reset_in_n),
    .A2(test_mode),
    .B1(stage2),
    .B2(test_mode_n),
    .Y(reset_out_n)
  );

endmodule
