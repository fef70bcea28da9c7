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
  output logic outputs_enabled,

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

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ_FIRST,
    BUS_READ_SECOND,
    BUS_WRITE
  } bus_step_t;

  // delay the reset by two flops for all state
  logic state_reset_n;

  sync_cell #(
    .WIDTH(1)
  ) u_reset_delay (
    .clock(clock),
    .data_in(reset_n),
    .data_out(state_reset_n)
  );

  // Hold the handshake outputs low from the reset assertion on, and until
  // the delayed reset has cleared their registers: after a core reset the
  // first cfg_clk edges release reset_n before those registers are reset.
  logic awready_register;
  logic wready_register;
  logic arready_register;
  logic bvalid_register;
  logic rvalid_register;
  logic irq_register;

  assign outputs_enabled = reset_n && state_reset_n;
  assign axil_awready = awready_register && outputs_enabled;
  assign axil_wready = wready_register && outputs_enabled;
  assign axil_arready = arready_register && outputs_enabled;
  assign axil_bvalid = bvalid_register && outputs_enabled;
  assign axil_rvalid = rvalid_register && outputs_enabled;
  assign axil_irq = irq_register && outputs_enabled;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  logic address_take;
  logic data_take;
  logic read_take;
  logic response_take;
  logic read_response_take;

  assign address_take = axil_awvalid && axil_awready;
  assign data_take = axil_wvalid && axil_wready;
  assign read_take = axil_arvalid && axil_arready;
  assign response_take = axil_bvalid && axil_bready;
  assign read_response_take = axil_rvalid && axil_rready;

  // hold one write and one read until their responses are taken
  logic write_address_held;
  logic write_data_held;
  logic read_address_held;
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [15:2] read_address;

  assign write_address_held_next = address_take || (write_address_held && !response_take);
  assign write_data_held_next = data_take || (write_data_held && !response_take);
  assign read_address_held_next = read_take || (read_address_held && !read_response_take);

  always_ff @(posedge clock) begin
    if (!state_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready_register <= 1'b0;
      wready_register <= 1'b0;
      arready_register <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      awready_register <= !write_address_held_next;
      wready_register <= !write_data_held_next;
      arready_register <= !read_address_held_next;
    end
  end

  // drop the byte offset: registers are words
  always_ff @(posedge clock) begin
    if (address_take) begin
      write_address <= axil_awaddr[15:2];
    end
    if (data_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
    if (read_take) begin
      read_address <= axil_araddr[15:2];
    end
  end

  // serve the own registers from the register bus
  logic [NUM_LANES+3:0] irq_enable;
  logic [31:0] scratch;
  logic [31:0] own_read_data;
  logic [31:0] bus_read_data;

  always_ff @(posedge clock) begin
    if (!state_reset_n) begin
      block_enable <= 1'b0;
      irq_enable <= '0;
      session_base <= '0;
      scratch <= '0;
    end else if (reg_write) begin
      case (reg_address)
        REG_CONTROL: block_enable <= reg_write_data[0];
        REG_IRQ_ENABLE: irq_enable <= reg_write_data[NUM_LANES+3:0];
        REG_SESSION_BASE0: session_base[0] <= reg_write_data[8:0];
        REG_SESSION_BASE1: session_base[1] <= reg_write_data[8:0];
        REG_SCRATCH: scratch <= reg_write_data;
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (reg_address)
      REG_ID: own_read_data = BLOCK_ID;
      REG_CONTROL: own_read_data = 32'(block_enable);
      REG_STATUS: own_read_data = 32'(sweep_done);
      REG_IRQ_STATUS: own_read_data = 32'(unit_irq);
      REG_IRQ_ENABLE: own_read_data = 32'(irq_enable);
      REG_SESSION_BASE0: own_read_data = 32'(session_base[0]);
      REG_SESSION_BASE1: own_read_data = 32'(session_base[1]);
      REG_SCRATCH: own_read_data = scratch;
      default: own_read_data = '0;
    endcase
  end

  assign bus_read_data = own_read_data | reg_read_data;

  // keep the unwritten bytes of a partial write
  logic [31:0] merged_data;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merged_data[8 * byte_index +: 8] = write_strobe[byte_index] ? write_data[8 * byte_index +: 8] : bus_read_data[8 * byte_index +: 8];
    end
  end

  // run one bus access at a time, a pending write before a read
  bus_step_t bus_step;
  logic [15:2] bus_word;
  logic bus_merge;
  logic write_pending;
  logic read_pending;
  logic start_write;
  logic start_merge;
  logic start_read;
  logic skip_write;
  logic finish_merge;
  logic finish_read;

  assign write_pending = write_address_held && write_data_held && !bvalid_register;
  assign read_pending = read_address_held && !rvalid_register;
  assign start_write = bus_step == BUS_IDLE && write_pending && write_strobe == 4'hF;
  assign skip_write = bus_step == BUS_IDLE && write_pending && write_strobe == 4'h0;
  assign start_merge = bus_step == BUS_IDLE && write_pending && !start_write && !skip_write;
  assign start_read = bus_step == BUS_IDLE && !write_pending && read_pending;
  assign finish_merge = bus_step == BUS_READ_SECOND && bus_merge;
  assign finish_read = bus_step == BUS_READ_SECOND && !bus_merge;

  always_ff @(posedge clock) begin
    if (!state_reset_n) begin
      bus_step <= BUS_IDLE;
      bus_merge <= 1'b0;
      reg_write <= 1'b0;
      bus_word <= '0;
      bvalid_register <= 1'b0;
      rvalid_register <= 1'b0;
    end else begin
      reg_write <= start_write || finish_merge;
      if (start_write || start_merge) begin
        bus_word <= write_address;
      end else if (start_read) begin
        bus_word <= read_address;
      end
      if (start_merge || start_read) begin
        bus_merge <= start_merge;
      end
      case (bus_step)
        BUS_IDLE: begin
          if (start_write) begin
            bus_step <= BUS_WRITE;
          end else if (start_merge || start_read) begin
            bus_step <= BUS_READ_FIRST;
          end
        end
        BUS_READ_FIRST: bus_step <= BUS_READ_SECOND;
        BUS_READ_SECOND: bus_step <= bus_merge ? BUS_WRITE : BUS_IDLE;
        BUS_WRITE: bus_step <= BUS_IDLE;
      endcase
      if (bus_step == BUS_WRITE || skip_write) begin
        bvalid_register <= 1'b1;
      end else if (response_take) begin
        bvalid_register <= 1'b0;
      end
      if (finish_read) begin
        rvalid_register <= 1'b1;
      end else if (read_response_take) begin
        rvalid_register <= 1'b0;
      end
    end
  end

  assign reg_address = {bus_word, 2'b00};

  always_ff @(posedge clock) begin
    if (start_write) begin
      reg_write_data <= write_data;
    end else if (finish_merge) begin
      reg_write_data <= merged_data;
    end
    if (finish_read) begin
      axil_rdata <= bus_read_data;
    end
  end

  // raise the interrupt from enabled unit flags
  always_ff @(posedge clock) begin
    if (!state_reset_n) begin
      irq_register <= 1'b0;
    end else begin
      irq_register <= |(unit_irq & irq_enable);
    end
  end

endmodule
