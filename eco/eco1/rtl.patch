Release 1.4 (metal-only fix eco1): the staging buffer's line_dropped flag in
UNIT_ERROR (0x0310), its interrupt on IRQ_STATUS bit 6, and the identifier's
metal revision 0x02. Applied by make to a copy of rtl/ (patch -p1).

--- a/rtl/mdi_pkg.sv
+++ b/rtl/mdi_pkg.sv
@@ -58,7 +58,7 @@
   localparam logic [15:0] REG_SESSION_BASE0 = 16'h0014;
   localparam logic [15:0] REG_SESSION_BASE1 = 16'h0018;
   localparam logic [15:0] REG_SCRATCH = 16'h001C;
-  localparam logic [31:0] BLOCK_ID = 32'h4D44_4901;
+  localparam logic [31:0] BLOCK_ID = 32'h4D44_4902;
 
   localparam logic [15:0] ARBITER_BASE = 16'h0100;
   localparam logic [15:0] FILTER_BASE = 16'h0200;
--- a/rtl/stage_buffer.sv
+++ b/rtl/stage_buffer.sv
@@ -48,6 +48,7 @@
   localparam logic [15:0] ADDRESS_STAGED = STAGE_BASE + 16'(UNIT_COUNTER0);
   localparam logic [15:0] ADDRESS_DROPPED = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'h0004;
   localparam logic [15:0] ADDRESS_IN_USE = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'h0008;
+  localparam logic [15:0] ADDRESS_ERROR = STAGE_BASE + 16'(UNIT_ERROR);
 
   // alternate write and read cycles from reset
   logic phase_odd;
@@ -340,10 +341,26 @@
     end
   end
 
+  // Flag a line dropped while full: set by the registered drop, sticky,
+  // cleared by writing 1 to bit 0 of UNIT_ERROR; a drop in the cycle of
+  // the clear wins, so that no drop goes unflagged
+  logic line_dropped;
+
+  always_ff @(posedge clock) begin
+    if (!reset_n) begin
+      line_dropped <= 1'b0;
+    end else if (drop_valid) begin
+      line_dropped <= 1'b1;
+    end else if (reg_write && reg_address == ADDRESS_ERROR && reg_write_data[0]) begin
+      line_dropped <= 1'b0;
+    end
+  end
+
   // read the registers
   always_comb begin
     reg_read_data = '0;
     case (reg_address)
+      ADDRESS_ERROR: reg_read_data[0] = line_dropped;
       ADDRESS_STAGED: reg_read_data[COUNTER_BITS-1:0] = staged_count;
       ADDRESS_DROPPED: reg_read_data[COUNTER_BITS-1:0] = dropped_count;
       ADDRESS_IN_USE: reg_read_data[SLOT_BITS:0] = slots_in_use;
@@ -351,8 +368,8 @@
     endcase
   end
 
-  // raise no interrupt: no error flags are defined
-  assign irq = 1'b0;
+  // interrupt: the line-dropped flag
+  assign irq = line_dropped;
 
   // check the handshakes that the buffer relies on
   always_ff @(posedge clock) begin
