// Line arbiter

module line_arbiter
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic lane_reset_n,
  input  logic scan_en,

  // lane requests
  input  logic [NUM_LANES-1:0] arb_valid,
  output logic [NUM_LANES-1:0] arb_ready,
  input  logic [NUM_LANES-1:0][1:0] arb_kind,
  input  logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] arb_channel,
  input  logic [NUM_LANES-1:0][31:0] arb_sequence,

  // verdicts
  output logic [NUM_LANES-1:0] verdict_valid,
  output logic [1:0] verdict,
  output logic verdict_gap,

  // table clear sweep
  output logic sweep_active,
  output logic [7:0] sweep_address,
  output logic sweep_done,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // stub: ports only, until the unit is written
  assign arb_ready = '0;
  assign verdict_valid = '0;
  assign verdict = '0;
  assign verdict_gap = '0;
  assign sweep_active = '0;
  assign sweep_address = '0;
  assign sweep_done = '0;
  assign reg_read_data = '0;
  assign irq = '0;

endmodule
