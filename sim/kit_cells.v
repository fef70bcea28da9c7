// Models of the kit cells used in the wrappers, for local simulation

module INVx2_ASAP7_75t_R (
  input A,
  output Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
  input A1,
  input A2,
  input B1,
  input B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_R (
  input A,
  output Y
);
  assign Y = A;
endmodule

module ICGx1_ASAP7_75t_R (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);
  reg enable_latched;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
