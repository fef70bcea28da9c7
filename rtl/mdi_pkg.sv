// Loggia-MDI package

package mdi_pkg;

  // block sizes
  localparam int NUM_LANES = 4;
  localparam int NUM_QUEUES = 8;
  localparam int QUEUE_BITS = 5;
  localparam int CHANNEL_BITS = 8;
  localparam int WINDOW_BITS = 24;
  localparam int LINE_BITS = 512;
  localparam int LINE_PARITY_BITS = 16;
  localparam int MESSAGE_MIN_BYTES = 12;
  localparam int MESSAGE_MAX_BYTES = 48;
  localparam int STAGE_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int TABLE_ENTRIES = 256;
  localparam int FILTER_WAYS = 4;
  localparam int FILTER_SET_BITS = 9;
  localparam int LINE_ADDRESS_BITS = 34;
  localparam int RING_INDEX_BITS = 16;
  localparam int COUNTER_BITS = 16;

  // channel table entry
  localparam int ENTRY_EXPECTED_LSB = 0;
  localparam int ENTRY_WINDOW_LSB = 32;
  localparam int ENTRY_FEED_BIT = 56;
  localparam int ENTRY_GAP_BIT = 57;
  localparam int ENTRY_VALID_BIT = 58;
  localparam int ENTRY_PARITY_LSB = 59;
  localparam int ENTRY_PROTECTED_BITS = 59;

  // filter table entry
  localparam int FILTER_ID_LSB = 0;
  localparam int FILTER_VALID_BIT = 32;
  localparam int FILTER_QUEUE_LSB = 33;
  localparam int FILTER_PARITY_LSB = 38;
  localparam int FILTER_PROTECTED_BITS = 38;

  // line descriptor, bits of the 512-bit line
  localparam int DESC_STAMP_LSB = 384;
  localparam int DESC_SEQUENCE_LSB = 448;
  localparam int DESC_CHANNEL_LSB = 480;
  localparam int DESC_LENGTH_LSB = 488;
  localparam int DESC_LANE_LSB = 494;
  localparam int DESC_GAP_BIT = 496;
  localparam int DESC_ERROR_BIT = 497;
  localparam int DESC_FIRST_BIT = 498;
  localparam int DESC_QUEUE_LSB = 499;
  localparam int DESC_INDEX_LSB = 504;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_SESSION_BASE0 = 16'h0014;
  localparam logic [15:0] REG_SESSION_BASE1 = 16'h0018;
  localparam logic [15:0] REG_SCRATCH = 16'h001C;
  localparam logic [31:0] BLOCK_ID = 32'h4D44_4902;

  localparam logic [15:0] ARBITER_BASE = 16'h0100;
  localparam logic [15:0] FILTER_BASE = 16'h0200;
  localparam logic [15:0] STAGE_BASE = 16'h0300;
  localparam logic [15:0] LANE_BASE = 16'h0400;
  localparam logic [15:0] LANE_STRIDE = 16'h0100;
  localparam logic [15:0] INJECTOR_BASE = 16'h1000;
  localparam logic [15:0] QUEUE_BASE = 16'h1100;
  localparam logic [15:0] QUEUE_STRIDE = 16'h0020;

  // table access registers, offsets inside a unit
  localparam logic [7:0] TABLE_ADDRESS = 8'h00;
  localparam logic [7:0] TABLE_DATA_LOW = 8'h04;
  localparam logic [7:0] TABLE_DATA_HIGH = 8'h08;
  localparam logic [7:0] TABLE_COMMAND = 8'h0C;
  localparam logic [7:0] UNIT_ERROR = 8'h10;
  localparam logic [7:0] UNIT_COUNTER0 = 8'h20;

  // ring registers, offsets inside a queue
  localparam logic [4:0] RING_BASE_LOW = 5'h00;
  localparam logic [4:0] RING_BASE_HIGH = 5'h04;
  localparam logic [4:0] RING_SIZE = 5'h08;
  localparam logic [4:0] RING_HEAD = 5'h0C;
  localparam logic [4:0] RING_TAIL = 5'h10;
  localparam logic [4:0] RING_CONTROL = 5'h14;
  localparam logic [4:0] RING_DROPS = 5'h18;

  // table commands
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  // arbiter request kinds
  localparam logic [1:0] ARB_CHECK = 2'd0;
  localparam logic [1:0] ARB_COMMIT = 2'd1;
  localparam logic [1:0] ARB_REVOKE = 2'd2;

  // arbiter verdicts
  localparam logic [1:0] VERDICT_PASS = 2'd0;
  localparam logic [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam logic [1:0] VERDICT_LATE = 2'd2;
  localparam logic [1:0] VERDICT_ERROR = 2'd3;

  // Serve lanes pair first. Take the other pair if it asks, and in that pair
  // the other lane if it asks, so that a pair that keeps asking gets every
  // second turn.
  function automatic logic [1:0] pair_first(
    input logic [NUM_LANES-1:0] request,
    input logic last_pair,
    input logic [1:0] last_feed
  );
    logic pair;
    logic feed;
    pair = (request[{~last_pair, 1'b0}] || request[{~last_pair, 1'b1}]) ? ~last_pair : last_pair;
    feed = request[{pair, ~last_feed[pair]}] ? ~last_feed[pair] : last_feed[pair];
    return {pair, feed};
  endfunction

  // even and odd bit parity of a 64-bit word
  function automatic logic [1:0] parity64(input logic [63:0] word);
    logic even;
    logic odd;
    even = 1'b0;
    odd = 1'b0;
    for (int i = 0; i < 32; i++) begin
      even = even ^ word[2 * i];
      odd = odd ^ word[2 * i + 1];
    end
    return {odd, even};
  endfunction

endpackage
