// Receive FIFO

module rx_fifo (
  input  logic mac_clock,
  input  logic mac_reset_n,
  input  logic core_clock,
  input  logic core_reset_n,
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

  // beats toward the parser, core_clock
  output logic beat_valid,
  input  logic beat_ready,
  output logic [63:0] beat_data,
  output logic [7:0] beat_keep,
  output logic beat_last,
  output logic beat_error,
  output logic beat_start,
  output logic beat_parity_error,
  output logic [63:0] beat_stamp,
  output logic beat_stamp_parity_error
);

  localparam int DEPTH = 16;
  localparam int STAMP_DEPTH = 4;
  localparam int ENTRY_BITS = 76;
  localparam int STAMP_BITS = 65;

  // entry fields
  localparam int KEEP_LSB = 64;
  localparam int LAST_BIT = 72;
  localparam int ERROR_BIT = 73;
  localparam int START_BIT = 74;
  localparam int PARITY_ERROR_BIT = 75;

  // port registers
  logic in_valid;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic in_last;
  logic in_user;
  logic [1:0] in_parity;
  logic [63:0] in_stamp;
  logic [1:0] in_stamp_parity;
  logic in_parity_error;
  logic in_stamp_parity_error;

  // write side state, mac_clock
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] read_gray_mac;
  logic [2:0] stamp_write_pointer;
  logic [2:0] stamp_write_gray;
  logic [2:0] stamp_read_gray_mac;
  logic discarding;
  logic abort_owed;
  logic at_start;
  logic [15:0] lost_count;

  logic full;
  logic stamp_full;
  logic lost_now;
  logic [15:0] abort_count;
  logic abort_due;
  logic write_abort;
  logic take_beat;
  logic drop_beat;
  logic write_entry;
  logic write_stamp;
  logic [ENTRY_BITS-1:0] write_word;
  logic [4:0] write_pointer_next;
  logic [2:0] stamp_write_pointer_next;

  // read side state, core_clock
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [2:0] stamp_read_pointer;
  logic [2:0] stamp_read_gray;
  logic [2:0] stamp_write_gray_core;
  logic output_valid;
  logic stamp_valid;

  logic empty;
  logic stamp_empty;
  logic pop;
  logic stamp_pop;
  logic output_load;
  logic stamp_load;
  logic [4:0] read_pointer_next;
  logic [2:0] stamp_read_pointer_next;

  logic [ENTRY_BITS-1:0] entry_word [DEPTH];
  logic [STAMP_BITS-1:0] stamp_word [STAMP_DEPTH];
  logic [ENTRY_BITS-1:0] read_word;
  logic [STAMP_BITS-1:0] stamp_read_word;

  // register the MAC port
  always_ff @(posedge mac_clock) begin
    if (!mac_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_tvalid;
    end
  end

  always_ff @(posedge mac_clock) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_user <= rx_tuser;
    in_parity <= rx_tparity;
    in_stamp <= rx_tstamp;
    in_stamp_parity <= rx_tstamp_parity;
  end

  // Check parity on the write side, where the mac_clock cycle leaves room,
  // and carry only the result across.
  assign in_parity_error = (mdi_pkg::parity64(in_data) != in_parity) & (|in_keep);
  assign in_stamp_parity_error = mdi_pkg::parity64(in_stamp) != in_stamp_parity;

  // compare Gray pointers, full when the top two bits differ
  assign full = write_gray == {~read_gray_mac[4:3], read_gray_mac[2:0]};
  assign stamp_full = stamp_write_gray == {~stamp_read_gray_mac[2:1], stamp_read_gray_mac[0]};

  // The abort entry takes the place of the tlast beat that ends a discard,
  // so that back-to-back frames lose nothing beyond the frame in progress.
  // Frames that end while it waits for room are lost too, and it carries
  // the count of all of them.
  assign take_beat = in_valid & ~discarding & ~abort_owed & ~full & ~(at_start & stamp_full);
  assign drop_beat = in_valid & ~discarding & ~take_beat;
  assign lost_now = in_valid & in_last & (discarding | drop_beat);
  assign abort_due = abort_owed | lost_now;
  assign write_abort = abort_due & ~full;
  assign abort_count = lost_count + 16'(lost_now);
  assign write_entry = write_abort | take_beat;
  assign write_stamp = take_beat & at_start;

  // Pick the entry to write. An abort entry is marked by a parity error
  // without keep bits, which no beat from the MAC can have.
  always_comb begin
    write_word = {in_parity_error, at_start, in_user, in_last, in_keep, in_data};
    if (write_abort) begin
      write_word[PARITY_ERROR_BIT] = 1'b1;
      write_word[START_BIT] = 1'b0;
      write_word[ERROR_BIT] = 1'b1;
      write_word[LAST_BIT] = 1'b1;
      write_word[KEEP_LSB +: 8] = 8'h00;
      write_word[63:0] = 64'(abort_count);
    end
  end

  assign write_pointer_next = write_pointer + 5'd1;
  assign stamp_write_pointer_next = stamp_write_pointer + 3'd1;

  // write side control
  always_ff @(posedge mac_clock) begin
    if (!mac_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      stamp_write_pointer <= '0;
      stamp_write_gray <= '0;
      discarding <= 1'b1;
      abort_owed <= 1'b0;
      at_start <= 1'b1;
      lost_count <= '0;
    end else begin
      if (write_entry) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write_stamp) begin
        stamp_write_pointer <= stamp_write_pointer_next;
        stamp_write_gray <= stamp_write_pointer_next ^ (stamp_write_pointer_next >> 1);
      end

      // discard to the next tlast after a drop
      if (discarding) begin
        discarding <= ~(in_valid & in_last);
      end else begin
        discarding <= drop_beat & ~in_last;
      end
      abort_owed <= abort_due & full;

      // count lost frames until an abort entry takes them
      if (write_abort) begin
        lost_count <= '0;
      end else begin
        lost_count <= abort_count;
      end

      if (in_valid) begin
        at_start <= in_last;
      end
    end
  end

  // beat storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [ENTRY_BITS-1:0] word;

    clock_gate u_gate (
      .clock(mac_clock),
      .enable(write_entry & (write_pointer[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= write_word;
    end

    assign entry_word[i] = word;
  end

  // timestamp storage
  for (genvar i = 0; i < STAMP_DEPTH; i++) begin : g_stamp
    logic stamp_clock;
    logic [STAMP_BITS-1:0] word;

    clock_gate u_gate (
      .clock(mac_clock),
      .enable(write_stamp & (stamp_write_pointer[1:0] == 2'(i))),
      .test_enable(scan_en),
      .gated_clock(stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      word <= {in_stamp_parity_error, in_stamp};
    end

    assign stamp_word[i] = word;
  end

  // pointers across the domains
  sync_cell #(
    .WIDTH(5)
  ) u_write_sync (
    .clock(core_clock),
    .data_in(write_gray),
    .data_out(write_gray_core)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_stamp_write_sync (
    .clock(core_clock),
    .data_in(stamp_write_gray),
    .data_out(stamp_write_gray_core)
  );

  sync_cell #(
    .WIDTH(5)
  ) u_read_sync (
    .clock(mac_clock),
    .data_in(read_gray),
    .data_out(read_gray_mac)
  );

  sync_cell #(
    .WIDTH(3)
  ) u_stamp_read_sync (
    .clock(mac_clock),
    .data_in(stamp_read_gray),
    .data_out(stamp_read_gray_mac)
  );

  // read side occupancy, qualified by the synchronized write pointers
  assign empty = read_gray == write_gray_core;
  assign stamp_empty = stamp_read_gray == stamp_write_gray_core;

  // A start entry waits for its timestamp, whose pointer crosses separately.
  assign beat_valid = output_valid & (~beat_start | stamp_valid);
  assign pop = beat_valid & beat_ready;
  assign stamp_pop = pop & beat_start;
  assign output_load = ~empty & (~output_valid | pop);
  assign stamp_load = ~stamp_empty & (~stamp_valid | stamp_pop);
  assign read_pointer_next = read_pointer + 5'd1;
  assign stamp_read_pointer_next = stamp_read_pointer + 3'd1;

  // read side control
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      stamp_read_pointer <= '0;
      stamp_read_gray <= '0;
      output_valid <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (stamp_load) begin
        stamp_read_pointer <= stamp_read_pointer_next;
        stamp_read_gray <= stamp_read_pointer_next ^ (stamp_read_pointer_next >> 1);
      end
      output_valid <= output_load | (output_valid & ~pop);
      stamp_valid <= stamp_load | (stamp_valid & ~stamp_pop);
    end
  end

  // read muxes, the only readers of the storage
  assign read_word = entry_word[read_pointer[3:0]];
  assign stamp_read_word = stamp_word[stamp_read_pointer[1:0]];

  // output register
  logic output_clock;
  logic stamp_output_clock;

  clock_gate u_output_gate (
    .clock(core_clock),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    beat_data <= read_word[63:0];
    beat_keep <= read_word[KEEP_LSB +: 8];
    beat_last <= read_word[LAST_BIT];
    beat_error <= read_word[ERROR_BIT];
    beat_start <= read_word[START_BIT];
    beat_parity_error <= read_word[PARITY_ERROR_BIT];
  end

  clock_gate u_stamp_output_gate (
    .clock(core_clock),
    .enable(stamp_load),
    .test_enable(scan_en),
    .gated_clock(stamp_output_clock)
  );

  always_ff @(posedge stamp_output_clock) begin
    beat_stamp <= stamp_read_word[63:0];
    beat_stamp_parity_error <= stamp_read_word[64];
  end

endmodule
