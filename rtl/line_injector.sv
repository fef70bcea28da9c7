// Line injector

module line_injector
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // staged lines
  input  logic staged_valid,
  output logic staged_ready,
  input  logic [SLOT_BITS-1:0] staged_slot,
  input  logic [QUEUE_BITS-1:0] staged_queue,

  // slot read
  output logic read_valid,
  input  logic read_ready,
  output logic [SLOT_BITS-1:0] read_slot,
  input  logic read_data_valid,
  input  logic [LINE_BITS-1:0] read_data,
  input  logic [LINE_PARITY_BITS-1:0] read_parity,

  // slot release
  output logic free_valid,
  output logic [SLOT_BITS-1:0] free_slot,

  // lines dropped by the staging buffer
  input  logic drop_valid,
  input  logic [QUEUE_BITS-1:0] drop_queue,

  // stash port
  output logic stash_valid,
  input  logic stash_ready,
  output logic [LINE_ADDRESS_BITS-1:0] stash_addr,
  output logic [1:0] stash_addr_parity,
  output logic [LINE_BITS-1:0] stash_data,
  output logic [LINE_PARITY_BITS-1:0] stash_parity,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // stub: ports only, until the unit is written
  assign staged_ready = '0;
  assign read_valid = '0;
  assign read_slot = '0;
  assign free_valid = '0;
  assign free_slot = '0;
  assign stash_valid = '0;
  assign stash_addr = '0;
  assign stash_addr_parity = '0;
  assign stash_data = '0;
  assign stash_parity = '0;
  assign reg_read_data = '0;
  assign irq = '0;

endmodule
