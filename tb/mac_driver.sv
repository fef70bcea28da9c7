// MAC receive stream driver for the bench
`timescale 1ns / 1fs

module mac_driver #(
  parameter int LANE = 0
) (
  input  logic clock,
  input  longint core_edges,
  output logic tvalid,
  output logic [63:0] tdata,
  output logic [7:0] tkeep,
  output logic tlast,
  output logic tuser,
  output logic [1:0] tparity,
  output logic [63:0] tstamp,
  output logic [1:0] tstamp_parity
);

  import mdi_model::*;
  import mdi_bench::*;

  real drive_delay = 0.3;
  beat_t driven;
  longint delivered[int];
  // the port register takes a beat at one edge and the FIFO storage at the next
  int registered_tag = -1;
  longint mac_edges = 0;
  longint beats_written = 0;
  longint last_write_edge = 0;
  logic [63:0] idle_state = 64'h1234_5678_9ABC_DEF1;

  initial begin
    driven.valid = 1'b0;
    driven.tag = -1;
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
    tparity = '0;
    tstamp = '0;
    tstamp_parity = '0;
  end

  function automatic bit idle();
    return lane_feed::beats[LANE].size() == 0 && !driven.valid;
  endfunction

  // record the written beat, then drive the next one
  always @(posedge clock) begin
    mac_edges++;
    if (registered_tag >= 0) begin
      delivered[registered_tag] = core_edges;
    end
    registered_tag = -1;
    if (driven.valid) begin
      beats_written++;
      last_write_edge = mac_edges;
      registered_tag = driven.tag;
    end
    #(drive_delay);
    if (lane_feed::beats[LANE].size() > 0) begin
      driven = lane_feed::beats[LANE].pop_front();
    end else begin
      driven.valid = 1'b0;
      driven.tag = -1;
    end
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 7);
    idle_state = idle_state ^ (idle_state << 17);
    if (driven.valid) begin
      tvalid = 1'b1;
      tdata = driven.data;
      tkeep = driven.keep;
      tlast = driven.last;
      tuser = driven.user;
      tparity = driven.parity;
      tstamp = driven.stamp;
      tstamp_parity = driven.stamp_parity;
    end else begin
      tvalid = 1'b0;
      tdata = idle_state;
      tkeep = idle_state[7:0];
      tlast = idle_state[8];
      tuser = idle_state[9];
      tparity = idle_state[11:10];
      tstamp = ~idle_state;
      tstamp_parity = idle_state[13:12];
    end
  end

endmodule
