// Ring state table

module ring_table
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // ring of the line under decision
  input  logic [QUEUE_BITS-1:0] lookup_queue,
  output logic [LINE_ADDRESS_BITS-1:0] lookup_base,
  output logic [RING_INDEX_BITS-1:0] lookup_size,
  output logic [RING_INDEX_BITS-1:0] lookup_head,
  output logic [RING_INDEX_BITS-1:0] lookup_tail,
  output logic lookup_enable,
  output logic [1:0] lookup_parity,
  output logic lookup_waiting,

  // rings that wait for a head write
  output logic [NUM_QUEUES-1:0] waiting,

  // an error line written to the free entry of a full ring
  input  logic wait_set,
  input  logic [QUEUE_BITS-1:0] wait_queue,

  // tail after a line is sent
  input  logic advance_valid,
  input  logic [QUEUE_BITS-1:0] advance_queue,
  input  logic [RING_INDEX_BITS-1:0] advance_tail,

  // drops to count, two sources
  input  logic [1:0] drop_valid,
  input  logic [1:0][QUEUE_BITS-1:0] drop_queue,

  // register bus
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data
);

  logic [LINE_ADDRESS_BITS-1:0] ring_base [NUM_QUEUES];
  logic [RING_INDEX_BITS-1:0] ring_size [NUM_QUEUES];
  logic [RING_INDEX_BITS-1:0] ring_head [NUM_QUEUES];
  logic [RING_INDEX_BITS-1:0] ring_tail [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] ring_enable;
  logic [NUM_QUEUES-1:0] ring_waiting;
  logic [1:0] ring_parity [NUM_QUEUES];
  logic [COUNTER_BITS-1:0] ring_drops [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] queue_selected;
  logic [NUM_QUEUES-1:0] head_arriving;
  logic [NUM_QUEUES-1:0] lookup_selected;
  logic bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_data;

  // apply register writes one cycle late, from a local copy of the bus
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bus_write <= 1'b0;
    end else begin
      bus_write <= reg_write;
    end
  end

  always_ff @(posedge clock) begin
    bus_address <= reg_address;
    bus_data <= reg_write_data;
  end

  // A write strobe lasts two core cycles. Note whether a head write moves
  // the head, from the head as read before its first cycle applies.
  logic bus_first;
  logic head_moved;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bus_first <= 1'b0;
    end else begin
      bus_first <= reg_write && !bus_write;
    end
  end

  always_ff @(posedge clock) begin
    head_moved <= reg_write_data[RING_INDEX_BITS-1:0] != reg_read_data[RING_INDEX_BITS-1:0];
  end

  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    localparam logic [15:0] ADDRESS = QUEUE_BASE + 16'(queue) * QUEUE_STRIDE;

    logic write_base_low;
    logic write_base_high;
    logic write_size;
    logic write_head;
    logic write_control;
    logic write_drops;
    logic configure;
    logic ends_wait;
    logic inject;
    logic [LINE_ADDRESS_BITS-1:0] base_next;
    logic [RING_INDEX_BITS-1:0] size_next;
    logic [1:0] parity_next;
    logic [1:0] drop_increment;
    logic write_selected;
    logic wait_start;
    logic place_waiting;

    // decode the queue's registers
    assign queue_selected[queue] = reg_address[15:5] == ADDRESS[15:5];
    assign write_selected = bus_write && bus_address[15:5] == ADDRESS[15:5];
    assign write_base_low = write_selected && bus_address[4:0] == RING_BASE_LOW;
    assign write_base_high = write_selected && bus_address[4:0] == RING_BASE_HIGH;
    assign write_size = write_selected && bus_address[4:0] == RING_SIZE;
    assign write_head = write_selected && bus_address[4:0] == RING_HEAD;
    assign write_control = write_selected && bus_address[4:0] == RING_CONTROL;
    assign write_drops = write_selected && bus_address[4:0] == RING_DROPS;
    assign configure = write_base_low || write_base_high || write_size || write_control;
    assign inject = write_control && bus_data[4];

    // A write of the base or size, or a control write that disables the ring
    // or stores its parity inverted, ends the wait without placing the line.
    // A control write that keeps the ring enabled leaves the line waiting.
    assign ends_wait = write_base_low || write_base_high || write_size || (write_control && (!bus_data[0] || bus_data[4]));

    // A head write that moves the head places the waiting error line: the
    // ring was full, so its new tail is the head before the write.
    assign wait_start = wait_set && wait_queue == QUEUE_BITS'(queue);
    assign place_waiting = write_head && bus_first && head_moved && (ring_waiting[queue] || wait_start);
    assign head_arriving[queue] = write_head && bus_first;
    assign lookup_selected[queue] = lookup_queue == QUEUE_BITS'(queue);

    // protect base and size as they are after the write
    always_comb begin
      base_next = ring_base[queue];
      size_next = ring_size[queue];
      if (write_base_low) begin
        base_next[31:0] = bus_data;
      end
      if (write_base_high) begin
        base_next[LINE_ADDRESS_BITS-1:32] = bus_data[LINE_ADDRESS_BITS-33:0];
      end
      if (write_size) begin
        size_next = bus_data[RING_INDEX_BITS-1:0];
      end
      parity_next = parity64(64'({size_next, base_next})) ^ {inject, inject};
    end

    // count drops from both sources
    assign drop_increment = 2'(drop_valid[0] && drop_queue[0] == QUEUE_BITS'(queue)) + 2'(drop_valid[1] && drop_queue[1] == QUEUE_BITS'(queue));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        ring_base[queue] <= '0;
        ring_size[queue] <= '0;
        ring_head[queue] <= '0;
        ring_tail[queue] <= '0;
        ring_enable[queue] <= 1'b0;
        ring_waiting[queue] <= 1'b0;
        ring_parity[queue] <= '0;
        ring_drops[queue] <= '0;
      end else begin
        ring_base[queue] <= base_next;
        ring_size[queue] <= size_next;
        if (configure) begin
          ring_parity[queue] <= parity_next;
        end
        if (write_head) begin
          ring_head[queue] <= bus_data[RING_INDEX_BITS-1:0];
        end
        if (write_control) begin
          ring_enable[queue] <= bus_data[0];
        end
        if (write_size) begin
          ring_tail[queue] <= '0;
        end else if (place_waiting) begin
          ring_tail[queue] <= ring_head[queue];
        end else if (advance_valid && advance_queue == QUEUE_BITS'(queue)) begin
          ring_tail[queue] <= advance_tail;
        end

        ring_waiting[queue] <= (ring_waiting[queue] || wait_start) && !place_waiting && !ends_wait;
        if (write_drops) begin
          ring_drops[queue] <= '0;
        end else begin
          ring_drops[queue] <= ring_drops[queue] + COUNTER_BITS'(drop_increment);
        end
      end
    end
  end

  // Select the ring of the line under decision. In a head write's first
  // cycle the check sees the new head, since that cycle places a waiting
  // line and a line found full then would wait for the next write.
  always_comb begin
    lookup_base = '0;
    lookup_size = '0;
    lookup_head = '0;
    lookup_tail = '0;
    lookup_enable = 1'b0;
    lookup_parity = '0;
    lookup_waiting = 1'b0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (lookup_queue == QUEUE_BITS'(queue)) begin
        lookup_waiting = ring_waiting[queue];
        lookup_base = ring_base[queue];
        lookup_size = ring_size[queue];
        lookup_head = ring_head[queue];
        lookup_tail = ring_tail[queue];
        lookup_enable = ring_enable[queue];
        lookup_parity = ring_parity[queue];
      end
    end
    if ((head_arriving & lookup_selected) != '0) begin
      lookup_head = bus_data[RING_INDEX_BITS-1:0];
    end
  end

  assign waiting = ring_waiting;

  // read the registers
  always_comb begin
    reg_read_data = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue_selected[queue]) begin
        case (reg_address[4:0])
          RING_BASE_LOW: reg_read_data = ring_base[queue][31:0];
          RING_BASE_HIGH: reg_read_data = 32'(ring_base[queue][LINE_ADDRESS_BITS-1:32]);
          RING_SIZE: reg_read_data = 32'(ring_size[queue]);
          RING_HEAD: reg_read_data = 32'(ring_head[queue]);
          RING_TAIL: reg_read_data = 32'(ring_tail[queue]);
          RING_CONTROL: reg_read_data = 32'(ring_enable[queue]);
          RING_DROPS: reg_read_data = 32'(ring_drops[queue]);
          default: reg_read_data = '0;
        endcase
      end
    end
  end

  // check that the tail stays inside the ring
  always_ff @(posedge clock) begin
    if (reset_n) begin
      for (int queue = 0; queue < NUM_QUEUES; queue++) begin
        assert (ring_size[queue] == '0 || ring_tail[queue] < ring_size[queue]);
        assert (!(ring_waiting[queue] && advance_valid && advance_queue == QUEUE_BITS'(queue)));
      end
    end
  end

endmodule
