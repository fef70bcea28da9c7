// Loggia-MDI reference model

package mdi_model;

  import mdi_pkg::*;

  // frame kinds seen by a lane
  typedef enum int {
    FRAME_PACKET,
    FRAME_IGNORED,
    FRAME_FOREIGN,
    FRAME_MALFORMED_HEADER,
    FRAME_BROKEN_HEADER
  } frame_kind_e;

  // one MAC beat as the bench drives it
  typedef struct {
    logic valid;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic user;
    logic [1:0] parity;
    logic [63:0] stamp;
    logic [1:0] stamp_parity;
    int tag;
  } beat_t;

  // channel table entry
  typedef struct packed {
    logic [31:0] expected;
    logic [23:0] window;
    logic feed;
    logic gap;
    logic valid;
    logic parity_bad;
  } channel_state_t;

  // counter positions, lanes
  localparam int LANE_FRAMES = 0;
  localparam int LANE_PASSED = 1;
  localparam int LANE_DROPPED = 2;
  localparam int LANE_IGNORED = 3;
  localparam int LANE_FOREIGN = 4;
  localparam int LANE_MALFORMED = 5;
  localparam int LANE_FRAME_ERRORS = 6;
  localparam int LANE_ABORTED = 7;
  localparam int LANE_DISCARDED = 8;
  localparam int LANE_COUNTERS = 9;

  // counter positions, arbiter
  localparam int ARBITER_PASSED = 0;
  localparam int ARBITER_DUPLICATES = 1;
  localparam int ARBITER_LATE = 2;
  localparam int ARBITER_GAPS = 3;
  localparam int ARBITER_FILLS = 4;
  localparam int ARBITER_REVOKES = 5;
  localparam int ARBITER_FAR_COMMITS = 6;
  localparam int ARBITER_SHADOWED = 7;
  localparam int ARBITER_PARITY = 8;
  localparam int ARBITER_COUNTERS = 9;

  // counter positions, filter, stage and injector
  localparam int FILTER_LOOKUPS = 0;
  localparam int FILTER_HITS = 1;
  localparam int FILTER_MISSES = 2;
  localparam int FILTER_PARITY = 3;
  localparam int FILTER_COUNTERS = 4;
  localparam int STAGE_STAGED = 0;
  localparam int STAGE_DROPPED = 1;
  localparam int STAGE_COUNTERS = 2;
  localparam int INJECTOR_STASHED = 0;
  localparam int INJECTOR_INVALID = 1;
  localparam int INJECTOR_COUNTERS = 2;

  // error flag bits
  localparam int LANE_FLAG_PARITY = 0;
  localparam int LANE_FLAG_STAMP = 1;
  localparam int LANE_FLAG_ABORT = 2;

  // byte offsets of a frame without VLAN tag
  localparam int ETHERNET_BYTES = 14;
  localparam int VLAN_BYTES = 4;
  localparam int IP_BYTES = 20;
  localparam int UDP_BYTES = 8;
  localparam int SESSION_BYTES = 8;

  // jump window: the skipped sequences are marked, the passing one is not
  localparam logic [23:0] FAR_JUMP_WINDOW = 24'hFFFFFE;

  // hash of an instrument ID into a filter set
  function automatic logic [8:0] filter_hash(input logic [31:0] id);
    return id[8:0] ^ id[17:9] ^ id[26:18] ^ {4'b0, id[31:27]};
  endfunction

  // parity of all 64-bit words of a line
  function automatic logic [15:0] line_parity(input logic [511:0] line);
    logic [15:0] result;
    for (int w = 0; w < 8; w++) begin
      result[2 * w +: 2] = parity64(line[64 * w +: 64]);
    end
    return result;
  endfunction

  // channel entry as stored in the table
  function automatic logic [63:0] entry_word(input channel_state_t state);
    logic [63:0] word;
    word = '0;
    word[ENTRY_EXPECTED_LSB +: 32] = state.expected;
    word[ENTRY_WINDOW_LSB +: 24] = state.window;
    word[ENTRY_FEED_BIT] = state.feed;
    word[ENTRY_GAP_BIT] = state.gap;
    word[ENTRY_VALID_BIT] = state.valid;
    word[ENTRY_PARITY_LSB +: 2] = parity64({5'b0, word[58:0]}) ^ {1'b0, state.parity_bad};
    return word;
  endfunction

  // filter entry as stored in the table
  function automatic logic [63:0] filter_word(input logic [31:0] id, input logic valid, input logic [4:0] queue,
                                              input logic parity_bad);
    logic [63:0] word;
    word = '0;
    word[FILTER_ID_LSB +: 32] = id;
    word[FILTER_VALID_BIT] = valid;
    word[FILTER_QUEUE_LSB +: 5] = queue;
    word[FILTER_PARITY_LSB +: 2] = parity64({26'b0, word[37:0]}) ^ {1'b0, parity_bad};
    return word;
  endfunction

  // pseudo-random source, the same on every simulator and start state
  class random_source;
    logic [63:0] state;

    function new(input logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function logic [63:0] next64();
      logic [63:0] value;
      value[63:32] = next32();
      value[31:0] = next32();
      return value;
    endfunction

    function int range(input int low, input int high);
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next32() % 100) < percent;
    endfunction
  endclass

  // one length-prefixed message
  class mdi_message;
    byte unsigned bytes[$];
    logic [31:0] id;
    int length;

    // build a valid message of the given length
    function new(input logic [31:0] instrument, input int message_length, random_source source);
      id = instrument;
      length = message_length;
      bytes.delete();
      bytes.push_back(8'(message_length >> 8));
      bytes.push_back(8'(message_length));
      for (int i = 3; i >= 0; i--) begin
        bytes.push_back(instrument[8 * i +: 8]);
      end
      while (bytes.size() < message_length) begin
        bytes.push_back(8'(source.next32()));
      end
    endfunction

    // set a prefix that differs from the bytes that follow
    function void set_prefix(input int prefix);
      bytes[0] = 8'(prefix >> 8);
      bytes[1] = 8'(prefix);
    endfunction
  endclass

  // one Ethernet frame carrying market data
  class mdi_frame;
    int lane;
    int frame_id;
    logic [47:0] destination;
    logic [47:0] source_address;
    bit vlan;
    logic [15:0] vlan_tag;
    logic [15:0] ethertype;
    logic [15:0] inner_ethertype;
    logic [7:0] version_ihl;
    logic [15:0] flags_fragment;
    logic [7:0] protocol;
    logic [31:0] destination_ip;
    int total_length_override;
    int udp_length_override;
    logic [15:0] session;
    logic [31:0] sequence_number;
    mdi_message messages[$];
    byte unsigned extra_payload[$];
    int padding;
    int truncate_at;
    bit user_error;
    int parity_error_beat;
    bit stamp_parity_error;
    logic [7:0] middle_keep;
    logic [63:0] stamp;
    byte unsigned bytes[$];
    int check_byte;
    int payload_end;
    int message_start;

    function new(input int frame_lane, input logic [15:0] frame_session, input logic [31:0] frame_sequence_number,
                 input logic [63:0] frame_stamp);
      lane = frame_lane;
      frame_id = 0;
      destination = 48'h0100_5E01_0203;
      source_address = 48'h0200_0000_0000 | 48'(frame_lane);
      vlan = 1'b0;
      vlan_tag = 16'h0064;
      ethertype = 16'h0800;
      inner_ethertype = 16'h0800;
      version_ihl = 8'h45;
      flags_fragment = 16'h4000;
      protocol = 8'd17;
      destination_ip = 32'hE000_0101;
      total_length_override = -1;
      udp_length_override = -1;
      session = frame_session;
      sequence_number = frame_sequence_number;
      extra_payload.delete();
      padding = 0;
      truncate_at = -1;
      user_error = 1'b0;
      parity_error_beat = -1;
      stamp_parity_error = 1'b0;
      middle_keep = 8'hFF;
      stamp = frame_stamp;
    endfunction

    // make a lossless copy for another lane
    function mdi_frame copy_to(input int other_lane, input logic [63:0] other_stamp);
      mdi_frame other;
      other = new(other_lane, session, sequence_number, other_stamp);
      other.destination = destination;
      other.vlan = vlan;
      other.vlan_tag = vlan_tag;
      other.ethertype = ethertype;
      other.inner_ethertype = inner_ethertype;
      other.version_ihl = version_ihl;
      other.flags_fragment = flags_fragment;
      other.protocol = protocol;
      other.destination_ip = destination_ip;
      other.total_length_override = total_length_override;
      other.udp_length_override = udp_length_override;
      other.messages = messages;
      other.extra_payload = extra_payload;
      other.padding = padding;
      return other;
    endfunction

    function void push16(input logic [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void push32(input logic [31:0] value);
      push16(value[31:16]);
      push16(value[15:0]);
    endfunction

    function void push48(input logic [47:0] value);
      push16(value[47:32]);
      push32(value[31:0]);
    endfunction

    // lay out the frame bytes
    function void build();
      int payload_bytes;
      int udp_length;
      int total_length;
      int ip_start;
      bytes.delete();
      push48(destination);
      push48(source_address);
      if (vlan) begin
        push16(16'h8100);
        push16(vlan_tag);
        push16(inner_ethertype);
      end else begin
        push16(ethertype);
      end
      ip_start = bytes.size();

      // sizes
      payload_bytes = SESSION_BYTES + extra_payload.size();
      foreach (messages[i]) begin
        payload_bytes += messages[i].bytes.size();
      end
      udp_length = UDP_BYTES + payload_bytes;
      total_length = IP_BYTES + udp_length;
      if (total_length_override >= 0) begin
        total_length = total_length_override;
      end

      // IPv4 header, checksum left zero
      bytes.push_back(version_ihl);
      bytes.push_back(8'h00);
      push16(16'(total_length));
      push16(16'h1234);
      push16(flags_fragment);
      bytes.push_back(8'd64);
      bytes.push_back(protocol);
      push16(16'h0000);
      push32(32'h0A00_0001);
      push32(destination_ip);

      // UDP header
      push16(16'd30001);
      push16(16'd30002);
      if (udp_length_override >= 0) begin
        push16(16'(udp_length_override));
      end else begin
        push16(16'(udp_length));
      end
      push16(16'h0000);

      // session header
      push16(session);
      push32(sequence_number);
      push16(16'(messages.size()));
      check_byte = bytes.size() - 1;
      message_start = bytes.size();
      foreach (messages[i]) begin
        foreach (messages[i].bytes[k]) begin
          bytes.push_back(messages[i].bytes[k]);
        end
      end
      foreach (extra_payload[k]) begin
        bytes.push_back(extra_payload[k]);
      end
      payload_end = ip_start + IP_BYTES + ((udp_length_override >= 0) ? udp_length_override : udp_length);
      for (int k = 0; k < padding; k++) begin
        bytes.push_back(8'hA5 ^ 8'(k));
      end
      if (truncate_at >= 0 && truncate_at < bytes.size()) begin
        bytes = bytes[0:truncate_at - 1];
      end
    endfunction

    function int beat_count();
      return (bytes.size() + 7) / 8;
    endfunction

    // split into beats, with the injected errors
    function void make_beats(ref beat_t beats[$], input int tag_base);
      int count;
      count = beat_count();
      beats.delete();
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        int remaining;
        beat.valid = 1'b1;
        beat.data = '0;
        beat.keep = '0;
        remaining = bytes.size() - 8 * b;
        for (int k = 0; k < 8; k++) begin
          if (k < remaining) begin
            beat.data[8 * k +: 8] = bytes[8 * b + k];
            beat.keep[k] = 1'b1;
          end else begin
            beat.data[8 * k +: 8] = 8'h5A ^ 8'(k * 29);
          end
        end
        beat.last = (b == count - 1);

        // tkeep marks the valid bytes of the last beat only
        if (!beat.last) begin
          beat.keep = middle_keep;
        end
        beat.user = beat.last && user_error;
        beat.parity = parity64(beat.data) ^ ((b == parity_error_beat) ? 2'b01 : 2'b00);
        if (b == 0) begin
          beat.stamp = stamp;
          beat.stamp_parity = parity64(stamp) ^ (stamp_parity_error ? 2'b10 : 2'b00);
        end else begin
          beat.stamp = ~stamp ^ 64'(b);
          beat.stamp_parity = ~parity64(beat.stamp);
        end
        beat.tag = tag_base + b;
        beats.push_back(beat);
      end
    endfunction
  endclass

  // what a lane makes of a frame, precedes the arbiter's verdict
  class frame_parse;
    frame_kind_e kind;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    int lane;
    bit frame_error;
    int error_byte;
    bit parity_error;
    bit stamp_error;
    bit malformed;
    int complete_start[$];
    int complete_end[$];
    int lookup_messages;
    int beats;

    function new(mdi_frame frame, input logic [8:0] session_base);
      int frame_length;
      int udp_start;
      int ip_start;
      int p;
      logic [15:0] udp_length;
      logic [15:0] total_length;
      bit truncated;
      lane = frame.lane;
      frame_length = frame.bytes.size();
      beats = frame.beat_count();
      sequence_number = frame.sequence_number;
      channel = {1'(lane >> 1), frame.session[6:0]};
      frame_error = 1'b0;
      error_byte = frame_length;
      parity_error = 1'b0;
      stamp_error = 1'b0;
      malformed = 1'b0;
      lookup_messages = 0;
      truncated = 1'b0;

      // frame errors and where they are found
      if (frame.stamp_parity_error) begin
        frame_error = 1'b1;
        stamp_error = 1'b1;
        error_byte = 0;
      end
      if (frame.parity_error_beat >= 0 && frame.parity_error_beat < beats) begin
        frame_error = 1'b1;
        parity_error = 1'b1;
        if (8 * frame.parity_error_beat < error_byte) begin
          error_byte = 8 * frame.parity_error_beat;
        end
      end
      if (frame.user_error) begin
        frame_error = 1'b1;
        if (frame_length - 1 < error_byte) begin
          error_byte = frame_length - 1;
        end
      end

      // a frame that ends before its UDP header is ignored
      kind = FRAME_IGNORED;
      if (frame_length < ETHERNET_BYTES + IP_BYTES + 1) begin
        return;
      end
      ip_start = 14;
      if ({frame.bytes[12], frame.bytes[13]} == 16'h8100) begin
        ip_start = 18;
        if (frame_length < ip_start + IP_BYTES + 1) begin
          return;
        end
      end

      // Ethernet, VLAN and IPv4 checks
      if (!frame.bytes[0][0]) begin
        return;
      end
      if (ip_start == 18) begin
        if ({frame.bytes[16], frame.bytes[17]} != 16'h0800) begin
          return;
        end
      end else if ({frame.bytes[12], frame.bytes[13]} != 16'h0800) begin
        return;
      end
      total_length = {frame.bytes[ip_start + 2], frame.bytes[ip_start + 3]};
      if (frame.bytes[ip_start] != 8'h45) begin
        return;
      end
      if (frame.bytes[ip_start + 9] != 8'd17) begin
        return;
      end
      if (frame.bytes[ip_start + 6][5] || frame.bytes[ip_start + 6][4:0] != 0 || frame.bytes[ip_start + 7] != 0) begin
        return;
      end
      if (frame.bytes[ip_start + 16] < 224 || frame.bytes[ip_start + 16] > 239) begin
        return;
      end
      if (total_length < IP_BYTES + UDP_BYTES + SESSION_BYTES) begin
        return;
      end

      // UDP length and session, each judged only when its bytes have arrived
      udp_start = ip_start + IP_BYTES;
      if (frame_length < udp_start + 6) begin
        broken_header(frame_length);
        return;
      end
      udp_length = {frame.bytes[udp_start + 4], frame.bytes[udp_start + 5]};
      if (udp_length != total_length - IP_BYTES) begin
        kind = FRAME_MALFORMED_HEADER;
        return;
      end
      if (frame_length < udp_start + UDP_BYTES + 2) begin
        broken_header(frame_length);
        return;
      end
      if (frame.session[15:7] != session_base) begin
        kind = FRAME_FOREIGN;
        return;
      end
      if (frame_length <= frame.check_byte) begin
        broken_header(frame_length);
        return;
      end
      kind = FRAME_PACKET;

      // messages
      p = udp_start + UDP_BYTES + SESSION_BYTES;
      while (p < udp_start + udp_length) begin
        int length;
        if (p + 2 > udp_start + udp_length) begin
          malformed = 1'b1;
          break;
        end
        if (p + 2 > frame_length) begin
          truncated = 1'b1;
          break;
        end
        length = {frame.bytes[p], frame.bytes[p + 1]};
        if (length < MESSAGE_MIN_BYTES || length > MESSAGE_MAX_BYTES || p + length > udp_start + udp_length) begin
          malformed = 1'b1;
          break;
        end
        if (p + 6 <= frame_length) begin
          lookup_messages++;
        end
        if (p + length > frame_length) begin
          truncated = 1'b1;
          break;
        end
        complete_start.push_back(p);
        complete_end.push_back(p + length - 1);
        p += length;
      end
      if (udp_start + udp_length > frame_length) begin
        truncated = 1'b1;
      end
      if (truncated) begin
        frame_error = 1'b1;
        if (frame_length - 1 < error_byte) begin
          error_byte = frame_length - 1;
        end
      end
    endfunction

    // truncated before the session header is complete, so the arbiter is never asked
    function void broken_header(input int frame_length);
      kind = FRAME_BROKEN_HEADER;
      frame_error = 1'b1;
      if (frame_length - 1 < error_byte) begin
        error_byte = frame_length - 1;
      end
    endfunction
  endclass

  // channel table, open packets and verdicts
  class arbiter_model;
    channel_state_t entries[TABLE_ENTRIES];
    bit open_valid[NUM_LANES];
    logic [7:0] open_channel[NUM_LANES];
    logic [31:0] open_sequence[NUM_LANES];
    bit open_provisional[NUM_LANES];
    int counters[ARBITER_COUNTERS];
    int counter_slack[ARBITER_COUNTERS];
    bit parity_flag;

    function new();
      sweep();
      foreach (counters[i]) begin
        counters[i] = 0;
        counter_slack[i] = 0;
      end
      parity_flag = 1'b0;
    endfunction

    function arbiter_model clone();
      arbiter_model other;
      other = new();
      other.entries = entries;
      other.open_valid = open_valid;
      other.open_channel = open_channel;
      other.open_sequence = open_sequence;
      other.open_provisional = open_provisional;
      other.counters = counters;
      other.counter_slack = counter_slack;
      other.parity_flag = parity_flag;
      return other;
    endfunction

    // counters of another state with the same entries, as a range
    function void merge_counters(arbiter_model other);
      foreach (counters[c]) begin
        int low;
        int high;
        low = (counters[c] < other.counters[c]) ? counters[c] : other.counters[c];
        high = counters[c] + counter_slack[c];
        if (other.counters[c] + other.counter_slack[c] > high) begin
          high = other.counters[c] + other.counter_slack[c];
        end
        counters[c] = low;
        counter_slack[c] = high - low;
      end
    endfunction

    // state without the counters, as text
    function string state_signature();
      string text;
      text = "";
      foreach (entries[i]) begin
        if (entries[i] != '0) begin
          text = {text, $sformatf("%0d:%h ", i, entries[i])};
        end
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        text = {text, $sformatf("%0d/%h/%h/%0d ", open_valid[l], open_channel[l], open_sequence[l],
                                open_provisional[l])};
      end
      return {text, $sformatf("%0d", parity_flag)};
    endfunction

    // whole state as text
    function string signature();
      string text;
      text = "";
      foreach (entries[i]) begin
        if (entries[i] != '0) begin
          text = {text, $sformatf("%0d:%h ", i, entries[i])};
        end
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        text = {text, $sformatf("%0d/%h/%h/%0d ", open_valid[l], open_channel[l], open_sequence[l],
                                open_provisional[l])};
      end
      foreach (counters[c]) begin
        text = {text, $sformatf("%0d ", counters[c])};
      end
      return {text, $sformatf("%0d", parity_flag)};
    endfunction

    // clear sweep after a core reset
    function void sweep();
      foreach (entries[i]) begin
        entries[i] = '0;
      end
      forget_all();
    endfunction

    function void forget_all();
      for (int l = 0; l < NUM_LANES; l++) begin
        open_valid[l] = 1'b0;
        open_provisional[l] = 1'b0;
        open_channel[l] = '0;
        open_sequence[l] = '0;
      end
    endfunction

    // verdict for a session header
    function int check(input int lane, input logic [7:0] channel, input logic [31:0] sequence_number, output bit gap);
      channel_state_t entry;
      logic signed [31:0] difference;
      gap = 1'b0;
      entry = entries[channel];

      // shadowed by another lane's open packet
      for (int l = 0; l < NUM_LANES; l++) begin
        if (l != lane && open_valid[l] && open_channel[l] == channel && open_sequence[l] == sequence_number) begin
          counters[ARBITER_SHADOWED]++;
          return int'(VERDICT_DUPLICATE);
        end
      end

      // entry parity
      if (entry.parity_bad) begin
        entries[channel] = '0;
        counters[ARBITER_PARITY]++;
        parity_flag = 1'b1;
        return int'(VERDICT_ERROR);
      end

      // first packet of the channel: provisional until its commit
      if (!entry.valid) begin
        open_packet(lane, channel, sequence_number, 1'b1);
        counters[ARBITER_PASSED]++;
        return int'(VERDICT_PASS);
      end

      difference = signed'(sequence_number - entry.expected);
      if (difference == 0) begin
        entries[channel] = advanced(entry, lane, sequence_number, difference);
        open_packet(lane, channel, sequence_number, 1'b0);
        counters[ARBITER_PASSED]++;
        return int'(VERDICT_PASS);
      end
      if (difference > 0 && difference < WINDOW_BITS) begin
        entries[channel] = advanced(entry, lane, sequence_number, difference);
        open_packet(lane, channel, sequence_number, 1'b0);
        gap = 1'b1;
        counters[ARBITER_PASSED]++;
        counters[ARBITER_GAPS]++;
        return int'(VERDICT_PASS);
      end
      if (difference >= WINDOW_BITS) begin
        open_packet(lane, channel, sequence_number, 1'b1);
        gap = 1'b1;
        counters[ARBITER_PASSED]++;
        counters[ARBITER_GAPS]++;
        return int'(VERDICT_PASS);
      end
      if (difference >= -WINDOW_BITS) begin
        int position;
        position = -difference - 1;
        if (entry.window[position]) begin
          entry.window[position] = 1'b0;
          entries[channel] = entry;
          open_packet(lane, channel, sequence_number, 1'b0);
          counters[ARBITER_PASSED]++;
          counters[ARBITER_FILLS]++;
          return int'(VERDICT_PASS);
        end
        counters[ARBITER_DUPLICATES]++;
        return int'(VERDICT_DUPLICATE);
      end
      counters[ARBITER_LATE]++;
      return int'(VERDICT_LATE);
    endfunction

    // entry after sequence_number passed difference 0 .. WINDOW_BITS-1 ahead of expected
    function channel_state_t advanced(input channel_state_t entry, input int lane, input logic [31:0] sequence_number,
                                      input int difference);
      logic [47:0] widened;
      widened = {24'b0, entry.window} << (difference + 1);
      widened = widened | (((48'd1 << difference) - 1) << 1);
      entry.expected = sequence_number + 1;
      entry.window = widened[23:0];
      entry.feed = 1'(lane);
      entry.gap = entry.gap || difference != 0;
      return entry;
    endfunction

    function void open_packet(input int lane, input logic [7:0] channel, input logic [31:0] sequence_number,
                              input bit provisional);
      open_valid[lane] = 1'b1;
      open_channel[lane] = channel;
      open_sequence[lane] = sequence_number;
      open_provisional[lane] = provisional;
    endfunction

    // clean end of a passed packet: a provisional one (first packet or far
    // jump) is applied from the entry as it is now
    function void commit(input int lane);
      if (open_valid[lane] && open_provisional[lane]) begin
        channel_state_t entry;
        logic [31:0] sequence_number;
        logic signed [31:0] difference;
        entry = entries[open_channel[lane]];
        sequence_number = open_sequence[lane];
        difference = signed'(sequence_number - entry.expected);
        if (entry.parity_bad) begin
          entry = '0;
          counters[ARBITER_PARITY]++;
          parity_flag = 1'b1;
        end else if (!entry.valid) begin
          int partner;
          logic [31:0] distance;
          entry = '0;
          entry.expected = sequence_number + 1;
          entry.feed = 1'(lane);
          entry.valid = 1'b1;

          // mark the partner's open provisional pass behind this one and every sequence between
          partner = lane ^ 1;
          distance = sequence_number - open_sequence[partner];
          if (open_valid[partner] && open_provisional[partner] && open_channel[partner] == open_channel[lane]
              && !distance[31] && distance != 0) begin
            if (distance < WINDOW_BITS) begin
              entry.window = ((24'd1 << distance) - 24'd1) << 1;
              entry.gap = distance >= 2;
            end else begin
              entry.window = FAR_JUMP_WINDOW;
              entry.gap = 1'b1;
            end
          end
        end else if (difference >= 0 && difference < WINDOW_BITS) begin
          entry = advanced(entry, lane, sequence_number, difference);
        end else if (difference >= WINDOW_BITS) begin
          entry.expected = sequence_number + 1;
          entry.window = FAR_JUMP_WINDOW;
          entry.gap = 1'b1;
          entry.feed = 1'(lane);
          counters[ARBITER_FAR_COMMITS]++;
        end else if (difference >= -WINDOW_BITS) begin
          entry.window[-difference - 1] = 1'b0;
        end
        entries[open_channel[lane]] = entry;
      end
      open_valid[lane] = 1'b0;
      open_provisional[lane] = 1'b0;
    endfunction

    // frame error on a passed packet: a provisional one changes only a valid entry whose window holds it
    function void revoke(input int lane);
      if (open_valid[lane]) begin
        if (open_provisional[lane]) begin
          channel_state_t entry;
          logic [31:0] behind;
          entry = entries[open_channel[lane]];
          behind = entry.expected - 1 - open_sequence[lane];
          if (!entry.parity_bad && entry.valid && behind < WINDOW_BITS) begin
            entry.window[behind[4:0]] = 1'b1;
            entry.gap = 1'b1;
            entries[open_channel[lane]] = entry;
          end
        end else begin
          channel_state_t entry;
          logic [31:0] behind;
          entry = entries[open_channel[lane]];
          if (entry.parity_bad) begin
            entry = '0;
            counters[ARBITER_PARITY]++;
            parity_flag = 1'b1;
          end else begin
            behind = entry.expected - 1 - open_sequence[lane];
            if (behind < WINDOW_BITS) begin
              entry.window[behind[4:0]] = 1'b1;
            end
            entry.gap = 1'b1;
          end
          entries[open_channel[lane]] = entry;
        end
        counters[ARBITER_REVOKES]++;
      end
      open_valid[lane] = 1'b0;
      open_provisional[lane] = 1'b0;
    endfunction

    // software write of an entry
    function void write_entry(input logic [7:0] channel, input logic [63:0] word, input bit invert);
      channel_state_t entry;
      entry.expected = word[ENTRY_EXPECTED_LSB +: 32];
      entry.window = word[ENTRY_WINDOW_LSB +: 24];
      entry.feed = word[ENTRY_FEED_BIT];
      entry.gap = word[ENTRY_GAP_BIT];
      entry.valid = word[ENTRY_VALID_BIT];
      entry.parity_bad = invert;
      entries[channel] = entry;
    endfunction
  endclass

  // instrument filter table
  class filter_model;
    logic [31:0] ids[FILTER_WAYS][512];
    bit valid[FILTER_WAYS][512];
    logic [4:0] queues[FILTER_WAYS][512];
    bit parity_bad[FILTER_WAYS][512];
    int counters[FILTER_COUNTERS];
    bit parity_flag;

    function new();
      sweep();
      foreach (counters[i]) begin
        counters[i] = 0;
      end
      parity_flag = 1'b0;
    endfunction

    function void sweep();
      for (int w = 0; w < FILTER_WAYS; w++) begin
        for (int s = 0; s < 512; s++) begin
          ids[w][s] = '0;
          valid[w][s] = 1'b0;
          queues[w][s] = '0;
          parity_bad[w][s] = 1'b0;
        end
      end
    endfunction

    function void write_entry(input int way, input logic [31:0] id, input bit entry_valid, input logic [4:0] queue,
                              input bit invert);
      logic [8:0] set;
      set = filter_hash(id);
      ids[way][set] = id;
      valid[way][set] = entry_valid;
      queues[way][set] = queue;
      parity_bad[way][set] = invert;
    endfunction

    // lookup without counting
    function bit peek(input logic [31:0] id, output logic [4:0] queue, output int bad_ways);
      logic [8:0] set;
      bit hit;
      set = filter_hash(id);
      hit = 1'b0;
      queue = '0;
      bad_ways = 0;
      for (int w = 0; w < FILTER_WAYS; w++) begin
        if (parity_bad[w][set]) begin
          bad_ways++;
        end else if (!hit && valid[w][set] && ids[w][set] == id) begin
          hit = 1'b1;
          queue = queues[w][set];
        end
      end
      return hit;
    endfunction

    function bit lookup(input logic [31:0] id, output logic [4:0] queue);
      bit hit;
      int bad_ways;
      hit = peek(id, queue, bad_ways);
      counters[FILTER_LOOKUPS]++;
      if (hit) begin
        counters[FILTER_HITS]++;
      end else begin
        counters[FILTER_MISSES]++;
      end
      if (bad_ways > 0) begin
        counters[FILTER_PARITY] += bad_ways;
        parity_flag = 1'b1;
      end
      return hit;
    endfunction
  endclass

  // receive rings of the pinned core
  class ring_model;
    logic [33:0] base[NUM_QUEUES];
    int size[NUM_QUEUES];
    int head[NUM_QUEUES];
    int tail[NUM_QUEUES];
    bit enable[NUM_QUEUES];
    bit parity_bad[NUM_QUEUES];
    int drops[NUM_QUEUES];
    bit waiting[NUM_QUEUES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < NUM_QUEUES; q++) begin
        base[q] = '0;
        size[q] = 0;
        head[q] = 0;
        tail[q] = 0;
        enable[q] = 1'b0;
        parity_bad[q] = 1'b0;
        drops[q] = 0;
        waiting[q] = 1'b0;
      end
    endfunction

    // whether the next line of a queue is dropped
    function bit dropping(input int queue);
      if (queue >= NUM_QUEUES) begin
        return 1'b1;
      end
      if (!enable[queue] || size[queue] == 0 || parity_bad[queue]) begin
        return 1'b1;
      end
      return waiting[queue] || ((tail[queue] + 1) % size[queue]) == head[queue];
    endfunction

    // a full ring takes one error line in the entry at its tail, and then waits
    function bit full(input int queue);
      if (queue >= NUM_QUEUES || !enable[queue] || size[queue] == 0 || parity_bad[queue]) begin
        return 1'b0;
      end
      return waiting[queue] || ((tail[queue] + 1) % size[queue]) == head[queue];
    endfunction

    // whether the next error line of a queue is dropped
    function bit dropping_error_line(input int queue);
      return dropping(queue) && !full(queue);
    endfunction

    function logic [33:0] next_address(input int queue);
      return base[queue] + 34'(tail[queue]);
    endfunction

    function void advance(input int queue);
      tail[queue] = (tail[queue] + 1) % size[queue];
    endfunction

    // error line written at the tail of a full ring, which keeps its tail
    function void hold_error_line(input int queue);
      waiting[queue] = 1'b1;
    endfunction

    // A head write that moves the head places the waiting error line, so the tail moves on.
    function void write_head(input int queue, input int value);
      if (waiting[queue] && value != head[queue]) begin
        advance(queue);
        waiting[queue] = 1'b0;
      end
      head[queue] = value;
    endfunction

    // a write of the ring's base, size or control ends the wait and leaves the tail
    function void end_wait(input int queue);
      waiting[queue] = 1'b0;
    endfunction

    function int free_lines(input int queue);
      if (size[queue] == 0) begin
        return 0;
      end
      return (head[queue] - tail[queue] - 1 + 2 * size[queue]) % size[queue];
    endfunction
  endclass

  // line as the stash port carries it
  function automatic logic [511:0] make_line(mdi_message message, input logic [63:0] stamp, input logic [31:0] sequence_number,
                                             input logic [7:0] channel, input int lane, input bit gap, input bit error,
                                             input int index, input int queue);
    logic [511:0] line;
    line = '0;
    foreach (message.bytes[k]) begin
      if (k < MESSAGE_MAX_BYTES) begin
        line[8 * k +: 8] = message.bytes[k];
      end
    end
    line[DESC_STAMP_LSB +: 64] = stamp;
    line[DESC_SEQUENCE_LSB +: 32] = sequence_number;
    line[DESC_CHANNEL_LSB +: 8] = channel;
    line[DESC_LENGTH_LSB +: 6] = 6'(message.length);
    line[DESC_LANE_LSB +: 2] = 2'(lane);
    line[DESC_GAP_BIT] = gap;
    line[DESC_ERROR_BIT] = error;
    line[DESC_FIRST_BIT] = (index == 0);
    line[DESC_QUEUE_LSB +: 5] = 5'(queue);
    line[DESC_INDEX_LSB +: 8] = 8'(index);
    return line;
  endfunction

  // error line that follows the early lines of a revoked packet: only the descriptor's last
  // word is defined
  function automatic logic [511:0] make_error_line(input logic [7:0] channel, input logic [31:0] sequence_number,
                                                   input int lane, input int queue);
    logic [511:0] line;
    line = '0;
    line[DESC_SEQUENCE_LSB +: 32] = sequence_number;
    line[DESC_CHANNEL_LSB +: 8] = channel;
    line[DESC_LANE_LSB +: 2] = 2'(lane);
    line[DESC_ERROR_BIT] = 1'b1;
    line[DESC_QUEUE_LSB +: 5] = 5'(queue);
    return line;
  endfunction

  // an error line is the only line of length 0
  function automatic bit is_error_line(input logic [511:0] line);
    return line[DESC_LENGTH_LSB +: 6] == 0;
  endfunction

  // whether a line is the error line for a queue of a packet copy
  function automatic bit error_line_fits(input logic [511:0] line, input logic [7:0] channel,
                                         input logic [31:0] sequence_number, input int lane, input int queue);
    logic [511:0] expected;
    expected = make_error_line(channel, sequence_number, lane, queue);
    return line[511:DESC_SEQUENCE_LSB] == expected[511:DESC_SEQUENCE_LSB];
  endfunction

  // expected line with what may vary
  class expected_line;
    logic [511:0] line;
    int lane;
    logic [7:0] channel;
    logic [31:0] sequence_number;
    int index;
    int queue;
    int error_mode;
    bit optional;
    int first_beat;
    int last_beat;
    int frame_id;
    int tag;
    bit seen;

    function new();
      seen = 1'b0;
      optional = 1'b0;
      error_mode = 0;
    endfunction
  endclass

  localparam int ERROR_CLEAR = 0;
  localparam int ERROR_SET = 1;
  localparam int ERROR_EITHER = 2;

  // key of a line: lane, channel, sequence_number and message index
  function automatic logic [49:0] line_key(input int lane, input logic [7:0] channel, input logic [31:0] sequence_number,
                                           input int index);
    return {2'(lane), channel, sequence_number, 8'(index)};
  endfunction

  function automatic logic [49:0] line_key_of(input logic [511:0] line);
    return {line[DESC_LANE_LSB +: 2], line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32],
            line[DESC_INDEX_LSB +: 8]};
  endfunction


  // lines of a frame for a given verdict and gap
  class line_predictor;
    static function void frame_lines(mdi_frame frame, frame_parse parse, filter_model filter, input bit gap,
                                        input bit count_lookups, ref expected_line lines[$]);
      lines.delete();
      for (int m = 0; m < parse.complete_start.size(); m++) begin
        logic [4:0] queue;
        int bad_ways;
        bit hit;
        if (count_lookups) begin
          hit = filter.lookup(frame.messages[m].id, queue);
        end else begin
          hit = filter.peek(frame.messages[m].id, queue, bad_ways);
        end
        if (hit) begin
          expected_line item;
          item = new();
          item.lane = frame.lane;
          item.channel = parse.channel;
          item.sequence_number = frame.sequence_number;
          item.index = m;
          item.queue = queue;
          item.frame_id = frame.frame_id;
          item.first_beat = parse.complete_start[m] / 8;
          item.last_beat = parse.complete_end[m] / 8;
          item.tag = item.last_beat;
          item.line = make_line(frame.messages[m], frame.stamp, frame.sequence_number, parse.channel, frame.lane, gap, 1'b0, m,
                                queue);
          if (parse.frame_error) begin
            if (parse.complete_end[m] >= parse.error_byte - parse.error_byte % 8) begin
              item.error_mode = ERROR_SET;
              item.optional = 1'b1;
            end else begin
              item.error_mode = ERROR_EITHER;
            end
          end
          lines.push_back(item);
        end
      end
      if (count_lookups) begin
        for (int m = parse.complete_start.size(); m < parse.lookup_messages; m++) begin
          logic [4:0] queue;
          void'(filter.lookup(frame.messages[m].id, queue));
        end
      end
    endfunction
  endclass

  // how a passed packet ends: a clean end (commit) or a revoke
  localparam int END_NONE = 0;
  localparam int END_COMMIT = 1;
  localparam int END_REVOKE = 2;

  // The core side of every lane and the arbiter act on a mac_rst_n at the third core_clk edge
  // after it falls, all at that edge.
  localparam int LANE_RESET_EDGES = 3;

  // A line completes its stash handshake three edges after the edge at which its lane lets it
  // go, while stash_ready is high: the staging buffer and the injector take 5 edges from a
  // line_valid that rises in an odd cycle, whose line is granted at the end of that cycle and
  // let go at the end of the next.
  localparam int LEAVE_TO_STASH_EDGES = 3;

  // frame as the bench schedules it, with what timing leaves open
  class frame_plan;
    mdi_frame frame;
    frame_parse parse;
    longint check_time;
    longint end_time;
    bit check_optional;
    bit unchecked;
    bit may_commit;
    bit may_revoke;
    bit interrupted;
    bit lines_whole;
    // edge at which a lane reset acts on the frame, -1 without one
    longint cut_edge;
    bit discarded;

    function new(mdi_frame planned, frame_parse parsed, input longint start_time);
      frame = planned;
      parse = parsed;
      check_time = start_time + planned.check_byte / 8;
      end_time = start_time + planned.beat_count() - 1;
      check_optional = parsed.frame_error && parsed.error_byte <= planned.check_byte;
      unchecked = 1'b0;
      may_commit = !parsed.frame_error;
      may_revoke = parsed.frame_error;
      interrupted = 1'b0;
      lines_whole = 1'b0;
      cut_edge = -1;
      discarded = 1'b0;
    endfunction

    function bit checks();
      return !discarded && !unchecked && parse.kind == FRAME_PACKET;
    endfunction
  endclass

  // one order of arbiter events and what it gives
  class group_candidate;
    arbiter_model arbiter;
    int verdicts[];
    bit gaps[];
    int endings[];
    string signature;
  endclass

  // every outcome of the frames of one channel that timing allows
  class group_predictor;
    frame_plan plans[$];
    bit precedes[][];
    group_candidate results[$];
    int leaves;
    int margin;
    logic [7:0] channel;

    function new(input logic [7:0] group_channel, input int order_margin);
      channel = group_channel;
      margin = order_margin;
      leaves = 0;
    endfunction

    function longint event_time(input int event_index);
      if (event_index % 2 == 0) begin
        return plans[event_index / 2].check_time;
      end
      return plans[event_index / 2].end_time;
    endfunction

    // order constraints from the schedule
    function void build_order();
      int count;
      count = 2 * plans.size();
      precedes = new[count];
      for (int a = 0; a < count; a++) begin
        precedes[a] = new[count];
        for (int b = 0; b < count; b++) begin
          precedes[a][b] = (event_time(b) - event_time(a)) > margin;
        end
      end
      for (int i = 0; i < plans.size(); i++) begin
        precedes[2 * i][2 * i + 1] = 1'b1;
        for (int j = 0; j < plans.size(); j++) begin
          if (i != j && plans[i].frame.lane == plans[j].frame.lane && plans[i].end_time < plans[j].check_time) begin
            precedes[2 * i + 1][2 * j] = 1'b1;
          end
        end
      end
    endfunction

    function string make_signature(arbiter_model state, int verdicts[], bit gaps[], int endings[]);
      string text;
      text = "";
      foreach (verdicts[i]) begin
        text = {text, $sformatf("%0d/%0d/%0d ", verdicts[i], gaps[i], endings[i])};
      end
      text = {text, $sformatf("%h", entry_word(state.entries[channel]))};
      for (int l = 0; l < NUM_LANES; l++) begin
        text = {text, $sformatf(" %0d", state.open_valid[l])};
      end
      foreach (state.counters[c]) begin
        text = {text, $sformatf(" %0d", state.counters[c])};
      end
      return text;
    endfunction

    function void explore(arbiter_model state, bit done[], int verdicts[], bit gaps[], int endings[]);
      bit finished;
      if (leaves > 20000) begin
        return;
      end
      finished = 1'b1;
      foreach (done[e]) begin
        bit ready;
        if (done[e]) begin
          continue;
        end
        finished = 1'b0;
        ready = 1'b1;
        foreach (done[p]) begin
          if (!done[p] && precedes[p][e]) begin
            ready = 1'b0;
          end
        end
        if (!ready) begin
          continue;
        end
        begin
          int i;
          bit next_done[];
          int next_verdicts[];
          bit next_gaps[];
          i = e / 2;
          next_done = done;
          next_done[e] = 1'b1;
          if (e % 2 == 0) begin
            if (plans[i].checks()) begin
              arbiter_model next_state;
              bit gap;
              next_state = state.clone();
              next_verdicts = verdicts;
              next_gaps = gaps;
              next_verdicts[i] = next_state.check(plans[i].frame.lane, plans[i].parse.channel,
                                                  plans[i].parse.sequence_number, gap);
              next_gaps[i] = gap;
              explore(next_state, next_done, next_verdicts, next_gaps, endings);
            end
            if (!plans[i].checks() || plans[i].check_optional) begin
              next_verdicts = verdicts;
              next_verdicts[i] = -1;
              explore(state, next_done, next_verdicts, gaps, endings);
            end
          end else begin
            if (verdicts[i] == int'(VERDICT_PASS)) begin
              int next_endings[];
              if (plans[i].may_commit) begin
                arbiter_model next_state;
                next_state = state.clone();
                next_state.commit(plans[i].frame.lane);
                next_endings = endings;
                next_endings[i] = END_COMMIT;
                explore(next_state, next_done, verdicts, gaps, next_endings);
              end
              if (plans[i].may_revoke) begin
                arbiter_model next_state;
                next_state = state.clone();
                next_state.revoke(plans[i].frame.lane);
                next_endings = endings;
                next_endings[i] = END_REVOKE;
                explore(next_state, next_done, verdicts, gaps, next_endings);
              end
            end else begin
              explore(state, next_done, verdicts, gaps, endings);
            end
          end
        end
      end
      if (finished) begin
        string text;
        bit known;
        leaves++;
        text = make_signature(state, verdicts, gaps, endings);
        known = 1'b0;
        foreach (results[r]) begin
          if (results[r].signature == text) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          group_candidate result;
          result = new();
          result.arbiter = state;
          result.verdicts = verdicts;
          result.gaps = gaps;
          result.endings = endings;
          result.signature = text;
          results.push_back(result);
        end
      end
    endfunction

    // all outcomes from a start state
    function void predict(arbiter_model start);
      bit done[];
      int verdicts[];
      bit gaps[];
      int endings[];
      build_order();
      done = new[2 * plans.size()];
      verdicts = new[plans.size()];
      gaps = new[plans.size()];
      endings = new[plans.size()];
      foreach (verdicts[i]) begin
        verdicts[i] = -2;
        gaps[i] = 1'b0;
        endings[i] = END_NONE;
      end
      foreach (done[e]) begin
        done[e] = 1'b0;
      end
      explore(start.clone(), done, verdicts, gaps, endings);
    endfunction
  endclass

endpackage
