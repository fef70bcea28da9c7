// Staging buffer

module stage_buffer
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // lines from the lanes
  input  logic [NUM_LANES-1:0] line_valid,
  output logic [NUM_LANES-1:0] line_ready,
  input  logic [NUM_LANES-1:0][LINE_BITS-1:0] line_data,
  input  logic [NUM_LANES-1:0][LINE_PARITY_BITS-1:0] line_parity,
  input  logic [NUM_LANES-1:0][QUEUE_BITS-1:0] line_queue,

  // staged lines in arrival order
  output logic staged_valid,
  input  logic staged_ready,
  output logic [SLOT_BITS-1:0] staged_slot,
  output logic [QUEUE_BITS-1:0] staged_queue,

  // slot read
  input  logic read_valid,
  output logic read_ready,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic read_data_valid,
  output logic [LINE_BITS-1:0] read_data,
  output logic [LINE_PARITY_BITS-1:0] read_parity,

  // slot release
  input  logic free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,

  // lines dropped while every slot is taken
  output logic drop_valid,
  output logic [QUEUE_BITS-1:0] drop_queue,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // stub: ports only, until the unit is written
  assign line_ready = '0;
  assign staged_valid = '0;
  assign staged_slot = '0;
  assign staged_queue = '0;
  assign read_ready = '0;
  assign read_data_valid = '0;
  assign read_data = '0;
  assign read_parity = '0;
  assign drop_valid = '0;
  assign drop_queue = '0;
  assign reg_read_data = '0;
  assign irq = '0;

endmodule
