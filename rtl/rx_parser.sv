// Receive parser

module rx_parser
  import mdi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_en,

  // beats from the FIFO
  input  logic beat_valid,
  output logic beat_ready,
  input  logic [63:0] beat_data,
  input  logic [7:0] beat_keep,
  input  logic beat_last,
  input  logic beat_error,
  input  logic beat_start,
  input  logic beat_parity_error,
  input  logic [63:0] beat_stamp,
  input  logic beat_stamp_parity_error,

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

  // message segments toward the buffer
  output logic start_valid,
  output logic [2:0] start_offset,
  output logic start_verified,
  output logic start_passed,
  output logic start_gap,
  output logic start_error,
  output logic start_first,
  output logic [7:0] start_index,
  input  logic start_ready,
  output logic continue_offered,
  output logic continue_valid,
  output logic continue_end,
  output logic split_resolved,
  output logic [5:0] message_length,
  output logic abandon,

  // packet events toward the buffer
  output logic verdict_pass,
  output logic verdict_fail,
  output logic error_found,
  output logic frame_end,
  output logic [63:0] packet_stamp,
  output logic packet_open,
  output logic packet_close,
  output logic packet_revoke,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic irq
);

  localparam logic [15:0] LANE_ADDRESS = LANE_BASE + 16'(LANE) * LANE_STRIDE;
  localparam int NUM_COUNTERS = 9;
  localparam logic PAIR = 1'(LANE / 2);

  // counter numbers
  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_PASSED = 1;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_IGNORED = 3;
  localparam int COUNT_FOREIGN = 4;
  localparam int COUNT_MALFORMED = 5;
  localparam int COUNT_FRAME_ERRORS = 6;
  localparam int COUNT_ABORTED = 7;
  localparam int COUNT_DISABLED = 8;

  // error flags
  localparam int FLAG_PARITY = 0;
  localparam int FLAG_STAMP = 1;
  localparam int FLAG_ABORT = 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_SKIP,
    STATE_DISABLED
  } state_t;

  state_t state;
  state_t state_next;
  logic [2:0] beat_index;
  logic vlan;
  logic [15:0] udp_expected;
  logic [6:0] session_low;
  logic [5:0] next_offset;
  logic [15:0] payload_left;
  logic [15:0] room;
  logic room_negative;
  logic room_positive;
  logic room_small;
  logic in_message;
  logic split;
  logic split_high_zero;
  logic length_pending;
  logic [7:0] message_index;
  logic first_pending;
  logic frame_error;
  logic checked;
  logic verdict_wait;
  logic packet_pass;
  logic packet_gap;
  logic end_pending;
  logic end_error;

  logic [7:0] beat_byte [8];
  logic [3:0] keep_count;
  logic [3:0] beat_bytes;
  logic pop;

  // split the beat into bytes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_byte[k] = beat_data[8 * k +: 8];
    end
  end

  // count the bytes of a last beat
  always_comb begin
    keep_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (beat_keep[k]) begin
        keep_count = 4'(k + 1);
      end
    end
  end

  assign beat_bytes = beat_last ? keep_count : 4'd8;

  // role of the beat at the FIFO output
  logic frame_start;
  logic lone_entry;
  logic header_beat;
  logic payload_beat;
  logic skip_beat;
  logic disabled_beat;
  logic in_frame;
  logic [2:0] header_index;
  logic abort_entry;
  logic error_beat;

  assign frame_start = (state == STATE_IDLE) & beat_start;
  assign lone_entry = (state == STATE_IDLE) & ~beat_start;
  assign header_beat = (state == STATE_HEADER) | (frame_start & lane_enable);
  assign disabled_beat = (state == STATE_DISABLED) | (frame_start & ~lane_enable);
  assign payload_beat = state == STATE_PAYLOAD;
  assign skip_beat = state == STATE_SKIP;
  assign in_frame = header_beat | payload_beat | skip_beat;
  assign header_index = (state == STATE_IDLE) ? 3'd0 : beat_index;
  assign abort_entry = beat_last & beat_error & beat_parity_error & ~beat_start & (beat_keep == 8'h00);
  assign error_beat = beat_parity_error | (beat_start & beat_stamp_parity_error) | (beat_last & beat_error);

  // bytes that arrived, so that no check reads past tkeep
  logic [7:0] byte_present;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_present[k] = ~beat_last | (|(beat_keep >> k));
    end
  end

  // header checks at fixed beat positions
  logic [15:0] ether_type;
  logic [15:0] total_length;
  logic ignore_check;
  logic malformed_check;
  logic foreign_check;
  logic header_short;
  logic check_beat;

  assign ether_type = {beat_byte[4], beat_byte[5]};
  assign total_length = vlan ? {beat_byte[4], beat_byte[5]} : {beat_byte[0], beat_byte[1]};

  always_comb begin
    ignore_check = 1'b0;
    malformed_check = 1'b0;
    foreign_check = 1'b0;
    case (header_index)
      3'd0: begin
        ignore_check = ~beat_byte[0][0];
      end
      3'd1: begin
        if (ether_type == 16'h0800) begin
          ignore_check = beat_byte[6] != 8'h45;
        end else begin
          ignore_check = ether_type != 16'h8100;
        end
      end
      3'd2: begin
        if (vlan) begin
          ignore_check = ({beat_byte[0], beat_byte[1]} != 16'h0800) | (beat_byte[2] != 8'h45) | (total_length < 16'd36);
        end else begin
          ignore_check = (total_length < 16'd36) | ({beat_byte[4][5:0], beat_byte[5]} != 14'd0) | (beat_byte[7] != 8'd17);
        end
      end
      3'd3: begin
        if (vlan) begin
          ignore_check = ({beat_byte[0][5:0], beat_byte[1]} != 14'd0) | (beat_byte[3] != 8'd17);
        end else begin
          ignore_check = beat_byte[6][7:4] != 4'hE;
        end
      end
      3'd4: begin
        if (vlan) begin
          ignore_check = beat_byte[2][7:4] != 4'hE;
        end else begin
          malformed_check = byte_present[7] & ({beat_byte[6], beat_byte[7]} != udp_expected);
        end
      end
      3'd5: begin
        if (vlan) begin
          malformed_check = byte_present[3] & ({beat_byte[2], beat_byte[3]} != udp_expected);
          foreign_check = byte_present[7] & ~malformed_check & ({beat_byte[6], beat_byte[7][7]} != session_base);
        end else begin
          foreign_check = byte_present[3] & ({beat_byte[2], beat_byte[3][7]} != session_base);
        end
      end
      default: begin
      end
    endcase
  end

  // a frame that ends before its UDP header is ignored, not truncated
  assign header_short = (header_index < 3'd4) | ((header_index == 3'd4) & ~(vlan ? byte_present[6] : byte_present[2]));
  assign check_beat = (state == STATE_HEADER) & (vlan ? (beat_index == 3'd6) : (beat_index == 3'd5));

  // detect a frame that ends inside its UDP payload
  logic payload_beyond_beat;
  logic truncated;
  logic error_now;

  assign payload_beyond_beat = (payload_left[15:4] != 12'd0) | (payload_left[3:0] > beat_bytes);

  always_comb begin
    truncated = 1'b0;
    if (header_beat) begin
      truncated = beat_last & ~(ignore_check | malformed_check | foreign_check) & ~header_short & (~(check_beat & vlan) | payload_beyond_beat);
    end else if (payload_beat) begin
      truncated = beat_last & payload_beyond_beat;
    end
  end

  assign error_now = error_beat | truncated;

  // verdicts
  logic verdict_now;
  logic pass_now;
  logic fail_now;
  logic current_pass;
  logic current_fail;

  assign verdict_now = verdict_valid & verdict_wait;
  assign pass_now = verdict_now & (verdict == VERDICT_PASS);
  assign fail_now = verdict_now & (verdict != VERDICT_PASS);
  assign current_pass = pass_now & ~end_pending;
  assign current_fail = fail_now & ~end_pending;

  // message engine
  logic engine_on;
  logic current_ends;
  logic overrun;
  logic start_candidate;
  logic fit_fail;
  logic start_here;
  logic [2:0] start_position;
  logic [7:0] prefix_high;
  logic [7:0] prefix_low;
  logic prefix_bad;
  logic split_bad;
  logic engine_malformed;
  logic length_bad;
  logic current_complete;
  logic engine_counts;
  logic [7:0] learnt_length;
  logic [15:0] room_next;
  logic room_negative_next;
  logic room_positive_next;
  logic room_small_next;

  // The room left after the next message start changes only when a length
  // is learnt, so these tests need no wide compare.
  assign engine_on = (payload_beat | (check_beat & vlan)) & ~current_fail & ~length_pending;
  assign engine_counts = engine_on & ~(check_beat & error_now);
  assign current_ends = in_message & ~split & (next_offset <= 6'd8);
  assign overrun = in_message & ~split & room_negative;
  assign start_candidate = (~in_message | current_ends) & (next_offset < 6'd8) & room_positive & ~overrun;
  assign fit_fail = start_candidate & room_small;
  assign start_here = start_candidate & ~fit_fail & ~beat_last;
  assign start_position = next_offset[2:0];

  // pick the length prefix of a message that starts in this beat
  always_comb begin
    prefix_high = beat_byte[7];
    prefix_low = beat_byte[7];
    for (int k = 0; k < 7; k++) begin
      if (start_position == 3'(k)) begin
        prefix_high = beat_byte[k];
        prefix_low = beat_byte[k + 1];
      end
    end
  end

  assign prefix_bad = (start_position != 3'd7) & ~((prefix_high == 8'd0) & (prefix_low >= 8'(MESSAGE_MIN_BYTES)) & (prefix_low <= 8'(MESSAGE_MAX_BYTES)));
  assign split_bad = ~(split_high_zero & (beat_byte[0] >= 8'(MESSAGE_MIN_BYTES)) & (beat_byte[0] <= 8'(MESSAGE_MAX_BYTES)));
  assign engine_malformed = overrun | fit_fail;

  // A bad length takes effect one cycle later, before the message can end.
  assign length_bad = (start_here & prefix_bad) | (in_message & split & split_bad);
  assign current_complete = current_ends & ~overrun & (next_offset <= 6'(beat_bytes));

  // request slot for CHECK, COMMIT and REVOKE
  logic request_free;
  logic check_stall;
  logic start_stall;
  logic header_fail;
  logic check_now;
  logic packet_checked;
  logic awaiting_verdict;
  logic send_end;
  logic send_end_error;

  assign request_free = ~arb_valid & ~verdict_wait & ~end_pending;
  assign check_stall = check_beat & ~request_free;
  assign start_stall = engine_on & start_here & ~start_ready;
  assign beat_ready = ~check_stall & ~start_stall;
  assign pop = beat_valid & beat_ready;
  assign header_fail = ignore_check | malformed_check | foreign_check;
  assign check_now = pop & check_beat & ~error_now & ~header_fail;

  // segments toward the buffer
  assign start_valid = beat_valid & ~check_stall & engine_on & start_here & start_ready;
  assign start_offset = start_position;
  assign start_verified = packet_pass | current_pass;
  assign start_passed = packet_pass;
  assign start_gap = current_pass ? verdict_gap : packet_gap;
  assign start_error = frame_error | error_now;
  assign start_first = first_pending;
  assign start_index = message_index;
  assign continue_offered = beat_valid & payload_beat & ~current_fail & in_message;
  assign continue_valid = pop & engine_on & in_message;
  assign split_resolved = in_message & split;
  assign message_length = learnt_length[5:0];
  assign continue_end = continue_valid & current_complete;
  assign abandon = (pop & engine_on & (overrun | (beat_last & in_message & ~current_complete) | (check_beat & error_now))) | length_pending;

  // packet events
  assign frame_end = pop & beat_last & in_frame;
  assign error_found = pop & in_frame & error_now;
  assign verdict_pass = pass_now;
  assign verdict_fail = fail_now;
  assign packet_revoke = send_end & send_end_error;
  assign packet_close = arb_valid & arb_ready & (arb_kind != ARB_CHECK);
  assign packet_checked = checked | check_now;
  assign awaiting_verdict = check_now | (verdict_wait & ~verdict_now);
  assign send_end = (frame_end & packet_checked & ~awaiting_verdict & (packet_pass | current_pass)) | (end_pending & pass_now);
  assign send_end_error = end_pending ? end_error : (frame_error | error_now);

  // next frame state
  always_comb begin
    state_next = state;
    if (pop) begin
      if (beat_last | lone_entry) begin
        state_next = STATE_IDLE;
      end else if (disabled_beat) begin
        state_next = STATE_DISABLED;
      end else if (header_beat & (error_now | header_fail)) begin
        state_next = STATE_SKIP;
      end else if (header_beat & ~check_now) begin
        state_next = STATE_HEADER;
      end else if (engine_counts & engine_malformed) begin
        state_next = STATE_SKIP;
      end else if (engine_counts & (payload_left <= 16'd8)) begin
        state_next = STATE_SKIP;
      end else if (header_beat | payload_beat) begin
        state_next = STATE_PAYLOAD;
      end
    end
    if ((current_fail | length_pending) & (state_next == STATE_PAYLOAD)) begin
      state_next = STATE_SKIP;
    end
  end

  // frame and packet state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      beat_index <= '0;
      vlan <= 1'b0;
      udp_expected <= '0;
      session_low <= '0;
      message_index <= '0;
      first_pending <= 1'b0;
      frame_error <= 1'b0;
      checked <= 1'b0;
      verdict_wait <= 1'b0;
      packet_pass <= 1'b0;
      packet_gap <= 1'b0;
      end_pending <= 1'b0;
      end_error <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      state <= state_next;

      // a passed packet stays open until the arbiter takes its end
      if (pass_now) begin
        packet_open <= 1'b1;
      end else if (packet_close) begin
        packet_open <= 1'b0;
      end

      // header fields
      if (pop & header_beat) begin
        beat_index <= header_index + 3'd1;
        if (header_index == 3'd1) begin
          vlan <= ether_type == 16'h8100;
        end
        if (header_index == 3'd2) begin
          udp_expected <= total_length - 16'd20;
        end
        if (header_index == 3'd5) begin
          session_low <= vlan ? beat_byte[7][6:0] : beat_byte[3][6:0];
        end
      end

      // message numbering
      if (pop & frame_start) begin
        message_index <= '0;
        first_pending <= 1'b1;
      end else if (start_valid) begin
        message_index <= message_index + 8'd1;
        first_pending <= 1'b0;
      end

      // per-frame flags, cleared as the frame ends
      if (frame_end) begin
        frame_error <= 1'b0;
      end else if (error_found) begin
        frame_error <= 1'b1;
      end
      if (frame_end) begin
        checked <= 1'b0;
      end else if (check_now) begin
        checked <= 1'b1;
      end
      if (frame_end | check_now) begin
        packet_pass <= 1'b0;
      end else if (current_pass) begin
        packet_pass <= 1'b1;
      end
      if (current_pass) begin
        packet_gap <= verdict_gap;
      end

      // arbiter handshake
      if (check_now) begin
        verdict_wait <= 1'b1;
      end else if (verdict_now) begin
        verdict_wait <= 1'b0;
      end

      // A frame can end before its verdict, so COMMIT or REVOKE follows the verdict.
      if (frame_end & packet_checked & awaiting_verdict) begin
        end_pending <= 1'b1;
        end_error <= frame_error | error_now;
      end else if (verdict_now) begin
        end_pending <= 1'b0;
      end
    end
  end

  // bad length found, acted on in the next cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      length_pending <= 1'b0;
    end else begin
      length_pending <= pop & engine_counts & length_bad & ~beat_last;
    end
  end

  // compute the room and its tests from the old room and the new length
  assign learnt_length = (in_message & split) ? beat_byte[0] : prefix_low;

  always_comb begin
    if (~engine_on) begin
      room_next = udp_expected - 16'd16;
      room_negative_next = 1'b0;
      room_positive_next = udp_expected > 16'd16;
      room_small_next = udp_expected < 16'(16 + MESSAGE_MIN_BYTES);
    end else begin
      room_next = room - 16'(learnt_length);
      room_negative_next = room < 16'(learnt_length);
      room_positive_next = room > 16'(learnt_length);
      room_small_next = room < 16'(learnt_length) + 16'(MESSAGE_MIN_BYTES);
    end
  end

  // message engine state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_offset <= '0;
      payload_left <= '0;
      room <= '0;
      room_negative <= 1'b0;
      room_positive <= 1'b0;
      room_small <= 1'b0;
      in_message <= 1'b0;
      split <= 1'b0;
      split_high_zero <= 1'b0;
    end else if (pop & header_beat & (header_index == 3'd5)) begin
      next_offset <= vlan ? 6'd6 : 6'd2;
      payload_left <= udp_expected - (vlan ? 16'd10 : 16'd14);
      room <= room_next;
      room_negative <= room_negative_next;
      room_positive <= room_positive_next;
      room_small <= room_small_next;
      in_message <= 1'b0;
      split <= 1'b0;
    end else if (pop & engine_on) begin
      payload_left <= payload_left - 16'd8;
      if (start_valid) begin
        in_message <= 1'b1;
        split <= start_position == 3'd7;
        split_high_zero <= beat_byte[7] == 8'd0;
        next_offset <= 6'(7'(start_position) + 7'(prefix_low[5:0]) - 7'd8);
        if (start_position != 3'd7) begin
          room <= room_next;
          room_negative <= room_negative_next;
          room_positive <= room_positive_next;
          room_small <= room_small_next;
        end
      end else if (in_message & split) begin
        split <= 1'b0;
        next_offset <= beat_byte[0][5:0] - 6'd9;
        room <= room_next;
        room_negative <= room_negative_next;
        room_positive <= room_positive_next;
        room_small <= room_small_next;
      end else begin
        in_message <= in_message & ~current_ends;
        next_offset <= next_offset - 6'd8;
      end
    end
  end

  // packet timestamp
  logic stamp_clock;

  clock_gate u_stamp_gate (
    .clock(clock),
    .enable(pop & frame_start & lane_enable),
    .test_enable(scan_en),
    .gated_clock(stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    packet_stamp <= beat_stamp;
  end

  // arbiter request register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      arb_valid <= 1'b0;
      arb_kind <= ARB_CHECK;
      arb_channel <= '0;
      arb_sequence <= '0;
    end else begin
      if (check_now) begin
        arb_valid <= 1'b1;
        arb_kind <= ARB_CHECK;
        arb_channel <= {PAIR, vlan ? session_low : beat_byte[3][6:0]};
        arb_sequence <= vlan ? {beat_byte[0], beat_byte[1], beat_byte[2], beat_byte[3]} : {beat_byte[4], beat_byte[5], beat_byte[6], beat_byte[7]};
      end else if (send_end) begin
        arb_valid <= 1'b1;
        arb_kind <= send_end_error ? ARB_REVOKE : ARB_COMMIT;
      end else if (arb_ready) begin
        arb_valid <= 1'b0;
      end
    end
  end

  // The request slot is free whenever a packet ends, because its CHECK was
  // taken before the verdict came back.
  always_ff @(posedge clock) begin
    if (reset_n & send_end) begin
      assert (~arb_valid);
    end
    if (reset_n & pop) begin
      assert (~(beat_start & ~(state == STATE_IDLE)));
    end
  end

  // counted events
  logic [NUM_COUNTERS-1:0] count_event;
  logic [2:0] flag_event;

  always_comb begin
    count_event = '0;
    count_event[COUNT_FRAMES] = pop & frame_start & lane_enable;
    count_event[COUNT_PASSED] = pass_now;
    count_event[COUNT_DROPPED] = fail_now;
    count_event[COUNT_IGNORED] = pop & header_beat & ~error_beat & (ignore_check | (beat_last & header_short));
    count_event[COUNT_FOREIGN] = pop & header_beat & ~error_beat & foreign_check;
    count_event[COUNT_MALFORMED] = (pop & header_beat & ~error_beat & malformed_check) | (pop & engine_counts & engine_malformed) | length_pending;
    count_event[COUNT_FRAME_ERRORS] = frame_end & (frame_error | error_now);
    count_event[COUNT_ABORTED] = pop & abort_entry & (in_frame | (lone_entry & lane_enable));
    count_event[COUNT_DISABLED] = pop & (disabled_beat | (lone_entry & ~lane_enable));
    flag_event = '0;
    flag_event[FLAG_PARITY] = pop & in_frame & beat_parity_error & ~abort_entry;
    flag_event[FLAG_STAMP] = pop & header_beat & beat_start & beat_stamp_parity_error;
    flag_event[FLAG_ABORT] = count_event[COUNT_ABORTED];
  end

  // lane registers
  logic lane_selected;
  logic [15:0] counter [NUM_COUNTERS];
  logic [2:0] error_flags;

  assign lane_selected = reg_address[15:8] == LANE_ADDRESS[15:8];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else if (reg_write & lane_selected & (reg_address[7:0] == UNIT_ERROR)) begin
      error_flags <= (error_flags & ~reg_write_data[2:0]) | flag_event;
    end else begin
      error_flags <= error_flags | flag_event;
    end
  end

  // An abort entry carries the number of frames lost. Add it one cycle
  // later, so that the wide add starts from registers, and drop it at a
  // clear as the other counters drop their count.
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [15:0] aborted_step;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_clear
    assign counter_clear[i] = reg_write & lane_selected & (reg_address[7:0] == UNIT_COUNTER0 + 8'(4 * i));
  end

  always_ff @(posedge clock) begin
    if (!reset_n | counter_clear[COUNT_ABORTED] | ~count_event[COUNT_ABORTED]) begin
      aborted_step <= '0;
    end else begin
      aborted_step <= beat_data[15:0];
    end
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    if (i == COUNT_ABORTED) begin : g_aborted
      always_ff @(posedge clock) begin
        if (!reset_n | counter_clear[i]) begin
          counter[i] <= '0;
        end else begin
          counter[i] <= counter[i] + aborted_step;
        end
      end
    end else begin : g_event
      always_ff @(posedge clock) begin
        if (!reset_n | counter_clear[i]) begin
          counter[i] <= '0;
        end else if (count_event[i]) begin
          counter[i] <= counter[i] + 16'd1;
        end
      end
    end
  end

  // read back
  always_comb begin
    reg_read_data = '0;
    if (lane_selected) begin
      if (reg_address[7:0] == UNIT_ERROR) begin
        reg_read_data = {29'd0, error_flags};
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (reg_address[7:0] == UNIT_COUNTER0 + 8'(4 * i)) begin
          reg_read_data = {16'd0, counter[i]};
        end
      end
    end
  end

  assign irq = |error_flags;

endmodule
