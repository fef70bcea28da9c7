// AXI4-Lite master for the bench
`timescale 1ns / 1fs

module axil_master (
  input  logic clock,
  output logic awvalid,
  input  logic awready,
  output logic [15:0] awaddr,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [15:0] araddr,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp
);

  // orders of the write address and data
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  real drive_delay = 0.2;
  int timeout_cycles = 3000;
  int errors = 0;
  int writes = 0;
  int reads = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %t axil: %s", $time, text);
  endtask

  // address channel of a write
  task automatic write_address(input logic [15:0] address, input int delay);
    int waited;
    repeat (delay) @(posedge clock);
    #(drive_delay);
    awvalid = 1'b1;
    awaddr = address;
    waited = 0;
    forever begin
      @(posedge clock);
      if (awready) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("no awready for %h", address));
        break;
      end
    end
    #(drive_delay);
    awvalid = 1'b0;
    awaddr = 16'hDEAD;
  endtask

  // data channel of a write
  task automatic write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int waited;
    repeat (delay) @(posedge clock);
    #(drive_delay);
    wvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    waited = 0;
    forever begin
      @(posedge clock);
      if (wready) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail("no wready");
        break;
      end
    end
    #(drive_delay);
    wvalid = 1'b0;
    wdata = ~data;
    wstrb = '0;
  endtask

  // response of a write, with bready held low for a while
  task automatic write_response(input int hold);
    int waited;
    waited = 0;
    #(drive_delay);
    bready = (hold == 0);
    forever begin
      @(posedge clock);
      if (bvalid && bready) begin
        if (bresp != 2'b00) begin
          fail($sformatf("bresp %b", bresp));
        end
        break;
      end
      waited++;
      if (waited >= hold && !bready) begin
        #(drive_delay);
        bready = 1'b1;
      end
      if (waited > timeout_cycles) begin
        fail("no bvalid");
        break;
      end
    end
    #(drive_delay);
    bready = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int order = ORDER_TOGETHER, input int hold = 0);
    int address_delay;
    int data_delay;
    address_delay = (order == ORDER_DATA_FIRST) ? 2 : 0;
    data_delay = (order == ORDER_ADDRESS_FIRST) ? 2 : 0;
    fork
      write_address(address, address_delay);
      write_data(data, strobe, data_delay);
      write_response(hold);
    join
    writes++;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, input int hold = 0);
    int waited;
    #(drive_delay);
    arvalid = 1'b1;
    araddr = address;
    waited = 0;
    forever begin
      @(posedge clock);
      if (arready) begin
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("no arready for %h", address));
        break;
      end
    end
    #(drive_delay);
    arvalid = 1'b0;
    araddr = 16'hBEEF;
    rready = (hold == 0);
    waited = 0;
    data = '0;
    forever begin
      @(posedge clock);
      if (rvalid && rready) begin
        data = rdata;
        if (rresp != 2'b00) begin
          fail($sformatf("rresp %b", rresp));
        end
        break;
      end
      waited++;
      if (waited >= hold && !rready) begin
        #(drive_delay);
        rready = 1'b1;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("no rvalid for %h", address));
        break;
      end
    end
    #(drive_delay);
    rready = 1'b0;
    reads++;
  endtask

  // bvalid and rvalid hold until taken
  logic last_bvalid = 1'b0;
  logic last_bready = 1'b0;
  logic last_rvalid = 1'b0;
  logic last_rready = 1'b0;
  logic [31:0] last_rdata = '0;
  bit protocol_check = 1'b0;

  always @(posedge clock) begin
    if (protocol_check) begin
      if (last_bvalid && !last_bready && !bvalid) begin
        fail("bvalid dropped without a handshake");
      end
      if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata)) begin
        fail("rvalid or rdata changed without a handshake");
      end
    end
    last_bvalid = bvalid;
    last_bready = bready;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
  end

endmodule
