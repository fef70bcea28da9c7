// Message line buffers

module msg_buffer
  import mdi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic lane_reset_n,
  input  logic scan_en,

  // segments from the parser
  input  logic [63:0] segment_data,
  input  logic start_valid,
  input  logic [2:0] start_offset,
  input  logic start_verified,
  input  logic start_passed,
  input  logic start_gap,
  input  logic start_error,
  input  logic start_first,
  input  logic [7:0] start_index,
  output logic start_ready,
  input  logic continue_offered,
  input  logic continue_valid,
  input  logic continue_end,
  input  logic split_resolved,
  input  logic [5:0] message_length,
  input  logic abandon,

  // packet events
  input  logic verdict_pass,
  input  logic verdict_fail,
  input  logic verdict_gap,
  input  logic error_found,
  input  logic frame_end,
  input  logic [63:0] packet_stamp,
  input  logic [31:0] packet_sequence,
  input  logic [CHANNEL_BITS-1:0] packet_channel,
  input  logic packet_open,
  input  logic packet_close,
  input  logic packet_revoke,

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
  output logic [1:0] buffers_busy
);

  localparam int MESSAGE_BITS = 8 * MESSAGE_MAX_BYTES;
  localparam int ID_END = 6;
  localparam int DESCRIPTOR_WORD = DESC_STAMP_LSB / 64 + 1;
  localparam logic [1:0] ERROR_PARITY = parity64(64'(1) << (DESC_ERROR_BIT - 64 * DESCRIPTOR_WORD));

  // contribution of the queue field to the parity of its word
  function automatic logic [1:0] queue_parity(input logic [QUEUE_BITS-1:0] queue_value);
    return parity64(64'(queue_value) << (DESC_QUEUE_LSB - 64 * DESCRIPTOR_WORD));
  endfunction

  // buffer state
  logic [1:0] busy;
  logic [1:0] complete;
  logic [1:0] abandoned;
  logic [1:0] verified;
  logic [1:0] id_in;
  logic [1:0] id_fresh;
  logic [1:0] sent;
  logic [1:0] result_in;
  logic [1:0] hit;
  logic [1:0] open;
  logic [1:0] current;
  logic [1:0] error;
  logic [1:0] gap;
  logic [1:0] first;
  logic [1:0][QUEUE_BITS-1:0] queue;
  logic [1:0][7:0] index;
  logic [1:0][5:0] position;
  logic [1:0][5:0] length;
  logic [1:0][2:0] rotation;
  logic [1:0][MESSAGE_BITS-1:0] message;
  logic [1:0][63:0] stamp;
  logic [1:0][31:0] sequence_number;
  logic [1:0][CHANNEL_BITS-1:0] channel;
  logic head;
  logic tail;
  logic filling_valid;
  logic filling;
  logic starved;
  logic held_back;

  // line register state
  logic out_full;
  logic out_waiting;
  logic out_tag;
  logic out_open;
  logic out_current;
  logic out_error;
  logic [QUEUE_BITS-1:0] out_queue;
  logic [MESSAGE_BITS-1:0] out_message;
  logic [63:0] out_stamp;
  logic [31:0] out_sequence;
  logic [CHANNEL_BITS-1:0] out_channel;
  logic [5:0] out_length;
  logic out_gap;
  logic out_first;
  logic [7:0] out_index;

  // error lines owed after a revoke, one per queue
  logic [NUM_QUEUES-1:0] packet_queues;
  logic [NUM_QUEUES-1:0] notice_queues;
  logic notice_owed;

  // messages are allocated and retired in ring order
  assign filling = ~tail;
  assign start_ready = ~busy[tail];

  // A lane reset ends the frame as a frame error would, and marks the
  // messages of the open packet, which the arbiter revokes. The reset is
  // asserted asynchronously, so the packet also counts as open for one
  // cycle after the parser has let it go.
  logic open_seen;
  logic cut;
  logic cut_open;
  logic abandon_event;
  logic fail_event;
  logic end_event;
  logic [1:0] error_mark;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      open_seen <= 1'b0;
    end else begin
      open_seen <= packet_open & ~packet_close;
    end
  end

  assign cut = ~lane_reset_n;
  assign cut_open = cut & (packet_open | open_seen);
  assign abandon_event = abandon | cut;
  assign fail_event = verdict_fail | cut;
  assign end_event = frame_end | cut;

  for (genvar b = 0; b < 2; b++) begin : g_mark
    assign error_mark[b] = (error_found & open[b]) | (cut_open & current[b]);
  end

  // place the beat bytes into each buffer
  logic [1:0] write_start;
  logic [1:0] write_continue;
  logic [1:0][2:0] rotate_amount;
  logic [1:0][63:0] rotated;
  logic [1:0][6:0] window_low;
  logic [1:0][MESSAGE_BITS-1:0] message_next;
  logic [1:0][5:0] position_next;
  logic [1:0][31:0] live_id;

  for (genvar b = 0; b < 2; b++) begin : g_place
    assign write_start[b] = start_valid & (tail == 1'(b));
    assign write_continue[b] = continue_valid & filling_valid & (filling == 1'(b));

    // A free buffer can only take a new message, a busy one only its own.
    assign rotate_amount[b] = busy[b] ? rotation[b] : start_offset;
    assign window_low[b] = busy[b] ? 7'(position[b]) : 7'd0;
    assign position_next[b] = busy[b] ? position[b] + 6'd8 : 6'd8 - 6'(start_offset);

    // rotate so that message byte p sits in lane p mod 8
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        rotated[b][8 * i +: 8] = segment_data[8 * ((i + int'(rotate_amount[b])) % 8) +: 8];
      end
    end

    // write the window, clear the rest of a new message
    always_comb begin
      for (int p = 0; p < MESSAGE_MAX_BYTES; p++) begin
        if (busy[b] ? ((7'(p) >= window_low[b]) & (7'(p) < 7'(position[b]) + 7'd8) & (6'(p) < length[b])) : (6'(p) < position_next[b])) begin
          message_next[b][8 * p +: 8] = rotated[b][8 * (p % 8) +: 8];
        end else if (busy[b]) begin
          message_next[b][8 * p +: 8] = message[b][8 * p +: 8];
        end else begin
          message_next[b][8 * p +: 8] = 8'd0;
        end
      end
    end

    // instrument ID as it stands after this beat
    always_comb begin
      for (int p = 2; p < ID_END; p++) begin
        if (7'(p) >= window_low[b]) begin
          live_id[b][8 * (ID_END - 1 - p) +: 8] = rotated[b][8 * p +: 8];
        end else begin
          live_id[b][8 * (ID_END - 1 - p) +: 8] = message[b][8 * p +: 8];
        end
      end
    end

    logic buffer_clock;
    logic [MESSAGE_BITS-1:0] message_bytes;
    logic [63:0] stamp_value;
    logic [31:0] sequence_value;
    logic [CHANNEL_BITS-1:0] channel_value;

    clock_gate u_gate (
      .clock(clock),
      .enable(write_start[b] | write_continue[b]),
      .test_enable(scan_en),
      .gated_clock(buffer_clock)
    );

    // Packet fields are stable over a message's continuation beats, so every
    // write copies them and the last one leaves the right values.
    always_ff @(posedge buffer_clock) begin
      message_bytes <= message_next[b];
      stamp_value <= packet_stamp;
      sequence_value <= packet_sequence;
      channel_value <= packet_channel;
    end

    assign message[b] = message_bytes;
    assign stamp[b] = stamp_value;
    assign sequence_number[b] = sequence_value;
    assign channel[b] = channel_value;
  end

  // Offer only a message sure to complete, so that no overflow wastes a
  // filter slot: its last beat is in, or its ID came after the FIFO ran empty.
  logic [1:0] tag_blocked;
  logic [1:0] last_in;
  logic [1:0] eligible;
  logic candidate_found;
  logic candidate_tag;
  logic lookup_load;
  logic issue;

  for (genvar b = 0; b < 2; b++) begin : g_eligible
    assign tag_blocked[b] = out_waiting & (out_tag == 1'(b));
    // a beat held back by the next message's start ends this one
    assign last_in[b] = (continue_end | held_back) & (filling == 1'(b));
    assign eligible[b] = busy[b] & verified[b] & ~abandoned[b] & ~sent[b] & ~tag_blocked[b] & (complete[b] | last_in[b] | (id_in[b] & id_fresh[b]));
  end

  // issue in message order
  assign candidate_tag = sent[head] ? ~head : head;
  assign candidate_found = eligible[candidate_tag];

  // hold the lookup in registers until the filter takes it
  assign lookup_load = ~lookup_valid | lookup_ready;
  assign issue = lookup_load & candidate_found;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      lookup_tag <= 1'b0;
    end else if (lookup_load) begin
      lookup_valid <= candidate_found;
      lookup_tag <= candidate_tag;
    end
  end

  logic lookup_clock;

  clock_gate u_lookup_gate (
    .clock(clock),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clock(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_id <= live_id[candidate_tag];
  end

  // filter results, by tag
  logic result_to_out;
  logic [1:0] result_to_buffer;

  assign result_to_out = result_valid & out_waiting & (result_tag == out_tag);

  for (genvar b = 0; b < 2; b++) begin : g_result
    assign result_to_buffer[b] = result_valid & ~result_to_out & (result_tag == 1'(b));
  end

  // retire the oldest message
  logic known;
  logic known_hit;
  logic [QUEUE_BITS-1:0] known_queue;
  logic drop;
  logic transfer;
  logic retire;

  assign known = result_in[head] | result_to_buffer[head];
  assign known_hit = result_in[head] ? hit[head] : result_hit;
  assign known_queue = result_in[head] ? queue[head] : result_queue;
  assign drop = busy[head] & (abandoned[head] ? (~sent[head] | known) : (complete[head] & verified[head] & known & ~known_hit));
  assign transfer = busy[head] & ~abandoned[head] & complete[head] & verified[head] & (sent[head] | known) & ~(known & ~known_hit) & (~out_full | (line_valid & line_ready)) & ~notice_owed;
  assign retire = drop | transfer;

  // buffer control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= '0;
      complete <= '0;
      abandoned <= '0;
      verified <= '0;
      id_in <= '0;
      id_fresh <= '0;
      sent <= '0;
      result_in <= '0;
      hit <= '0;
      open <= '0;
      current <= '0;
      error <= '0;
      gap <= '0;
      first <= '0;
      queue <= '0;
      index <= '0;
      position <= '0;
      length <= '0;
      rotation <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      filling_valid <= 1'b0;
      starved <= 1'b0;
      held_back <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_start[b]) begin
          busy[b] <= 1'b1;
          complete[b] <= 1'b0;
          abandoned[b] <= abandon;
          verified[b] <= start_verified;
          id_in[b] <= position_next[b] >= 6'(ID_END);
          id_fresh[b] <= starved & (position_next[b] >= 6'(ID_END));
          sent[b] <= 1'b0;
          result_in[b] <= 1'b0;
          open[b] <= 1'b1;
          current[b] <= start_verified;
          error[b] <= start_error;
          gap[b] <= start_gap;
          first[b] <= start_first;
          index[b] <= start_index;
          position[b] <= position_next[b];
          length[b] <= (start_offset != 3'd7) ? message_length : 6'(MESSAGE_MAX_BYTES);
          rotation[b] <= start_offset;
        end else begin
          if (write_continue[b]) begin
            position[b] <= position_next[b];
            if (split_resolved) begin
              length[b] <= message_length;
            end
            id_in[b] <= 1'b1;
            if (~id_in[b]) begin
              id_fresh[b] <= starved;
            end
            complete[b] <= continue_end;
          end
          if (abandon_event & ~start_valid & filling_valid & (filling == 1'(b))) begin
            abandoned[b] <= 1'b1;
          end
          if (fail_event & busy[b] & ~verified[b]) begin
            abandoned[b] <= 1'b1;
          end
          if (verdict_pass & busy[b] & ~verified[b] & ~abandoned[b]) begin
            verified[b] <= 1'b1;
            current[b] <= 1'b1;
            gap[b] <= verdict_gap;
          end else if (~packet_open) begin
            current[b] <= 1'b0;
          end
          if (error_mark[b]) begin
            error[b] <= 1'b1;
          end
          if (end_event) begin
            open[b] <= 1'b0;
          end
          if (issue & (candidate_tag == 1'(b))) begin
            sent[b] <= 1'b1;
          end
          if (result_to_buffer[b]) begin
            result_in[b] <= 1'b1;
            hit[b] <= result_hit;
            queue[b] <= result_queue;
          end
          if (retire & (head == 1'(b))) begin
            busy[b] <= 1'b0;
          end
        end
      end

      // note the FIFO running empty or a beat held back inside a message
      starved <= filling_valid & ~continue_offered;
      held_back <= filling_valid & continue_offered & ~continue_valid;

      // ring pointers
      if (start_valid) begin
        tail <= ~tail;
        filling_valid <= ~abandon;
      end else if (continue_end | abandon_event | fail_event) begin
        filling_valid <= 1'b0;
      end
      if (retire) begin
        head <= ~head;
      end
    end
  end

  // assemble a line from its fields
  function automatic logic [LINE_BITS-1:0] assemble(
    input logic [MESSAGE_BITS-1:0] message_bytes,
    input logic [63:0] stamp_value,
    input logic [31:0] sequence_value,
    input logic [CHANNEL_BITS-1:0] channel_value,
    input logic [5:0] length_value,
    input logic gap_value,
    input logic error_value,
    input logic first_value,
    input logic [QUEUE_BITS-1:0] queue_value,
    input logic [7:0] index_value
  );
    logic [LINE_BITS-1:0] line;
    line = '0;
    line[MESSAGE_BITS-1:0] = message_bytes;
    line[DESC_STAMP_LSB +: 64] = stamp_value;
    line[DESC_SEQUENCE_LSB +: 32] = sequence_value;
    line[DESC_CHANNEL_LSB +: CHANNEL_BITS] = channel_value;
    line[DESC_LENGTH_LSB +: 6] = length_value;
    line[DESC_LANE_LSB +: 2] = 2'(LANE);
    line[DESC_GAP_BIT] = gap_value;
    line[DESC_ERROR_BIT] = error_value;
    line[DESC_FIRST_BIT] = first_value;
    line[DESC_QUEUE_LSB +: QUEUE_BITS] = queue_value;
    line[DESC_INDEX_LSB +: 8] = index_value;
    return line;
  endfunction

  // parity of the line leaving the head buffer
  logic [LINE_BITS-1:0] head_line;
  logic [LINE_PARITY_BITS-1:0] head_parity;
  logic mark_on_transfer;

  assign head_line = assemble(message[head], stamp[head], sequence_number[head], channel[head], length[head], gap[head], error[head], first[head], known ? known_queue : '0, index[head]);
  assign mark_on_transfer = error_mark[head] & ~error[head];

  always_comb begin
    for (int w = 0; w < LINE_BITS / 64; w++) begin
      head_parity[2 * w +: 2] = parity64(head_line[64 * w +: 64]);
    end
    if (mark_on_transfer) begin
      head_parity[2 * DESCRIPTOR_WORD +: 2] = head_parity[2 * DESCRIPTOR_WORD +: 2] ^ ERROR_PARITY;
    end
  end

  // note the queues that took a line of the open packet without the error bit
  logic line_leaves;
  logic clean_leaves;
  logic [NUM_QUEUES-1:0] leaving_queue;
  logic [NUM_QUEUES-1:0] queues_now;
  logic revoke_seen;
  logic revoke_now;

  assign line_leaves = line_valid & line_ready;
  assign clean_leaves = line_leaves & ~out_error & out_current & packet_open;
  assign revoke_now = revoke_seen | cut_open;

  always_comb begin
    leaving_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      leaving_queue[q] = clean_leaves & (out_queue == QUEUE_BITS'(q));
    end
  end

  assign queues_now = packet_queues | leaving_queue;

  // send the error lines from the line register, lowest queue first
  logic notice_load;
  logic [QUEUE_BITS-1:0] notice_queue;
  logic [NUM_QUEUES-1:0] notice_sent;
  logic [LINE_BITS-1:0] notice_line;
  logic [1:0] notice_parity;

  assign notice_owed = |notice_queues;
  assign notice_load = notice_owed & (~out_full | line_leaves);

  always_comb begin
    notice_queue = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (notice_queues[q]) begin
        notice_queue = QUEUE_BITS'(q);
      end
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      notice_sent[q] = notice_load & (notice_queue == QUEUE_BITS'(q));
    end
  end

  // An error line keeps the message and stamp words of the line before it,
  // whose parity stays in the parity register, so only its last word is new.
  assign notice_line = assemble('0, '0, out_sequence, out_channel, '0, 1'b0, 1'b1, 1'b0, notice_queue, '0);
  assign notice_parity = parity64(notice_line[64 * DESCRIPTOR_WORD +: 64]);

  // Act on a revoke one cycle after the parser sends it, which keeps the
  // header checks off this path. The packet is still open then, because
  // the arbiter takes the revoke one cycle after it is sent at the earliest.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      revoke_seen <= 1'b0;
      packet_queues <= '0;
      notice_queues <= '0;
    end else begin
      revoke_seen <= packet_revoke;
      if (revoke_now | ~packet_open) begin
        packet_queues <= '0;
      end else begin
        packet_queues <= queues_now;
      end
      notice_queues <= (notice_queues & ~notice_sent) | (revoke_now ? queues_now : '0);
    end
  end

  // line register fields
  logic out_clock;
  logic descriptor_clock;

  clock_gate u_out_gate (
    .clock(clock),
    .enable(transfer),
    .test_enable(scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_message <= message[head];
    out_stamp <= stamp[head];
    out_sequence <= sequence_number[head];
    out_channel <= channel[head];
  end

  clock_gate u_descriptor_gate (
    .clock(clock),
    .enable(transfer | notice_load),
    .test_enable(scan_en),
    .gated_clock(descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (notice_load) begin
      out_length <= '0;
      out_gap <= 1'b0;
      out_first <= 1'b0;
      out_index <= '0;
    end else begin
      out_length <= length[head];
      out_gap <= gap[head];
      out_first <= first[head];
      out_index <= index[head];
    end
  end

  // line register control
  logic mark_out;

  assign mark_out = out_full & ~out_error & ((error_found & out_open) | (cut_open & out_current));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_full <= 1'b0;
      out_waiting <= 1'b0;
      out_tag <= 1'b0;
      out_open <= 1'b0;
      out_current <= 1'b0;
      out_error <= 1'b0;
      out_queue <= '0;
      line_valid <= 1'b0;
      line_parity <= '0;
    end else if (transfer) begin
      out_full <= 1'b1;
      out_waiting <= ~known;
      out_tag <= head;
      out_open <= open[head] & ~end_event;
      out_current <= current[head];
      out_error <= error[head] | error_mark[head];
      out_queue <= known ? known_queue : '0;
      line_valid <= known;
      line_parity <= head_parity;
    end else if (notice_load) begin
      out_full <= 1'b1;
      out_waiting <= 1'b0;
      out_open <= 1'b0;
      out_current <= 1'b0;
      out_error <= 1'b1;
      out_queue <= notice_queue;
      line_valid <= 1'b1;
      line_parity[2 * DESCRIPTOR_WORD +: 2] <= notice_parity;
    end else begin
      if (~packet_open) begin
        out_current <= 1'b0;
      end
      if (line_valid & line_ready) begin
        out_full <= 1'b0;
        line_valid <= 1'b0;
      end
      if (result_to_out) begin
        out_waiting <= 1'b0;
        if (result_hit) begin
          line_valid <= 1'b1;
          out_queue <= result_queue;
        end else begin
          out_full <= 1'b0;
        end
      end
      if (end_event) begin
        out_open <= 1'b0;
      end
      if (mark_out) begin
        out_error <= 1'b1;
      end
      line_parity[2 * DESCRIPTOR_WORD +: 2] <= line_parity[2 * DESCRIPTOR_WORD +: 2] ^ (mark_out ? ERROR_PARITY : 2'b00) ^ ((result_to_out & result_hit) ? queue_parity(result_queue) : 2'b00);
    end
  end

  assign buffers_busy = busy;

  assign line_data = assemble(out_message, out_stamp, out_sequence, out_channel, out_length, out_gap, out_error, out_first, out_queue, out_index);
  assign line_queue = out_queue;

  // invariants
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (~(held_back & continue_valid) | continue_end | abandon);
      assert (~start_valid | ~busy[tail]);
      assert (~continue_valid | filling_valid);
      for (int b = 0; b < 2; b++) begin
        assert (~result_to_buffer[b] | (busy[b] & sent[b] & ~result_in[b]));
      end
      assert (~result_to_out | out_full);
    end
  end

endmodule
