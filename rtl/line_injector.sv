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
  input  logic staged_error,
  input  logic staged_needed,

  // error lines held for a waiting ring, offered ahead of the staged lines
  output logic drain_valid,
  input  logic drain_taken,
  output logic [SLOT_BITS-1:0] drain_slot,
  output logic [QUEUE_BITS-1:0] drain_queue,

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

  localparam logic [15:0] ADDRESS_ERROR = INJECTOR_BASE + 16'(UNIT_ERROR);
  localparam logic [15:0] ADDRESS_STASHED = INJECTOR_BASE + 16'(UNIT_COUNTER0);
  localparam logic [15:0] ADDRESS_INVALID = INJECTOR_BASE + 16'(UNIT_COUNTER0) + 16'h0004;

  logic skid_valid;
  logic transferred;
  logic [LINE_ADDRESS_BITS-1:0] lookup_base;
  logic [RING_INDEX_BITS-1:0] lookup_size;
  logic [RING_INDEX_BITS-1:0] lookup_head;
  logic [RING_INDEX_BITS-1:0] lookup_tail;
  logic lookup_enable;
  logic [1:0] lookup_parity;
  logic lookup_waiting;
  logic [NUM_QUEUES-1:0] ring_waiting;
  logic [SLOT_BITS-1:0] decided_slot;
  logic [QUEUE_BITS-1:0] decided_queue;
  logic [RING_INDEX_BITS-1:0] advance_tail;
  logic queue_drop;
  logic stage_drop_valid;
  logic stage_drop_invalid;
  logic [31:0] ring_read_data;

  // decide while read_ready is low, so that the read follows at once
  logic [1:0] lines_held;
  logic room;
  logic decide;

  // count lines held or arriving; a read is never pending here
  assign lines_held = 2'(stash_valid) + 2'(skid_valid) + 2'(read_data_valid);
  assign room = lines_held <= 2'd1;
  assign staged_ready = !read_ready && room;
  assign decide = staged_valid && staged_ready;

  // check the ring of the line at the head
  localparam int INDEX_BITS = $clog2(NUM_QUEUES);

  logic queue_valid;
  logic [INDEX_BITS-1:0] staged_index;
  logic [NUM_QUEUES-1:0] owed;
  logic [RING_INDEX_BITS-1:0] tail_step;
  logic [RING_INDEX_BITS-1:0] tail_next;
  logic ring_full;
  logic ring_blocked;
  logic parity_error;
  logic ring_usable;
  logic send;
  logic spare;
  logic probe;

  assign queue_valid = int'(staged_queue) < NUM_QUEUES;
  assign staged_index = staged_queue[INDEX_BITS-1:0];
  assign tail_step = lookup_tail + 1'b1;
  assign tail_next = tail_step == lookup_size ? '0 : tail_step;
  assign ring_full = tail_next == lookup_head;
  assign parity_error = parity64(64'({lookup_size, lookup_base})) != lookup_parity;
  assign ring_usable = queue_valid && !parity_error && lookup_enable && lookup_size != '0;

  // A ring that waits, or that holds error lines, counts as full for every
  // staged line. So does a ring whose error line is judged in this cycle,
  // since the line can be held at its end. A held line offered back sees
  // only the wait.
  logic judging;

  assign ring_blocked = lookup_waiting || ((owed[staged_index] || judging) && !staged_needed);
  assign send = ring_usable && !ring_full && !ring_blocked;

  // An error line that finds its ring full goes at once to the entry at
  // the tail, which a full ring leaves free, and waits there for the host's
  // next head write. Behind it a further error line is read only to learn
  // its lane.
  assign spare = staged_error && ring_usable && ring_full && !ring_blocked;
  assign probe = staged_error && ring_usable && ring_blocked;

  // register the decision
  logic invalid_drop;
  logic parity_failed;
  logic send_decided;
  logic spare_decided;
  logic decided_probe;
  logic decided_error;
  logic decided_needed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      send_decided <= 1'b0;
      spare_decided <= 1'b0;
      queue_drop <= 1'b0;
      invalid_drop <= 1'b0;
      parity_failed <= 1'b0;
    end else begin
      read_valid <= decide && (send || spare || probe);
      send_decided <= decide && send;
      spare_decided <= decide && spare;
      queue_drop <= decide && queue_valid && !send && !spare && !probe;
      invalid_drop <= decide && !queue_valid;
      parity_failed <= decide && queue_valid && parity_error;
    end
  end

  // hold the decision until the next one, through the line's read
  always_ff @(posedge clock) begin
    if (decide) begin
      decided_slot <= staged_slot;
      decided_queue <= staged_queue;
      decided_probe <= probe;
      decided_error <= staged_error;
      decided_needed <= staged_needed;
      advance_tail <= tail_next;
    end
  end

  assign judging = read_data_valid && decided_probe && decided_queue == staged_queue;

  logic decision_free;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decision_free <= 1'b0;
    end else begin
      decision_free <= decide && !probe;
    end
  end

  assign read_slot = decided_slot;

  // Note per lane and queue a message line placed since the first read of
  // that lane's last error line for the queue. An error line read behind a
  // waiting one is needed only then, since its copy's lines came before it
  // from its lane. A needed line keeps its slot and is held, else it is
  // dropped. A held line offered back is needed by then, and its reads
  // leave the note alone, because they come out of the lane's order.
  logic [NUM_LANES-1:0][NUM_QUEUES-1:0] placed;
  logic [1:0] read_lane;
  logic [INDEX_BITS-1:0] read_queue;
  logic read_needed;
  logic probe_hold;
  logic probe_drop;

  assign read_lane = read_data[DESC_LANE_LSB +: 2];
  assign read_queue = decided_queue[INDEX_BITS-1:0];
  assign read_needed = decided_needed || placed[read_lane][read_queue];
  assign probe_hold = read_data_valid && decided_probe && read_needed;
  assign probe_drop = read_data_valid && decided_probe && !read_needed;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      placed <= '0;
    end else if (read_data_valid && !decided_needed) begin
      placed[read_lane][read_queue] <= !decided_error;
    end
  end

  // free in odd cycles for decisions and in even ones for dropped probes
  assign free_valid = decision_free || probe_drop;
  assign free_slot = decided_slot;

  // Hold needed error lines, up to three for each queue, the most for a
  // ring behind a waiting line of the fourth lane. A line offered back and
  // one held in the same cycle share the entry at the top.
  localparam int HOLD_DEPTH = NUM_LANES - 1;

  logic [NUM_QUEUES-1:0][1:0] held_count;
  logic [SLOT_BITS-1:0] held_slot [NUM_QUEUES][HOLD_DEPTH];
  logic [INDEX_BITS-1:0] drain_index;
  logic drain_same;
  logic [1:0] hold_entry;

  assign drain_same = drain_taken && drain_index == read_queue;
  assign hold_entry = held_count[read_queue] - 2'(drain_same);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held_count <= '0;
    end else begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        held_count[queue] <= held_count[queue] + 2'(probe_hold && read_queue == INDEX_BITS'(queue))
                             - 2'(drain_taken && drain_index == INDEX_BITS'(queue));
      end
    end
  end

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_held
    assign owed[queue] = held_count[queue] != '0;

    for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_entry
      logic entry_clock;
      logic [SLOT_BITS-1:0] entry_slot;

      clock_gate u_gate (
        .clock(clock),
        .enable(probe_hold && read_queue == INDEX_BITS'(queue) && hold_entry == 2'(entry)),
        .test_enable(scan_en),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= decided_slot;
      end

      assign held_slot[queue][entry] = entry_slot;
    end
  end

  // Offer back the newest held line of the lowest queue whose ring no
  // longer waits. A ring that an error line has just been sent to wait for
  // is passed over, since its line would only be held again.
  logic drain_found;

  always_comb begin
    drain_found = 1'b0;
    drain_index = '0;
    for (int queue = NUM_QUEUES - 1; queue >= 0; queue--) begin
      if (owed[queue] && !ring_waiting[queue] && !(spare_decided && read_queue == INDEX_BITS'(queue))) begin
        drain_found = 1'b1;
        drain_index = INDEX_BITS'(queue);
      end
    end
  end

  assign drain_valid = drain_found;
  assign drain_queue = QUEUE_BITS'(drain_index);
  assign drain_slot = held_slot[drain_index][held_count[drain_index] - 2'd1];

  // add the line address in the cycle after the decision
  logic [LINE_ADDRESS_BITS-1:0] send_base;
  logic [RING_INDEX_BITS-1:0] send_tail;
  logic [LINE_ADDRESS_BITS-1:0] line_address;
  logic [1:0] line_address_parity;

  always_ff @(posedge clock) begin
    if (decide) begin
      send_base <= lookup_base;
      send_tail <= lookup_tail;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      line_address <= send_base + LINE_ADDRESS_BITS'(send_tail);
    end
  end

  assign line_address_parity = parity64(64'(line_address));

  // look up and advance the rings
  assign stage_drop_valid = drop_valid && int'(drop_queue) < NUM_QUEUES;
  assign stage_drop_invalid = drop_valid && int'(drop_queue) >= NUM_QUEUES;

  ring_table u_rings (
    .clock(clock),
    .reset_n(reset_n),
    .lookup_queue(staged_queue),
    .lookup_base(lookup_base),
    .lookup_size(lookup_size),
    .lookup_head(lookup_head),
    .lookup_tail(lookup_tail),
    .lookup_enable(lookup_enable),
    .lookup_parity(lookup_parity),
    .lookup_waiting(lookup_waiting),
    .waiting(ring_waiting),
    .wait_set(spare_decided),
    .wait_queue(decided_queue),
    .advance_valid(send_decided),
    .advance_queue(decided_queue),
    .advance_tail(advance_tail),
    .drop_valid({stage_drop_valid, queue_drop || probe_drop}),
    .drop_queue({drop_queue, decided_queue}),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(ring_read_data)
  );

  // hold lines for the stash port
  stash_output u_output (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .load_valid(read_data_valid && !decided_probe),
    .load_data(read_data),
    .load_parity(read_parity),
    .load_address(line_address),
    .load_address_parity(line_address_parity),
    .skid_valid(skid_valid),
    .transferred(transferred),
    .stash_valid(stash_valid),
    .stash_ready(stash_ready),
    .stash_addr(stash_addr),
    .stash_addr_parity(stash_addr_parity),
    .stash_data(stash_data),
    .stash_parity(stash_parity)
  );

  // flag ring parity errors; a new error wins over the clear
  logic parity_flag;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      parity_flag <= 1'b0;
    end else if (parity_failed) begin
      parity_flag <= 1'b1;
    end else if (reg_write && reg_address == ADDRESS_ERROR && reg_write_data[0]) begin
      parity_flag <= 1'b0;
    end
  end

  assign irq = parity_flag;

  // count stashed lines and lines with an invalid queue; a write clears
  logic [COUNTER_BITS-1:0] stashed_count;
  logic [COUNTER_BITS-1:0] invalid_count;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stashed_count <= '0;
      invalid_count <= '0;
    end else begin
      if (reg_write && reg_address == ADDRESS_STASHED) begin
        stashed_count <= '0;
      end else if (transferred) begin
        stashed_count <= stashed_count + 1'b1;
      end
      if (reg_write && reg_address == ADDRESS_INVALID) begin
        invalid_count <= '0;
      end else begin
        invalid_count <= invalid_count + COUNTER_BITS'(invalid_drop) + COUNTER_BITS'(stage_drop_invalid);
      end
    end
  end

  // read the registers
  always_comb begin
    reg_read_data = ring_read_data;
    case (reg_address)
      ADDRESS_ERROR: reg_read_data = 32'(parity_flag);
      ADDRESS_STASHED: reg_read_data = 32'(stashed_count);
      ADDRESS_INVALID: reg_read_data = 32'(invalid_count);
      default: reg_read_data = ring_read_data;
    endcase
  end

  // reads are taken in the cycle they are offered, and a queue holds
  // three lines at most
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!read_valid || read_ready);
      assert (!probe_hold || held_count[read_queue] < 2'(HOLD_DEPTH) || drain_same);
    end
  end

endmodule
