// Stash port output buffer

module stash_output
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // line from the staging read, with its ring address
  input  logic load_valid,
  input  logic [LINE_BITS-1:0] load_data,
  input  logic [LINE_PARITY_BITS-1:0] load_parity,
  input  logic [LINE_ADDRESS_BITS-1:0] load_address,
  input  logic [1:0] load_address_parity,
  output logic skid_valid,
  output logic transferred,

  // stash port
  output logic stash_valid,
  input  logic stash_ready,
  output logic [LINE_ADDRESS_BITS-1:0] stash_addr,
  output logic [1:0] stash_addr_parity,
  output logic [LINE_BITS-1:0] stash_data,
  output logic [LINE_PARITY_BITS-1:0] stash_parity
);

  localparam int HALF_BITS = LINE_BITS / 2;
  localparam int HALF_PARITY_BITS = LINE_PARITY_BITS / 2;

  logic [HALF_BITS-1:0] skid_low_data;
  logic [HALF_BITS-1:0] skid_high_data;
  logic [HALF_PARITY_BITS-1:0] skid_low_parity;
  logic [HALF_PARITY_BITS-1:0] skid_high_parity;
  logic [LINE_ADDRESS_BITS-1:0] skid_address;
  logic [1:0] skid_address_parity;
  logic output_open;
  logic output_load;
  logic skid_load;

  // let stash_ready steer only the enables and the valid flops
  assign output_open = !stash_valid || stash_ready;
  assign output_load = output_open && (skid_valid || load_valid);
  assign skid_load = load_valid && (skid_valid || !output_open);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stash_valid <= 1'b0;
      skid_valid <= 1'b0;
      transferred <= 1'b0;
    end else begin
      stash_valid <= (stash_valid && !stash_ready) || skid_valid || load_valid;
      skid_valid <= skid_load || (skid_valid && !output_open);
      transferred <= stash_valid && stash_ready;
    end
  end

  // gate the output registers by half line
  logic output_low_clock;
  logic output_high_clock;
  logic [HALF_BITS-1:0] output_low_data;
  logic [HALF_BITS-1:0] output_high_data;
  logic [HALF_PARITY_BITS-1:0] output_low_parity;
  logic [HALF_PARITY_BITS-1:0] output_high_parity;

  clock_gate u_output_low_gate (
    .clock(clock),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_low_clock)
  );

  clock_gate u_output_high_gate (
    .clock(clock),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_high_clock)
  );

  // take the skid entry first, else the arriving line
  always_ff @(posedge output_low_clock) begin
    if (skid_valid) begin
      output_low_data <= skid_low_data;
      output_low_parity <= skid_low_parity;
      stash_addr <= skid_address;
      stash_addr_parity <= skid_address_parity;
    end else begin
      output_low_data <= load_data[HALF_BITS-1:0];
      output_low_parity <= load_parity[HALF_PARITY_BITS-1:0];
      stash_addr <= load_address;
      stash_addr_parity <= load_address_parity;
    end
  end

  always_ff @(posedge output_high_clock) begin
    if (skid_valid) begin
      output_high_data <= skid_high_data;
      output_high_parity <= skid_high_parity;
    end else begin
      output_high_data <= load_data[LINE_BITS-1:HALF_BITS];
      output_high_parity <= load_parity[LINE_PARITY_BITS-1:HALF_PARITY_BITS];
    end
  end

  assign stash_data = {output_high_data, output_low_data};
  assign stash_parity = {output_high_parity, output_low_parity};

  // catch a line that arrives while the port is held
  logic skid_low_clock;
  logic skid_high_clock;

  clock_gate u_skid_low_gate (
    .clock(clock),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_low_clock)
  );

  clock_gate u_skid_high_gate (
    .clock(clock),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_high_clock)
  );

  always_ff @(posedge skid_low_clock) begin
    skid_low_data <= load_data[HALF_BITS-1:0];
    skid_low_parity <= load_parity[HALF_PARITY_BITS-1:0];
    skid_address <= load_address;
    skid_address_parity <= load_address_parity;
  end

  always_ff @(posedge skid_high_clock) begin
    skid_high_data <= load_data[LINE_BITS-1:HALF_BITS];
    skid_high_parity <= load_parity[LINE_PARITY_BITS-1:HALF_PARITY_BITS];
  end

  // check that no line arrives into a full buffer
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(load_valid && skid_valid && !output_open));
    end
  end

endmodule
