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

  localparam int LANE_BITS = 2;
  localparam int COUNTERS = 9;
  localparam logic [7:0] UNIT_PAGE = ARBITER_BASE[15:8];
  localparam logic [WINDOW_BITS-1:0] JUMP_WINDOW = 24'hFF_FFFE;

  // counter positions
  localparam int COUNT_PASSED = 0;
  localparam int COUNT_DUPLICATES = 1;
  localparam int COUNT_LATE = 2;
  localparam int COUNT_GAPS = 3;
  localparam int COUNT_FILLS = 4;
  localparam int COUNT_REVOKES = 5;
  localparam int COUNT_JUMPS = 6;
  localparam int COUNT_SHADOWED = 7;
  localparam int COUNT_PARITY = 8;

  // channel entry bits 58:0, in table order
  typedef struct packed {
    logic valid;
    logic gap;
    logic feed;
    logic [WINDOW_BITS-1:0] window;
    logic [31:0] expected;
  } channel_entry_t;

  // decode the register bus
  logic unit_selected;
  logic [7:0] register_offset;
  logic write_table_address;
  logic write_data_low;
  logic write_data_high;
  logic write_command;
  logic write_error;

  assign unit_selected = reg_address[15:8] == UNIT_PAGE;
  assign register_offset = {reg_address[7:2], 2'b00};
  assign write_table_address = reg_write && unit_selected && register_offset == TABLE_ADDRESS;
  assign write_data_low = reg_write && unit_selected && register_offset == TABLE_DATA_LOW;
  assign write_data_high = reg_write && unit_selected && register_offset == TABLE_DATA_HIGH;
  assign write_command = reg_write && unit_selected && register_offset == TABLE_COMMAND;
  assign write_error = reg_write && unit_selected && register_offset == UNIT_ERROR;

  // clear the table after every core reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweep_active;

  // software table command
  logic [CHANNEL_BITS-1:0] table_address;
  logic [63:0] table_data;
  logic command_busy;
  logic command_pending;
  logic command_write;
  logic command_invert;
  logic command_start;
  logic command_done;
  logic table_grant;

  assign command_start = write_command && !command_busy
                         && (reg_write_data[1:0] == COMMAND_READ || reg_write_data[1:0] == COMMAND_WRITE);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_busy <= 1'b0;
      command_pending <= 1'b0;
    end else if (command_start) begin
      command_busy <= 1'b1;
      command_pending <= 1'b1;
    end else begin
      if (table_grant) begin
        command_pending <= 1'b0;
      end
      if (command_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (command_start) begin
      command_write <= reg_write_data[1:0] == COMMAND_WRITE;
      command_invert <= reg_write_data[4];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_address <= '0;
    end else if (write_table_address) begin
      table_address <= reg_write_data[CHANNEL_BITS-1:0];
    end
  end

  // Accept one request every second cycle at most, and never in the cycle
  // that writes an entry back, because the table has a single port.
  logic read_valid;
  logic store_valid;
  logic slot_free;

  assign slot_free = sweep_done && !read_valid && !store_valid;
  assign table_grant = slot_free && command_pending;

  // open packets of the lanes
  logic [NUM_LANES-1:0] open_valid;
  logic [NUM_LANES-1:0] open_provisional;
  logic [NUM_LANES-1:0] open_clear;
  logic [NUM_LANES-1:0] revoke_owed;
  logic owed_any;
  logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] open_channel;
  logic [NUM_LANES-1:0][31:0] open_sequence;

  // A lane reset leaves the revokes of the open packets to the arbiter,
  // which sends them ahead of every lane request.
  logic [NUM_LANES-1:0][1:0] lane_kind;
  logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] lane_channel;
  logic [NUM_LANES-1:0][31:0] lane_sequence;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_kind[lane] = revoke_owed[lane] ? ARB_REVOKE : arb_kind[lane];
      lane_channel[lane] = revoke_owed[lane] ? open_channel[lane] : arb_channel[lane];
      lane_sequence[lane] = revoke_owed[lane] ? open_sequence[lane] : arb_sequence[lane];
    end
  end

  // pick the next lane after the last one served
  logic [NUM_LANES-1:0] lane_request;
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] pick_lane;
  logic pick_found;
  logic lane_grant;

  assign lane_request = revoke_owed | (arb_valid & {NUM_LANES{lane_reset_n && !owed_any}});

  always_comb begin
    pick_found = 1'b0;
    pick_lane = last_lane;
    for (int offset = 1; offset <= NUM_LANES; offset++) begin
      logic [LANE_BITS-1:0] lane;
      lane = last_lane + LANE_BITS'(offset);
      if (!pick_found && lane_request[lane]) begin
        pick_found = 1'b1;
        pick_lane = lane;
      end
    end
  end

  assign lane_grant = slot_free && !command_pending && pick_found;

  always_comb begin
    arb_ready = '0;
    arb_ready[pick_lane] = lane_grant & ~revoke_owed[pick_lane];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_lane <= '0;
    end else if (lane_grant) begin
      last_lane <= pick_lane;
    end
  end

  // decode the accepted request
  logic request_check;
  logic request_commit;
  logic request_revoke;
  logic request_table_read;
  logic request_table_write;
  logic request_provisional;
  logic request_reads;
  logic request_accept;
  logic [CHANNEL_BITS-1:0] request_channel;

  assign request_check = lane_grant && lane_kind[pick_lane] == ARB_CHECK;
  assign request_commit = lane_grant && lane_kind[pick_lane] == ARB_COMMIT;
  assign request_revoke = lane_grant && lane_kind[pick_lane] == ARB_REVOKE;
  assign request_table_read = table_grant && !command_write;
  assign request_table_write = table_grant && command_write;
  assign request_accept = lane_grant || table_grant;
  assign request_channel = table_grant ? table_address : lane_channel[pick_lane];

  // read the entry, except for a commit that leaves it alone
  assign request_provisional = open_provisional[pick_lane];
  assign request_reads = request_check || (request_commit && request_provisional) || request_revoke
                         || request_table_read;

  // table macro, written by the sweep and the write-back, read at acceptance
  logic table_enable;
  logic table_write;
  logic [7:0] table_port_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic [CHANNEL_BITS-1:0] store_channel;
  logic [63:0] store_word;

  assign table_enable = sweep_active || store_valid || request_reads;
  assign table_write = sweep_active || store_valid;
  assign table_port_address = store_valid ? store_channel : (sweep_active ? sweep_address : request_channel);
  assign table_write_data = sweep_active ? '0 : store_word;

  sram_256x64 u_table (
    .clock(clock),
    .enable(table_enable),
    .write(table_write),
    .address(table_port_address),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // read stage: request registers
  logic read_check;
  logic read_commit;
  logic read_revoke;
  logic read_table_read;
  logic read_table_write;
  logic [LANE_BITS-1:0] read_lane;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic [31:0] read_sequence;
  logic read_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_check <= 1'b0;
      read_commit <= 1'b0;
      read_revoke <= 1'b0;
      read_table_read <= 1'b0;
      read_table_write <= 1'b0;
    end else begin
      read_valid <= request_accept;
      read_check <= request_check;
      read_commit <= request_commit;
      read_revoke <= request_revoke;
      read_table_read <= request_table_read;
      read_table_write <= request_table_write;
    end
  end

  clock_gate u_read_gate (
    .clock(clock),
    .enable(request_accept),
    .test_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lane <= pick_lane;
    read_channel <= request_channel;
    read_sequence <= lane_sequence[pick_lane];
  end

  // forward the entry being written back to a request two cycles behind
  logic forward;
  logic [63:0] stored_word;

  assign forward = store_valid && store_channel == read_channel;
  assign stored_word = forward ? store_word : table_read_data;

  // check the parity of the stored entry
  logic stored_parity_bad;

  assign stored_parity_bad = parity64({5'b0, stored_word[ENTRY_PROTECTED_BITS-1:0]})
                             != stored_word[ENTRY_PARITY_LSB +: 2];

  // compare the sequence with the expected one
  logic [31:0] difference;
  logic difference_advance;
  logic difference_gapped;
  logic difference_far;
  logic difference_back;
  logic difference_late;

  assign difference = read_sequence - stored_word[ENTRY_EXPECTED_LSB +: 32];
  assign difference_advance = difference[31:5] == '0 && difference[4:0] <= 5'd23;
  assign difference_gapped = difference_advance && difference[4:0] != '0;
  assign difference_far = !difference[31] && !difference_advance;
  assign difference_back = difference[31:5] == '1 && difference[4:0] >= 5'd8;
  assign difference_late = difference[31] && !difference_back;

  // look for the packet open on the other feed of the pair
  logic [LANE_BITS-1:0] partner_lane;
  logic shadowed;

  assign partner_lane = read_lane ^ 2'b01;
  assign shadowed = open_valid[partner_lane] && open_channel[partner_lane] == read_channel
                    && open_sequence[partner_lane] == read_sequence;

  // measure how far the partner's open provisional pass lies behind, for a commit that makes the entry valid
  logic [31:0] partner_distance;
  logic partner_behind;
  logic partner_near;

  assign partner_distance = read_sequence - open_sequence[partner_lane];
  assign partner_behind = open_valid[partner_lane] && open_provisional[partner_lane]
                          && open_channel[partner_lane] == read_channel
                          && !partner_distance[31] && partner_distance != '0;
  assign partner_near = partner_distance[31:5] == '0 && partner_distance[4:0] <= 5'd23;

  // entry stage: registered entry and comparison
  logic entry_check;
  logic entry_commit;
  logic entry_revoke;
  logic entry_table_read;
  logic entry_table_write;
  logic [LANE_BITS-1:0] entry_lane;
  logic [CHANNEL_BITS-1:0] entry_channel;
  logic [31:0] entry_sequence;
  logic [31:0] entry_next_expected;
  logic [63:0] entry_word;
  logic entry_parity_bad;
  logic entry_shadowed;
  logic entry_provisional;
  logic entry_advance;
  logic entry_gapped;
  logic entry_far;
  logic entry_back;
  logic entry_late;
  logic [4:0] entry_shift;
  logic entry_partner_near;
  logic entry_partner_far;
  logic [4:0] entry_partner_distance;
  logic entry_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_check <= 1'b0;
      entry_commit <= 1'b0;
      entry_revoke <= 1'b0;
      entry_table_read <= 1'b0;
      entry_table_write <= 1'b0;
    end else begin
      entry_check <= read_check;
      entry_commit <= read_commit;
      entry_revoke <= read_revoke;
      entry_table_read <= read_table_read;
      entry_table_write <= read_table_write;
    end
  end

  clock_gate u_entry_gate (
    .clock(clock),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_lane <= read_lane;
    entry_channel <= read_channel;
    entry_sequence <= read_sequence;
    entry_next_expected <= read_sequence + 32'd1;
    entry_word <= stored_word;
    entry_parity_bad <= stored_parity_bad;
    entry_shadowed <= shadowed;
    entry_provisional <= open_provisional[read_lane];
    entry_advance <= difference_advance;
    entry_gapped <= difference_gapped;
    entry_far <= difference_far;
    entry_back <= difference_back;
    entry_late <= difference_late;
    entry_shift <= difference[4:0];
    entry_partner_near <= partner_behind && partner_near;
    entry_partner_far <= partner_behind && !partner_near;
    entry_partner_distance <= partner_distance[4:0];
  end

  // select window bit -d-1, which is ~d for a negative d
  logic [WINDOW_BITS-1:0] entry_select;

  always_comb begin
    entry_select = '0;
    for (int position = 0; position < WINDOW_BITS; position++) begin
      entry_select[position] = entry_back && ~entry_shift == 5'(position);
    end
  end

  // mark the partner's sequence and every one between, as a far jump when it lies 24 or more behind
  logic [WINDOW_BITS-1:0] partner_window;
  logic partner_gap;

  always_comb begin
    partner_window = '0;
    for (int position = 1; position < WINDOW_BITS; position++) begin
      partner_window[position] = entry_partner_far || (entry_partner_near && entry_partner_distance >= 5'(position));
    end
  end

  assign partner_gap = entry_partner_far || (entry_partner_near && entry_partner_distance[4:1] != '0);

  // decide the request
  channel_entry_t entry_fields;
  logic check_shadowed;
  logic check_error;
  logic check_clean;
  logic check_first;
  logic check_advance;
  logic check_jump;
  logic check_window;
  logic check_fill;
  logic check_duplicate;
  logic check_late;
  logic check_pass;
  logic check_gap;
  logic window_missing;
  logic commit_provisional;
  logic commit_error;
  logic commit_clean;
  logic commit_first;
  logic commit_jump;
  logic commit_back;
  logic revoke_error;
  logic revoke_mark;
  logic update_advance;
  logic update_back;
  logic table_error;
  logic store_enable;

  assign entry_fields = entry_word[ENTRY_PROTECTED_BITS-1:0];
  assign check_shadowed = entry_check && entry_shadowed;
  assign check_error = entry_check && !entry_shadowed && entry_parity_bad;
  assign check_clean = entry_check && !entry_shadowed && !entry_parity_bad;
  assign check_first = check_clean && !entry_fields.valid;
  assign check_advance = check_clean && entry_fields.valid && entry_advance;
  assign check_jump = check_clean && entry_fields.valid && entry_far;
  assign check_window = check_clean && entry_fields.valid && entry_back;
  assign check_late = check_clean && entry_fields.valid && entry_late;
  assign window_missing = |(entry_fields.window & entry_select);
  assign check_fill = check_window && window_missing;
  assign check_duplicate = check_window && !window_missing;
  assign check_pass = check_first || check_advance || check_jump || check_fill;
  assign check_gap = (check_advance && entry_gapped) || check_jump;

  // apply a provisional pass at its commit, from the entry as it is now
  assign commit_provisional = entry_commit && entry_provisional;
  assign commit_error = commit_provisional && entry_parity_bad;
  assign commit_clean = commit_provisional && !entry_parity_bad;
  assign commit_first = commit_clean && !entry_fields.valid;
  assign commit_jump = commit_clean && entry_fields.valid && entry_far;
  assign commit_back = commit_clean && entry_fields.valid && entry_back;

  // mark a revoked pass missing, a provisional one only inside the window of a valid entry
  assign revoke_error = entry_revoke && !entry_provisional && entry_parity_bad;
  assign revoke_mark = entry_revoke && !entry_parity_bad
                       && (!entry_provisional || (entry_fields.valid && entry_back));

  // share the advance and the bit clear between lookups and commits
  assign update_advance = (check_clean || commit_clean) && entry_fields.valid && entry_advance;
  assign update_back = (check_clean || commit_clean) && entry_fields.valid && entry_back;
  assign table_error = check_error || commit_error || revoke_error;
  assign store_enable = update_advance || check_fill || commit_back || commit_first || commit_jump || revoke_mark
                        || table_error || entry_table_write;

  // shift the window by d + 1, marking the skipped sequences missing
  logic [WINDOW_BITS-2:0] window_filled;
  logic [WINDOW_BITS-1:0] window_advanced;

  assign window_filled = (WINDOW_BITS - 1)'(~(~entry_fields.window << entry_shift));
  assign window_advanced = {window_filled, 1'b0};

  // make the entry to write back
  channel_entry_t store_next;

  always_comb begin
    store_next = '0;
    if (entry_table_write) begin
      store_next = table_data[ENTRY_PROTECTED_BITS-1:0];
    end else if (commit_first) begin
      store_next.expected = entry_next_expected;
      store_next.window = partner_window;
      store_next.feed = entry_lane[0];
      store_next.gap = partner_gap;
      store_next.valid = 1'b1;
    end else if (update_advance) begin
      store_next.expected = entry_next_expected;
      store_next.window = window_advanced;
      store_next.feed = entry_lane[0];
      store_next.gap = entry_fields.gap || entry_gapped;
      store_next.valid = 1'b1;
    end else if (commit_jump) begin
      store_next.expected = entry_next_expected;
      store_next.window = JUMP_WINDOW;
      store_next.feed = entry_lane[0];
      store_next.gap = 1'b1;
      store_next.valid = 1'b1;
    end else if (update_back) begin
      // a duplicate takes this value too, but is not written
      store_next = entry_fields;
      store_next.window = entry_fields.window & ~entry_select;
    end else if (revoke_mark) begin
      store_next = entry_fields;
      store_next.window = entry_fields.window | entry_select;
      store_next.gap = 1'b1;
    end
  end

  // write-back stage
  channel_entry_t store_entry;
  logic store_invert;
  logic [1:0] store_parity;
  logic store_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= store_enable;
    end
  end

  clock_gate u_store_gate (
    .clock(clock),
    .enable(store_enable),
    .test_enable(scan_en),
    .gated_clock(store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_channel <= entry_channel;
    store_entry <= store_next;
    store_invert <= entry_table_write && command_invert;
  end

  assign store_parity = parity64({5'b0, store_entry}) ^ {1'b0, store_invert};
  assign store_word = {3'b0, store_parity, store_entry};

  // verdict toward the lanes
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      verdict_valid <= '0;
      verdict <= VERDICT_PASS;
      verdict_gap <= 1'b0;
    end else begin
      verdict_valid <= '0;
      verdict_valid[entry_lane] <= entry_check;
      verdict_gap <= check_gap;
      if (check_error) begin
        verdict <= VERDICT_ERROR;
      end else if (check_shadowed || check_duplicate) begin
        verdict <= VERDICT_DUPLICATE;
      end else if (check_late) begin
        verdict <= VERDICT_LATE;
      end else begin
        verdict <= VERDICT_PASS;
      end
    end
  end

  // open a passed packet, close it at its end, owe its revoke at a lane reset
  logic [NUM_LANES-1:0] owed_next;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      owed_any <= 1'b0;
    end else begin
      owed_any <= |owed_next;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_open
    logic open_set;
    logic open_clock;

    assign open_set = check_pass && entry_lane == LANE_BITS'(lane);
    assign open_clear[lane] = (entry_commit || entry_revoke) && entry_lane == LANE_BITS'(lane);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        open_valid[lane] <= 1'b0;
      end else if (open_set) begin
        open_valid[lane] <= 1'b1;
      end else if (open_clear[lane]) begin
        open_valid[lane] <= 1'b0;
      end
    end

    // owe no revoke while the lane's own end is in the pipeline
    logic end_in_flight;

    assign end_in_flight = (read_valid && (read_commit || read_revoke) && read_lane == LANE_BITS'(lane)) || open_clear[lane];
    assign owed_next[lane] = !(lane_grant && pick_lane == LANE_BITS'(lane))
                             && (revoke_owed[lane] || (!lane_reset_n && ((open_valid[lane] && !end_in_flight) || open_set)));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        revoke_owed[lane] <= 1'b0;
      end else begin
        revoke_owed[lane] <= owed_next[lane];
      end
    end

    clock_gate u_open_gate (
      .clock(clock),
      .enable(open_set),
      .test_enable(scan_en),
      .gated_clock(open_clock)
    );

    logic [CHANNEL_BITS-1:0] channel_held;
    logic [31:0] sequence_held;
    logic provisional_held;

    always_ff @(posedge open_clock) begin
      channel_held <= entry_channel;
      sequence_held <= entry_sequence;
      provisional_held <= check_first || check_jump;
    end

    assign open_channel[lane] = channel_held;
    assign open_sequence[lane] = sequence_held;
    assign open_provisional[lane] = provisional_held;
  end

  // return a software read, finish a software access
  assign command_done = entry_table_read || entry_table_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_data <= '0;
    end else if (entry_table_read) begin
      table_data <= entry_word;
    end else begin
      if (write_data_low) begin
        table_data[31:0] <= reg_write_data;
      end
      if (write_data_high) begin
        table_data[63:32] <= reg_write_data;
      end
    end
  end

  // register the counter events
  logic [COUNTERS-1:0] count_event;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_event <= '0;
    end else begin
      count_event[COUNT_PASSED] <= check_pass;
      count_event[COUNT_DUPLICATES] <= check_duplicate;
      count_event[COUNT_LATE] <= check_late;
      count_event[COUNT_GAPS] <= check_gap;
      count_event[COUNT_FILLS] <= check_fill;
      count_event[COUNT_REVOKES] <= entry_revoke;
      count_event[COUNT_JUMPS] <= commit_jump;
      count_event[COUNT_SHADOWED] <= check_shadowed;
      count_event[COUNT_PARITY] <= table_error;
    end
  end

  // count, a clear wins
  logic [COUNTERS-1:0][COUNTER_BITS-1:0] counters;

  always_ff @(posedge clock) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n) begin
        counters[index] <= '0;
      end else if (reg_write && unit_selected && register_offset == UNIT_COUNTER0 + 8'(4 * index)) begin
        counters[index] <= '0;
      end else if (count_event[index]) begin
        counters[index] <= counters[index] + 16'd1;
      end
    end
  end

  // keep the parity error flag, a new error wins over its clear
  logic parity_flag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      parity_flag <= 1'b0;
    end else if (count_event[COUNT_PARITY]) begin
      parity_flag <= 1'b1;
    end else if (write_error && reg_write_data[0]) begin
      parity_flag <= 1'b0;
    end
  end

  assign irq = parity_flag;

  // read the registers
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (register_offset)
      TABLE_ADDRESS: register_value = {24'b0, table_address};
      TABLE_DATA_LOW: register_value = table_data[31:0];
      TABLE_DATA_HIGH: register_value = table_data[63:32];
      TABLE_COMMAND: register_value = {command_busy, 31'b0};
      UNIT_ERROR: register_value = {31'b0, parity_flag};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (register_offset == UNIT_COUNTER0 + 8'(4 * index)) begin
            register_value = {16'b0, counters[index]};
          end
        end
      end
    endcase
  end

  assign reg_read_data = unit_selected ? register_value : '0;

  // lanes keep to their pair and their protocol
  assert property (@(posedge clock) disable iff (!reset_n)
                   !lane_grant || lane_channel[pick_lane][CHANNEL_BITS-1] == pick_lane[1]);
  assert property (@(posedge clock) disable iff (!reset_n) !lane_grant || lane_kind[pick_lane] != 2'd3);
  assert property (@(posedge clock) disable iff (!reset_n) !revoke_owed[pick_lane] || !lane_grant || open_valid[pick_lane]);
  assert property (@(posedge clock) disable iff (!reset_n) !read_check || !open_valid[read_lane]);
  assert property (@(posedge clock) disable iff (!reset_n)
                   !(read_commit || read_revoke) || (open_valid[read_lane] && open_channel[read_lane] == read_channel
                   && open_sequence[read_lane] == read_sequence));

endmodule
