// L2 stash port sink for the bench
`timescale 1ns / 1fs

module stash_sink (
  input  logic clock,
  input  longint core_edges,
  input  logic stash_valid,
  output logic stash_ready,
  input  logic [33:0] stash_addr,
  input  logic [1:0] stash_addr_parity,
  input  logic [511:0] stash_data,
  input  logic [15:0] stash_parity
);

  import mdi_bench::*;

  // ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  real drive_delay = 0.25;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit check_enable = 1'b0;
  bit hold_check = 1'b1;
  int errors = 0;
  stash_record_t received[$];
  longint handshakes = 0;
  longint last_handshake_edge = 0;
  logic [31:0] random_state = 32'h2468_ACE1;

  logic held_valid = 1'b0;
  logic [33:0] held_address = '0;
  logic [511:0] held_data = '0;
  logic [15:0] held_parity = '0;

  initial begin
    stash_ready = 1'b0;
  end

  always @(posedge clock) begin
    // take a line on a handshake
    if (stash_valid && stash_ready && check_enable) begin
      stash_record_t record;
      record.address = stash_addr;
      record.address_parity = stash_addr_parity;
      record.data = stash_data;
      record.parity = stash_parity;
      record.edge_index = core_edges + 1;
      received.push_back(record);
      handshakes++;
      last_handshake_edge = core_edges + 1;
    end

    // a line offered stays until taken
    if (check_enable && hold_check && held_valid) begin
      if (!stash_valid || stash_addr != held_address || stash_data != held_data || stash_parity != held_parity) begin
        errors++;
        $display("BENCH ERROR %t stash: line changed or withdrawn without a handshake", $time);
      end
    end
    held_valid = stash_valid && !stash_ready;
    held_address = stash_addr;
    held_data = stash_data;
    held_parity = stash_parity;

    // next ready
    #(drive_delay);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    case (ready_mode)
      READY_HIGH: stash_ready = 1'b1;
      READY_RANDOM: stash_ready = (random_state % 100) < ready_percent;
      default: stash_ready = 1'b0;
    endcase
  end

endmodule
