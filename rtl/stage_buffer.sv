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
  input  logic [NUM_LANES-1:0][1:0] lane_busy,

  // staged lines in arrival order
  output logic staged_valid,
  input  logic staged_ready,
  output logic [SLOT_BITS-1:0] staged_slot,
  output logic [QUEUE_BITS-1:0] staged_queue,
  output logic staged_error,
  output logic staged_needed,

  // held error lines offered ahead of the staged lines
  input  logic drain_valid,
  output logic drain_taken,
  input  logic [SLOT_BITS-1:0] drain_slot,
  input  logic [QUEUE_BITS-1:0] drain_queue,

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

  localparam int INDEX_BITS = $clog2(NUM_QUEUES);
  localparam int ORDER_BITS = SLOT_BITS + INDEX_BITS + 2;
  localparam logic [15:0] ADDRESS_STAGED = STAGE_BASE + 16'(UNIT_COUNTER0);
  localparam logic [15:0] ADDRESS_DROPPED = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'h0004;
  localparam logic [15:0] ADDRESS_IN_USE = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = STAGE_BASE + 16'(UNIT_ERROR);

  // alternate write and read cycles from reset
  logic phase_odd;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= !phase_odd;
    end
  end

  assign read_ready = phase_odd;

  // count a slot returned in this cycle as free
  logic [STAGE_SLOTS-1:0] slot_free;
  logic [STAGE_SLOTS-1:0] slot_returned;
  logic [STAGE_SLOTS-1:0] slot_available;
  logic [SLOT_BITS-1:0] candidate_slot;
  logic candidate_found;

  always_comb begin
    slot_returned = '0;
    if (free_valid) begin
      slot_returned[free_slot] = 1'b1;
    end
  end

  assign slot_available = slot_free | slot_returned;

  // Take a slot returned in this cycle, else the lowest free one. The
  // search reads only the registered free slots, so the returned slot's
  // decode stays off it.
  always_comb begin
    candidate_found = free_valid;
    candidate_slot = free_slot;
    if (!free_valid) begin
      for (int slot = STAGE_SLOTS - 1; slot >= 0; slot--) begin
        if (slot_free[slot]) begin
          candidate_found = 1'b1;
          candidate_slot = SLOT_BITS'(slot);
        end
      end
    end
  end

  // An error line is never dropped here. It waits in its lane while no
  // slot is free, and goes ahead of its partner's line when one is. The
  // test uses the registered count of slots in use, off the slot search.
  logic some_free;
  logic [NUM_LANES-1:0] line_error;
  logic [NUM_LANES-1:0] error_request;
  logic [NUM_LANES-1:0] data_request;
  logic [NUM_LANES-1:0] pick_request;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_error
    assign line_error[lane] = line_data[lane][DESC_LENGTH_LSB +: 6] == '0;
  end

  assign error_request = line_valid & line_error & {NUM_LANES{some_free}};
  assign data_request = line_valid & ~line_error;

  // serve a pair's error line ahead of its data line
  always_comb begin
    pick_request = data_request;
    for (int pair = 0; pair < NUM_LANES / 2; pair++) begin
      if (error_request[2 * pair +: 2] != '0) begin
        pick_request[2 * pair +: 2] = error_request[2 * pair +: 2];
      end
    end
  end

  // pick a lane pair first
  logic last_pair;
  logic [1:0] last_feed;
  logic [1:0] pick_lane;
  logic pick_found;

  assign pick_found = |pick_request;
  assign pick_lane = pair_first(pick_request, last_pair, last_feed);

  // accept one line at the end of each odd cycle
  logic accept;
  logic store;
  logic drop;

  assign accept = phase_odd && pick_found;
  assign store = accept && candidate_found;
  assign drop = accept && !candidate_found;

  // Within a pair, serve first the lane that holds more messages in its
  // buffers, as if its partner had been served last. A lane with both
  // buffers taken offers no lookup until its line leaves, while a line with
  // no message behind it can wait at no cost.
  logic [1:0] feed_served;
  logic [NUM_LANES-1:0][1:0] behind;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_behind
    assign behind[lane] = line_valid[lane] ? 2'(lane_busy[lane][0]) + 2'(lane_busy[lane][1]) : 2'd0;
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_feed
    assign last_feed[pair] = (behind[2 * pair] == behind[2 * pair + 1]) ? feed_served[pair]
                             : behind[2 * pair] > behind[2 * pair + 1];
  end

  // Register the grant, write slot and drop for the even cycle. A lane
  // reset leaves the lane's line register alone, so every grant completes.
  logic [NUM_LANES-1:0] grant;
  logic write_enable;
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grant <= '0;
      write_enable <= 1'b0;
      drop_valid <= 1'b0;
      last_pair <= 1'b0;
      feed_served <= '0;
    end else begin
      grant <= '0;
      if (accept) begin
        grant[pick_lane] <= 1'b1;
        last_pair <= pick_lane[1];
        feed_served[pick_lane[1]] <= pick_lane[0];
      end
      write_enable <= store;
      drop_valid <= drop;
    end
  end

  always_ff @(posedge clock) begin
    if (store) begin
      write_slot <= candidate_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (drop) begin
      drop_queue <= line_queue[pick_lane];
    end
  end

  assign line_ready = grant;

  // update the free slots
  logic [STAGE_SLOTS-1:0] slot_taken;

  always_comb begin
    slot_taken = '0;
    if (store) begin
      slot_taken[candidate_slot] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= slot_available & ~slot_taken;
    end
  end

  // select the granted line
  logic [LINE_BITS-1:0] write_line;
  logic [LINE_PARITY_BITS-1:0] write_parity;

  always_comb begin
    write_line = '0;
    write_parity = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (grant[lane]) begin
        write_line = write_line | line_data[lane];
        write_parity = write_parity | line_parity[lane];
      end
    end
  end

  // share the macro port between the two phases
  logic memory_enable;
  logic [SLOT_BITS-1:0] memory_address;

  assign memory_enable = phase_odd ? read_valid : write_enable;
  assign memory_address = phase_odd ? read_slot : write_slot;

  sram_64x256 u_low (
    .clock(clock),
    .enable(memory_enable),
    .write(!phase_odd),
    .address(memory_address),
    .write_data(write_line[255:0]),
    .read_data(read_data[255:0])
  );

  sram_64x256 u_high (
    .clock(clock),
    .enable(memory_enable),
    .write(!phase_odd),
    .address(memory_address),
    .write_data(write_line[511:256]),
    .read_data(read_data[511:256])
  );

  // keep line parity in flops, one gated word per slot
  logic [LINE_PARITY_BITS-1:0] slot_parity [STAGE_SLOTS];

  for (genvar slot = 0; slot < STAGE_SLOTS; slot++) begin : g_parity
    logic parity_clock;
    logic [LINE_PARITY_BITS-1:0] parity_word;

    clock_gate u_gate (
      .clock(clock),
      .enable(write_enable && write_slot == SLOT_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clock(parity_clock)
    );

    always_ff @(posedge parity_clock) begin
      parity_word <= write_parity;
    end

    assign slot_parity[slot] = parity_word;
  end

  // read a slot; the line follows in the next cycle
  logic read_accept;

  assign read_accept = read_valid && phase_odd;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_accept;
    end
  end

  always_ff @(posedge clock) begin
    if (read_accept) begin
      read_parity <= slot_parity[read_slot];
    end
  end

  // Keep a queue in an order entry as an invalid bit and an index, which
  // leaves room for the error flag. The injector only counts a line with
  // an invalid queue, so such a line leaves the head as queue 31.
  logic [NUM_LANES-1:0][INDEX_BITS:0] line_entry_queue;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_entry_queue
    assign line_entry_queue[lane] = {int'(line_queue[lane]) >= NUM_QUEUES, line_queue[lane][INDEX_BITS-1:0]};
  end

  // Keep staged lines in order: a head register before a ring. A held
  // error line offered back takes the head ahead of them.
  logic [ORDER_BITS-1:0] order_entry [STAGE_SLOTS];
  logic [SLOT_BITS-1:0] head_slot;
  logic [INDEX_BITS:0] head_queue;
  logic head_error;
  logic [SLOT_BITS-1:0] order_write_pointer;
  logic [SLOT_BITS-1:0] order_read_pointer;
  logic [SLOT_BITS:0] order_count;
  logic head_open;
  logic head_from_drain;
  logic head_from_ring;
  logic head_from_store;
  logic ring_push;

  assign head_open = !staged_valid || staged_ready;
  assign head_from_drain = head_open && drain_valid;
  assign head_from_ring = head_open && !drain_valid && order_count != '0;
  assign head_from_store = head_open && !drain_valid && order_count == '0 && store;
  assign ring_push = store && !head_from_store;
  assign drain_taken = head_from_drain;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      if (head_open) begin
        staged_valid <= head_from_drain || head_from_ring || head_from_store;
      end
      if (ring_push) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (head_from_ring) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count + (SLOT_BITS + 1)'(ring_push) - (SLOT_BITS + 1)'(head_from_ring);
    end
  end

  assign {head_slot, head_queue, head_error} = order_entry[order_read_pointer];

  always_ff @(posedge clock) begin
    if (head_from_ring) begin
      staged_slot <= head_slot;
      staged_queue <= head_queue[INDEX_BITS] ? '1 : QUEUE_BITS'(head_queue[INDEX_BITS-1:0]);
      staged_error <= head_error;
      staged_needed <= 1'b0;
    end else if (head_from_store) begin
      staged_slot <= candidate_slot;
      staged_queue <= line_queue[pick_lane];
      staged_error <= line_error[pick_lane];
      staged_needed <= 1'b0;
    end else if (head_from_drain) begin
      staged_slot <= drain_slot;
      staged_queue <= drain_queue;
      staged_error <= 1'b1;
      staged_needed <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < STAGE_SLOTS; entry++) begin : g_order
    logic entry_clock;
    logic [ORDER_BITS-1:0] entry_word;

    clock_gate u_gate (
      .clock(clock),
      .enable(ring_push && order_write_pointer == SLOT_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= {candidate_slot, line_entry_queue[pick_lane], line_error[pick_lane]};
    end

    assign order_entry[entry] = entry_word;
  end

  // count slots in use
  logic [SLOT_BITS:0] slots_in_use;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slots_in_use <= '0;
    end else begin
      slots_in_use <= slots_in_use + (SLOT_BITS + 1)'(store) - (SLOT_BITS + 1)'(free_valid);
    end
  end

  assign some_free = !slots_in_use[SLOT_BITS];

  // count staged and dropped lines; a write clears
  logic [COUNTER_BITS-1:0] staged_count;
  logic [COUNTER_BITS-1:0] dropped_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      staged_count <= '0;
      dropped_count <= '0;
    end else begin
      if (reg_write && reg_address == ADDRESS_STAGED) begin
        staged_count <= '0;
      end else if (store) begin
        staged_count <= staged_count + 1'b1;
      end
      if (reg_write && reg_address == ADDRESS_DROPPED) begin
        dropped_count <= '0;
      end else if (drop) begin
        dropped_count <= dropped_count + 1'b1;
      end
    end
  end

  // Flag a line dropped while full: set by the registered drop, sticky,
  // cleared by writing 1 to bit 0 of UNIT_ERROR; a drop in the cycle of
  // the clear wins, so that no drop goes unflagged
  logic line_dropped;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      line_dropped <= 1'b0;
    end else if (drop_valid) begin
      line_dropped <= 1'b1;
    end else if (reg_write && reg_address == ADDRESS_ERROR && reg_write_data[0]) begin
      line_dropped <= 1'b0;
    end
  end

  // read the registers
  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      ADDRESS_ERROR: reg_read_data[0] = line_dropped;
      ADDRESS_STAGED: reg_read_data[COUNTER_BITS-1:0] = staged_count;
      ADDRESS_DROPPED: reg_read_data[COUNTER_BITS-1:0] = dropped_count;
      ADDRESS_IN_USE: reg_read_data[SLOT_BITS:0] = slots_in_use;
      default: reg_read_data = '0;
    endcase
  end

  // interrupt: the line-dropped flag
  assign irq = line_dropped;

  // check the handshakes that the buffer relies on
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert ((grant & ~line_valid) == '0);
      assert (!free_valid || !slot_free[free_slot]);
      assert (slots_in_use <= (SLOT_BITS + 1)'(STAGE_SLOTS));
      assert (!drop || line_error[pick_lane] == 1'b0);
      assert (!store || !line_error[pick_lane] || int'(line_queue[pick_lane]) < NUM_QUEUES);
      assert (some_free == (slot_free != '0));
    end
  end

endmodule
