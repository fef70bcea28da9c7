// Receive lane

module rx_lane
  import mdi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic core_clock,
  input  logic core_reset_n,
  input  logic block_reset_n,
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
  output logic [1:0] buffers_busy,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  // beats from the FIFO
  logic beat_valid;
  logic beat_ready;
  logic [63:0] beat_data;
  logic [7:0] beat_keep;
  logic beat_last;
  logic beat_error;
  logic beat_start;
  logic beat_parity_error;
  logic [63:0] beat_stamp;
  logic beat_stamp_parity_error;

  // message segments and packet events
  logic start_valid;
  logic [2:0] start_offset;
  logic start_verified;
  logic start_passed;
  logic start_gap;
  logic start_error;
  logic start_first;
  logic [7:0] start_index;
  logic start_ready;
  logic continue_offered;
  logic continue_valid;
  logic split_resolved;
  logic [5:0] message_length;
  logic continue_end;
  logic abandon;
  logic verdict_pass;
  logic verdict_fail;
  logic error_found;
  logic frame_end;
  logic [63:0] packet_stamp;
  logic packet_open;
  logic packet_close;
  logic packet_revoke;

  rx_fifo u_fifo (
    .mac_clock(mac_clock),
    .mac_reset_n(mac_reset_n),
    .core_clock(core_clock),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .rx_tvalid(rx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tparity(rx_tparity),
    .rx_tstamp(rx_tstamp),
    .rx_tstamp_parity(rx_tstamp_parity),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_start(beat_start),
    .beat_parity_error(beat_parity_error),
    .beat_stamp(beat_stamp),
    .beat_stamp_parity_error(beat_stamp_parity_error)
  );

  rx_parser #(
    .LANE(LANE)
  ) u_parser (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_start(beat_start),
    .beat_parity_error(beat_parity_error),
    .beat_stamp(beat_stamp),
    .beat_stamp_parity_error(beat_stamp_parity_error),
    .lane_enable(lane_enable),
    .session_base(session_base),
    .arb_valid(arb_valid),
    .arb_ready(arb_ready),
    .arb_kind(arb_kind),
    .arb_channel(arb_channel),
    .arb_sequence(arb_sequence),
    .verdict_valid(verdict_valid),
    .verdict(verdict),
    .verdict_gap(verdict_gap),
    .start_valid(start_valid),
    .start_offset(start_offset),
    .start_verified(start_verified),
    .start_passed(start_passed),
    .start_gap(start_gap),
    .start_error(start_error),
    .start_first(start_first),
    .start_index(start_index),
    .start_ready(start_ready),
    .continue_offered(continue_offered),
    .continue_valid(continue_valid),
    .split_resolved(split_resolved),
    .message_length(message_length),
    .continue_end(continue_end),
    .abandon(abandon),
    .verdict_pass(verdict_pass),
    .verdict_fail(verdict_fail),
    .error_found(error_found),
    .frame_end(frame_end),
    .packet_stamp(packet_stamp),
    .packet_open(packet_open),
    .packet_close(packet_close),
    .packet_revoke(packet_revoke),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .irq(irq)
  );

  msg_buffer #(
    .LANE(LANE)
  ) u_buffer (
    .clock(core_clock),
    .reset_n(block_reset_n),
    .lane_reset_n(core_reset_n),
    .scan_en(scan_en),
    .segment_data(beat_data),
    .start_valid(start_valid),
    .start_offset(start_offset),
    .start_verified(start_verified),
    .start_passed(start_passed),
    .start_gap(start_gap),
    .start_error(start_error),
    .start_first(start_first),
    .start_index(start_index),
    .start_ready(start_ready),
    .continue_offered(continue_offered),
    .continue_valid(continue_valid),
    .split_resolved(split_resolved),
    .message_length(message_length),
    .continue_end(continue_end),
    .abandon(abandon),
    .verdict_pass(verdict_pass),
    .verdict_fail(verdict_fail),
    .verdict_gap(verdict_gap),
    .error_found(error_found),
    .frame_end(frame_end),
    .packet_stamp(packet_stamp),
    .packet_sequence(arb_sequence),
    .packet_channel(arb_channel),
    .packet_open(packet_open),
    .packet_close(packet_close),
    .packet_revoke(packet_revoke),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_id(lookup_id),
    .lookup_tag(lookup_tag),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_hit(result_hit),
    .result_queue(result_queue),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_data(line_data),
    .line_parity(line_parity),
    .line_queue(line_queue),
    .buffers_busy(buffers_busy)
  );

endmodule
