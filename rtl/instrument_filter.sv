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
  input  logic [NUM_LANES-1:0][1:0] lane_busy,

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

  localparam int LANE_BITS = 2;
  localparam int COUNTERS = 4;
  localparam int ENTRY_BITS = FILTER_PARITY_LSB + 2;
  localparam logic [7:0] UNIT_PAGE = FILTER_BASE[15:8];

  // counter positions
  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_HITS = 1;
  localparam int COUNT_MISSES = 2;
  localparam int COUNT_PARITY = 3;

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

  // software table command
  logic [1:0] table_way;
  logic [FILTER_SET_BITS-1:0] table_set;
  logic [31:0] table_data_low;
  logic [7:0] table_data_high;
  logic command_busy;
  logic command_pending;
  logic command_write;
  logic command_invert;
  logic command_start;
  logic table_issue;
  logic table_returning;

  assign command_start = write_command && !command_busy
                         && (reg_write_data[1:0] == COMMAND_READ || reg_write_data[1:0] == COMMAND_WRITE);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      command_busy <= 1'b0;
      command_pending <= 1'b0;
    end else if (command_start) begin
      command_busy <= 1'b1;
      command_pending <= 1'b1;
    end else if (table_issue) begin
      command_pending <= 1'b0;
      command_busy <= !command_write;
    end else if (table_returning) begin
      command_busy <= 1'b0;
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
      table_way <= '0;
      table_set <= '0;
    end else if (write_table_address) begin
      table_way <= reg_write_data[FILTER_SET_BITS +: 2];
      table_set <= reg_write_data[FILTER_SET_BITS-1:0];
    end
  end

  // pick a lane pair first
  logic last_pair;
  logic [1:0] last_feed;
  logic [LANE_BITS-1:0] pick_lane;
  logic pick_found;
  logic accept;
  logic hash_valid;

  logic [LANE_BITS-1:0] turn_lane;
  logic [NUM_LANES-1:0][1:0] behind;

  assign pick_found = |lookup_valid;
  assign turn_lane = pair_first(lookup_valid, last_pair, last_feed);

  // Within the pair, take the partner's lookup instead when more of its
  // buffers are taken. A lane with a free buffer keeps parsing meanwhile, while
  // one with both taken holds its parser until a message moves on.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_behind
    assign behind[lane] = lookup_valid[lane] ? 2'(lane_busy[lane][0]) + 2'(lane_busy[lane][1]) : 2'd0;
  end

  assign pick_lane[1] = turn_lane[1];
  assign pick_lane[0] = turn_lane[0] ^ (behind[{turn_lane[1], ~turn_lane[0]}] > behind[turn_lane]);

  // accept a lookup every second cycle at most
  assign accept = pick_found && !hash_valid && !sweep_active;

  always_comb begin
    lookup_ready = '0;
    lookup_ready[pick_lane] = accept;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_pair <= 1'b0;
      last_feed <= '0;
    end else if (accept) begin
      last_pair <= pick_lane[1];
      last_feed[pick_lane[1]] <= pick_lane[0];
    end
  end

  // hash stage
  logic [31:0] hash_id;
  logic [FILTER_SET_BITS-1:0] hash_set;
  logic [LANE_BITS-1:0] hash_lane;
  logic hash_tag;
  logic hash_clock;
  logic [31:0] pick_id;

  assign pick_id = lookup_id[pick_lane];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= accept;
    end
  end

  clock_gate u_hash_gate (
    .clock(clock),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(hash_clock)
  );

  always_ff @(posedge hash_clock) begin
    hash_id <= pick_id;
    hash_set <= pick_id[8:0] ^ pick_id[17:9] ^ pick_id[26:18] ^ {4'b0, pick_id[31:27]};
    hash_lane <= pick_lane;
    hash_tag <= lookup_tag[pick_lane];
  end

  // serve software in a cycle without a lookup read
  assign table_issue = command_pending && !hash_valid && !sweep_active;

  // make the entry that software writes
  logic [FILTER_PROTECTED_BITS-1:0] table_entry;
  logic [1:0] table_parity;

  assign table_entry = {table_data_high[FILTER_PROTECTED_BITS-33:0], table_data_low};
  assign table_parity = parity64({26'b0, table_entry}) ^ {1'b0, command_invert};

  // macro ports, one bank of each way read by a lookup
  logic [FILTER_WAYS-1:0][1:0] bank_enable;
  logic bank_write;
  logic [7:0] bank_address;
  logic [63:0] bank_write_data;
  logic [FILTER_WAYS-1:0][1:0][63:0] bank_read_data;

  always_comb begin
    for (int way = 0; way < FILTER_WAYS; way++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[way][bank] = sweep_active || (hash_valid && hash_set[8] == 1'(bank))
                                 || (table_issue && table_way == 2'(way) && table_set[8] == 1'(bank));
      end
    end
  end

  assign bank_write = sweep_active || (table_issue && command_write);
  assign bank_address = sweep_active ? sweep_address : (hash_valid ? hash_set[7:0] : table_set[7:0]);
  assign bank_write_data = sweep_active ? '0 : {{64 - ENTRY_BITS{1'b0}}, table_parity, table_entry};

  sram_256x64 u_way0_bank0 (
    .clock(clock),
    .enable(bank_enable[0][0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0][0])
  );

  sram_256x64 u_way0_bank1 (
    .clock(clock),
    .enable(bank_enable[0][1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0][1])
  );

  sram_256x64 u_way1_bank0 (
    .clock(clock),
    .enable(bank_enable[1][0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1][0])
  );

  sram_256x64 u_way1_bank1 (
    .clock(clock),
    .enable(bank_enable[1][1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1][1])
  );

  sram_256x64 u_way2_bank0 (
    .clock(clock),
    .enable(bank_enable[2][0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2][0])
  );

  sram_256x64 u_way2_bank1 (
    .clock(clock),
    .enable(bank_enable[2][1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2][1])
  );

  sram_256x64 u_way3_bank0 (
    .clock(clock),
    .enable(bank_enable[3][0]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3][0])
  );

  sram_256x64 u_way3_bank1 (
    .clock(clock),
    .enable(bank_enable[3][1]),
    .write(bank_write),
    .address(bank_address),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3][1])
  );

  // compare stage: the bank read in the previous cycle
  logic compare_valid;
  logic [FILTER_WAYS-1:0] compare_bank;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      table_returning <= 1'b0;
    end else begin
      compare_valid <= hash_valid;
      table_returning <= table_issue && !command_write;
    end
  end

  // keep one bank select in each way tile
  always_ff @(posedge clock) begin
    for (int way = 0; way < FILTER_WAYS; way++) begin
      compare_bank[way] <= hash_valid ? hash_set[8] : table_set[8];
    end
  end

  // select the bank, compare the tag, check the parity
  logic [FILTER_WAYS-1:0][ENTRY_BITS-1:0] way_word;
  logic [FILTER_WAYS-1:0] way_parity_bad;
  logic [FILTER_WAYS-1:0] way_match;

  always_comb begin
    for (int way = 0; way < FILTER_WAYS; way++) begin
      way_word[way] = bank_read_data[way][compare_bank[way]][ENTRY_BITS-1:0];
      way_parity_bad[way] = parity64({26'b0, way_word[way][FILTER_PROTECTED_BITS-1:0]})
                            != way_word[way][FILTER_PARITY_LSB +: 2];
      way_match[way] = way_word[way][FILTER_VALID_BIT] && way_word[way][FILTER_ID_LSB +: 32] == hash_id
                       && !way_parity_bad[way];
    end
  end

  // hit stage
  logic [FILTER_WAYS-1:0] way_hit;
  logic [FILTER_WAYS-1:0] way_error;
  logic [FILTER_WAYS-1:0][QUEUE_BITS-1:0] way_queue;
  logic queue_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= '0;
      result_tag <= 1'b0;
      way_hit <= '0;
      way_error <= '0;
    end else begin
      result_valid <= '0;
      result_valid[hash_lane] <= compare_valid;
      if (compare_valid) begin
        result_tag <= hash_tag;
      end
      way_hit <= way_match & {FILTER_WAYS{compare_valid}};
      way_error <= way_parity_bad & {FILTER_WAYS{compare_valid}};
    end
  end

  clock_gate u_queue_gate (
    .clock(clock),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gated_clock(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    for (int way = 0; way < FILTER_WAYS; way++) begin
      way_queue[way] <= way_word[way][FILTER_QUEUE_LSB +: QUEUE_BITS];
    end
  end

  // take the lowest way that hits
  assign result_hit = |way_hit;

  always_comb begin
    result_queue = '0;
    for (int way = FILTER_WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        result_queue = way_queue[way];
      end
    end
  end

  // return a software read
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      table_data_low <= '0;
      table_data_high <= '0;
    end else if (table_returning) begin
      table_data_low <= way_word[table_way][31:0];
      table_data_high <= way_word[table_way][ENTRY_BITS-1:32];
    end else begin
      if (write_data_low) begin
        table_data_low <= reg_write_data;
      end
      if (write_data_high) begin
        table_data_high <= reg_write_data[7:0];
      end
    end
  end

  // register the counter events
  logic looked_up;
  logic [COUNTERS-1:0][2:0] count_step;

  assign looked_up = |result_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count_step <= '0;
    end else begin
      count_step[COUNT_LOOKUPS] <= 3'(looked_up);
      count_step[COUNT_HITS] <= 3'(result_hit);
      count_step[COUNT_MISSES] <= 3'(looked_up && !result_hit);
      count_step[COUNT_PARITY] <= 3'(way_error[0]) + 3'(way_error[1]) + 3'(way_error[2]) + 3'(way_error[3]);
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
      end else begin
        counters[index] <= counters[index] + 16'(count_step[index]);
      end
    end
  end

  // keep the parity error flag, a new error wins over its clear
  logic parity_flag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      parity_flag <= 1'b0;
    end else if (|way_error) begin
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
      TABLE_ADDRESS: register_value = {21'b0, table_way, table_set};
      TABLE_DATA_LOW: register_value = table_data_low;
      TABLE_DATA_HIGH: register_value = {24'b0, table_data_high};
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

  // software and lookups never share the compare stage
  assert property (@(posedge clock) disable iff (!reset_n) !(table_returning && compare_valid));

endmodule
