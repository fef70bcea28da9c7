// Receive lane

module rx_lane
  import mdi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic core_clock,
  input  logic core_reset_n,
  input  logic mac_clock,
  input  logic mac_reset_n,
  input  logic scan_en,

  // MAC port, mac_clock
  input  logic rx_tvalid,
  input  logic [63:0] rx_tdata,
  input  logic [7:0] rx_tkeep,
  input  logic rx_tlast,
  input  logic rx_tuser,
  input  logic [1:0] rx_tparity,
  input  logic [63:0] rx_tstamp,
  input  logic [1:0] rx_tstamp_parity,

  // configuration
  input  logic lane_enable,
  input  logic [8:0] session_base,

  // arbiter
  output logic arb_valid,
  input  logic arb_ready,
  output logic [1:0] arb_kind,
  output logic [CHANNEL_BITS-1:0] arb_channel,
  output logic [31:0] arb_sequence,
  input  logic verdict_valid,
  input  logic [1:0] verdict,
  input  logic verdict_gap,

  // filter
  output logic lookup_valid,
  input  logic lookup_ready,
  output logic [31:0] lookup_id,
  output logic lookup_tag,
  input  logic result_valid,
  input  logic result_tag,
  input  logic result_hit,
  input  logic [QUEUE_BITS-1:0] result_queue,

  // completed lines
  output logic line_valid,
  input  logic line_ready,
  output logic [LINE_BITS-1:0] line_data,
  output logic [LINE_PARITY_BITS-1:0] line_parity,
  output logic [QUEUE_BITS-1:0] line_queue,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // stub: ports only, until the unit is written
  assign arb_valid = '0;
  assign arb_kind = '0;
  assign arb_channel = '0;
  assign arb_sequence = '0;
  assign lookup_valid = '0;
  assign lookup_id = '0;
  assign lookup_tag = '0;
  assign line_valid = '0;
  assign line_data = '0;
  assign line_parity = '0;
  assign line_queue = '0;
  assign reg_read_data = '0;
  assign irq = '0;

endmodule
