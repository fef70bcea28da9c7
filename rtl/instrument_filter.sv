// Instrument filter

module instrument_filter
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // lookups
  input  logic [NUM_LANES-1:0] lookup_valid,
  output logic [NUM_LANES-1:0] lookup_ready,
  input  logic [NUM_LANES-1:0][31:0] lookup_id,
  input  logic [NUM_LANES-1:0] lookup_tag,

  // results
  output logic [NUM_LANES-1:0] result_valid,
  output logic result_tag,
  output logic result_hit,
  output logic [QUEUE_BITS-1:0] result_queue,

  // table clear sweep
  input  logic sweep_active,
  input  logic [7:0] sweep_address,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // stub: ports only, until the unit is written
  assign lookup_ready = '0;
  assign result_valid = '0;
  assign result_tag = '0;
  assign result_hit = '0;
  assign result_queue = '0;
  assign reg_read_data = '0;
  assign irq = '0;

endmodule
