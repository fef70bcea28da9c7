// Configuration registers

module cfg_regs
  import mdi_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // AXI4-Lite slave
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [15:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_irq,

  // register bus toward the core units
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  // status and control
  input  logic sweep_done,
  input  logic [NUM_LANES+3:0] unit_irq,
  output logic block_enable,
  output logic [1:0][8:0] session_base
);

  // stub: ports only, until the unit is written
  assign axil_awready = '0;
  assign axil_wready = '0;
  assign axil_bvalid = '0;
  assign axil_bresp = '0;
  assign axil_arready = '0;
  assign axil_rvalid = '0;
  assign axil_rdata = '0;
  assign axil_rresp = '0;
  assign axil_irq = '0;
  assign reg_write = '0;
  assign reg_address = '0;
  assign reg_write_data = '0;
  assign block_enable = '0;
  assign session_base = '0;

endmodule
