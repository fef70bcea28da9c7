Release 1.4 (metal-only fix eco1): the run +test=drop_flag for the staging
buffer's line_dropped flag, its interrupt and the identifier, and 0x0314 in
place of the staging buffer's UNIT_ERROR among the unmapped addresses of
+test=config. Applied by make to a copy of tb/ after rtl.patch (patch -p1).

--- a/tb/loggia_mdi_tb.sv
+++ b/tb/loggia_mdi_tb.sv
@@ -939,6 +939,7 @@
       "config": run_config();
       "resets": run_resets();
       "lanes": run_lanes();
+      "drop_flag": run_drop_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2360,7 +2361,7 @@
   task automatic run_config();
     logic [31:0] value;
     logic [31:0] read_value;
-    logic [15:0] unmapped[$] = '{16'h0020, 16'h00FC, 16'h0114, 16'h0218, 16'h0310, 16'h0800, 16'h0F00, 16'h1030,
+    logic [15:0] unmapped[$] = '{16'h0020, 16'h00FC, 16'h0114, 16'h0218, 16'h0314, 16'h0800, 16'h0F00, 16'h1030,
                                   QUEUE_BASE + 16'(NUM_QUEUES) * QUEUE_STRIDE, 16'h111C, 16'h2000, 16'hFFFC};
     reset_all(0, 1'b0);
 
@@ -2385,7 +2386,7 @@
     end
     reg_expect(ARBITER_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "arbiter flags reset");
     reg_expect(FILTER_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "filter flags reset");
-    reg_expect(STAGE_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "stage flags");
+    reg_expect(STAGE_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "stage flags reset");
     reg_expect(INJECTOR_BASE + 16'(UNIT_ERROR), 32'h0, 32'hFFFF_FFFF, "injector flags reset");
     reg_expect(STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8, 32'h0, 32'hFFFF_FFFF, "slots in use reset");
     for (int q = 0; q < NUM_QUEUES; q++) begin
@@ -3757,6 +3758,571 @@
     fifo_case(3, 24, 12);
   endtask
 
+  // -------------------------------------------------------------------------
+  // staging drop flag
+
+  // the identifier of release 1.4, typed in because the package's value follows the RTL
+  localparam logic [31:0] RELEASE_ID = 32'h4D44_4902;
+  localparam logic [15:0] STAGE_FLAGS = STAGE_BASE + 16'(UNIT_ERROR);
+  localparam logic [15:0] STAGE_DROPPED = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4;
+  localparam logic [15:0] STAGE_IN_USE = STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd8;
+  localparam int DROP_QUEUE = 3;
+
+  // The flag is set at the edge at which the dropped line would have been written into a slot,
+  // always a cfg_clk edge, and axil_irq rises at the next one, the first at least 9 edges after
+  // the lane reads the last beat of a one-message frame. Without delays the cfg_clk register
+  // takes the flag at the edge that sets it, so the simulation shows the rise 2 edges earlier.
+  localparam int READ_TO_IRQ_EDGES = 7;
+
+  // drops that the staging buffer has counted since the last counter clear
+  int stage_drops = 0;
+
+  // axil_irq and the register bus, by core edge
+  longint irq_rise_edge = -1;
+  longint irq_fall_edge = -1;
+  int irq_rises = 0;
+  int irq_falls = 0;
+  bit irq_level = 1'b0;
+  longint cfg_edge = -1;
+  longint write_taken_edge = -1;
+  longint rvalid_edge = -1;
+  longint read_taken_edge = -1;
+  bit rvalid_last = 1'b0;
+
+  always @(posedge core_clk) begin
+    #(core_period / 4.0);
+    if (axil_irq === 1'b1 && !irq_level) begin
+      irq_rise_edge = core_edges;
+      irq_rises++;
+    end else if (axil_irq !== 1'b1 && irq_level) begin
+      irq_fall_edge = core_edges;
+      irq_falls++;
+    end
+    irq_level = (axil_irq === 1'b1);
+  end
+
+  // handshakes as sampled at the edge, stamped once the edge count has moved on
+  always @(posedge cfg_clk_out) begin
+    bit write_taken;
+    bit read_shown;
+    bit read_taken;
+    write_taken = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready);
+    read_shown = axil_rvalid && !rvalid_last;
+    read_taken = axil_rvalid && axil_rready;
+    rvalid_last = axil_rvalid && !axil_rready;
+    #(core_period / 4.0);
+    cfg_edge = core_edges;
+    if (write_taken) begin
+      write_taken_edge = core_edges;
+    end
+    if (read_shown) begin
+      rvalid_edge = core_edges;
+    end
+    if (read_taken) begin
+      read_taken_edge = core_edges;
+    end
+  end
+
+  // first cfg_clk_out edge at or after a core edge
+  function automatic longint cfg_edge_from(input longint core_edge);
+    return ((core_edge - cfg_edge) % 2 == 0) ? core_edge : core_edge + 1;
+  endfunction
+
+  // a packet of one or more messages for DROP_QUEUE, on a session of the lane's own
+  function automatic mdi_frame drop_packet(input int lane, input int count, input int length = 12);
+    logic [6:0] session_low;
+    session_low = 7'h30 + 7'(lane);
+    return env.packet_with_id(lane, session_low, env.sequence_of(env.channel_of(lane, session_low)), count,
+                              env.id_for_queue(DROP_QUEUE), length);
+  endfunction
+
+  task automatic send_lines(input int lane, input int count);
+    void'(env.launch(drop_packet(lane, count), 0, 1'b0));
+    while (!ports_idle()) begin
+      wait_core(4);
+    end
+    wait_core(40);
+  endtask
+
+  task automatic expect_stage(input logic [31:0] flags, input string what);
+    reg_expect(STAGE_FLAGS, flags, 32'hFFFF_FFFF, {what, ": UNIT_ERROR of the staging buffer"});
+    reg_expect(REG_IRQ_STATUS, {31'b0, flags[0]} << 6, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
+  endtask
+
+  task automatic expect_drops(input string what);
+    reg_expect(STAGE_DROPPED, 32'(stage_drops), 32'hFFFF_FFFF, {what, ": lines dropped while full"});
+    reg_expect(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'(stage_drops), 32'hFFFF_FFFF,
+               {what, ": RING_DROPS"});
+  endtask
+
+  // Stall the stash port and fill every slot. The injector holds a few lines in front of the
+  // port, so the count is topped up until all 64 slots are in use.
+  task automatic fill_staging(input int lane);
+    logic [31:0] used;
+    u_sink.ready_mode = 2;
+    for (int round = 0; round < 4; round++) begin
+      reg_read(STAGE_IN_USE, used);
+      if (used == STAGE_SLOTS) begin
+        $display("drop_flag: %0d slots in use after %0d rounds", used, round);
+        return;
+      end
+      send_lines(lane, STAGE_SLOTS - int'(used));
+    end
+    fail($sformatf("staging buffer not full after four rounds, %0d slots in use", used));
+  endtask
+
+  // One line for a full buffer, from a frame of one message. Returns the edge at which the lane
+  // reads the frame's last beat.
+  task automatic drop_line(input int lane, input int length, output longint read);
+    mdi_frame frame;
+    frame_plan plan;
+    frame = drop_packet(lane, 1, length);
+    plan = env.launch(frame, 0, 1'b0);
+    while (!ports_idle()) begin
+      wait_core(2);
+    end
+    wait_core(24);
+    read = read_edge(frame, plan.parse.complete_end[0] / 8);
+    stage_drops++;
+  endtask
+
+  // a drop with axil_irq enabled, timed from the read of the frame's last beat
+  task automatic timed_drop(input int lane, input int length, ref int shortest, ref int longest);
+    longint read;
+    longint expected;
+    int rises;
+    rises = irq_rises;
+    drop_line(lane, length, read);
+    expected = cfg_edge_from(read + READ_TO_IRQ_EDGES);
+    if (irq_rises != rises + 1 || irq_rise_edge != expected) begin
+      fail($sformatf("drop of a %0d-byte message on lane %0d read at %0d: axil_irq rose %0d times, last at %0d, expected once at %0d",
+                     length, lane, read, irq_rises - rises, irq_rise_edge, expected));
+    end else begin
+      if (irq_rise_edge - read < shortest) shortest = int'(irq_rise_edge - read);
+      if (irq_rise_edge - read > longest) longest = int'(irq_rise_edge - read);
+    end
+  endtask
+
+  // write 1 to clear with axil_irq enabled; returns the edges from the write to the fall
+  task automatic timed_clear(output int edges);
+    int falls;
+    falls = irq_falls;
+    reg_write(STAGE_FLAGS, 32'h1);
+    wait_core(16);
+    edges = int'(irq_fall_edge - write_taken_edge);
+    if (irq_falls != falls + 1 || axil_irq !== 1'b0) begin
+      fail($sformatf("clear: axil_irq fell %0d times and is %b", irq_falls - falls, axil_irq));
+    end
+  endtask
+
+  // axil_irq must not move while the flag is set and bit 6 masked, or while the flag is clear
+  task automatic expect_irq_still(input logic level, input int rises, input int falls, input string what);
+    if (axil_irq !== level || irq_rises != rises || irq_falls != falls) begin
+      fail($sformatf("%s: axil_irq %b, %0d rises and %0d falls, expected %b with none", what, axil_irq,
+                     irq_rises - rises, irq_falls - falls, level));
+    end
+  endtask
+
+  // The clear is placed against a drop whose edge follows from the read of its frame's last
+  // beat. The last beat's storage write is a whole number of mac_clk periods after the first
+  // beat's, so the read is known some twenty edges ahead. A write is applied at both core edges
+  // of its cfg_clk cycle, and the clear alone makes axil_irq fall at the second. offset counts
+  // cfg_clk cycles from the edge that takes the drop to that second edge, so at offset 0 the
+  // drop meets the clear.
+  task automatic clear_against_drop(input int lane, input int offset, input int clear_edges, input string what);
+    mdi_frame frame;
+    frame_plan plan;
+    int last_beat;
+    int rises;
+    int falls;
+    real first_time;
+    real last_time;
+    longint read;
+    longint predicted;
+    longint drop_edge;
+    longint clear_edge;
+    longint write_edge;
+    logic [31:0] value;
+    frame = drop_packet(lane, 1, 12);
+    plan = env.launch(frame, 0, 1'b0);
+    last_beat = plan.parse.complete_end[0] / 8;
+    while (delivered_edge(lane, frame.frame_id * 4096) < 0) begin
+      @(posedge mac_clk);
+      #(0.01);
+    end
+    first_time = $realtime - 0.01;
+    last_time = first_time + real'(last_beat) * mac_period;
+    predicted = longint'($floor(last_time / core_period + 0.5)) + crossing_edges;
+    drop_edge = cfg_edge_from(predicted + READ_TO_IRQ_EDGES);
+    clear_edge = drop_edge + 2 * offset;
+    write_edge = clear_edge - clear_edges;
+    if (write_edge - 2 <= core_edges + 1) begin
+      fail($sformatf("%s: the write for a clear at %0d cannot be placed from %0d", what, clear_edge, core_edges));
+      return;
+    end
+
+    // present the write after the cfg_clk edge ahead of the one that takes it
+    wait_core(int'(write_edge - 2 - core_edges));
+    #(0.1);
+    rises = irq_rises;
+    falls = irq_falls;
+    fork
+      axil_write(STAGE_FLAGS, 32'h1);
+      begin
+        while (!ports_idle()) begin
+          wait_core(2);
+        end
+        wait_core(24);
+      end
+    join
+    stage_drops++;
+    read = read_edge(frame, last_beat);
+    reg_read(STAGE_FLAGS, value);
+    $display("drop_flag: %s: drop taken at %0d, clear at %0d, flag %0d, %0d falls and %0d rises of axil_irq", what,
+             drop_edge, clear_edge, value[0], irq_falls - falls, irq_rises - rises);
+    if (read != predicted || write_taken_edge != write_edge) begin
+      fail($sformatf("%s: the read came at %0d and the write at %0d, placed for %0d and %0d", what, read,
+                     write_taken_edge, predicted, write_edge));
+      return;
+    end
+
+    // drop, then clear: the flag ends clear; clear, then drop: axil_irq dips and the flag ends set
+    if (offset > 0) begin
+      if (value != 32'h0 || irq_falls != falls + 1 || irq_fall_edge != clear_edge || irq_rises != rises) begin
+        fail($sformatf("%s: flag %h, axil_irq fell %0d times, last at %0d (expected once at %0d), and rose %0d times",
+                       what, value, irq_falls - falls, irq_fall_edge, clear_edge, irq_rises - rises));
+      end
+    end else if (offset < 0) begin
+      if (value != 32'h1 || irq_falls != falls + 1 || irq_fall_edge != clear_edge || irq_rises != rises + 1 ||
+          irq_rise_edge != drop_edge) begin
+        fail($sformatf("%s: flag %h, axil_irq fell %0d times, last at %0d (expected once at %0d), and rose %0d times, last at %0d (expected once at %0d)",
+                       what, value, irq_falls - falls, irq_fall_edge, clear_edge, irq_rises - rises, irq_rise_edge,
+                       drop_edge));
+      end
+    end else if (value != 32'h1 || axil_irq !== 1'b1) begin
+      fail($sformatf("%s, edge %0d: flag %h, axil_irq %b after %0d falls", what, drop_edge, value, axil_irq,
+                     irq_falls - falls));
+    end
+    if (value != 32'h1) begin
+      drop_line(lane, 12, read);
+      wait_core(8);
+    end
+  endtask
+
+  // A read of the flag held with rready low while a drop, or a clear, changes the flag. The read
+  // returns what it first presented, and axil_rdata must not move while it is held (the AXI4-Lite
+  // master checks that at every edge).
+  task automatic held_read(input bit by_drop, input string what);
+    logic [31:0] value;
+    logic [31:0] presented;
+    longint change_edge;
+    int rises;
+    int falls;
+    reg_read(STAGE_FLAGS, presented);
+    wait_core(2);
+    rises = irq_rises;
+    falls = irq_falls;
+    rvalid_edge = -1;
+    fork
+      axil_read(STAGE_FLAGS, value, 48);
+      begin
+        while (rvalid_edge < 0) begin
+          @(posedge cfg_clk_out);
+          #(core_period / 2.0);
+        end
+        if (by_drop) begin
+          longint read;
+          drop_line(2, 12, read);
+        end else begin
+          reg_write(STAGE_FLAGS, 32'h1);
+        end
+      end
+    join
+    wait_core(2);
+    change_edge = by_drop ? irq_rise_edge : irq_fall_edge;
+    if ((by_drop ? irq_rises - rises : irq_falls - falls) != 1 || change_edge <= rvalid_edge ||
+        change_edge >= read_taken_edge) begin
+      fail($sformatf("%s: the flag did not change while the read was held (axil_irq edge %0d, rvalid from %0d, taken at %0d)",
+                     what, change_edge, rvalid_edge, read_taken_edge));
+    end
+    if (value != presented) begin
+      fail($sformatf("%s: read held from %0d to %0d returns %h, first presented %h", what, rvalid_edge, read_taken_edge,
+                     value, presented));
+    end
+    expect_stage(by_drop ? 32'h1 : 32'h0, {what, ", after the held read"});
+  endtask
+
+  // each case reports its own first failure, and its loops stop there
+  int case_errors = 0;
+
+  task automatic drop_case(input string name);
+    $display("drop_flag: %s", name);
+    case_errors = errors;
+  endtask
+
+  function automatic bit case_failed();
+    return errors > case_errors;
+  endfunction
+
+  task automatic run_drop_flag();
+    logic [31:0] value;
+    longint read;
+    longint reset_edge;
+    int shortest;
+    int longest;
+    int clear_edges;
+    int rises;
+    int falls;
+    reset_all();
+    configure_block(4096, 16);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    drop_case("identifier");
+    reg_expect(REG_ID, RELEASE_ID, 32'hFFFF_FFFF, "ID of release 1.4");
+
+    // a disabled ring drops in the injector, which counts on the queue but is no staging drop
+    drop_case("reset value, and a drop in the injector");
+    expect_stage(32'h0, "after reset");
+    reg_write(STAGE_FLAGS, 32'hFFFF_FFFF);
+    expect_stage(32'h0, "after writing ones");
+    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h0);
+    send_lines(0, 2);
+    reg_expect(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'd2, 32'hFFFF_FFFF,
+               "RING_DROPS after two lines for a disabled ring");
+    reg_expect(STAGE_DROPPED, 32'h0, 32'hFFFF_FFFF, "lines dropped while full, after drops in the injector");
+    expect_stage(32'h0, "after drops in the injector");
+    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_CONTROL), 32'h1);
+    reg_write(QUEUE_BASE + 16'(DROP_QUEUE) * QUEUE_STRIDE + 16'(RING_DROPS), 32'h0);
+
+    // every slot taken and still no drop, then one drop with every interrupt enabled but bit 6
+    drop_case("a drop while full");
+    fill_staging(1);
+    stage_drops = 0;
+    expect_drops("full, ahead of any drop");
+    expect_stage(32'h0, "full, ahead of any drop");
+    reg_write(REG_IRQ_ENABLE, 32'hBF);
+    rises = irq_rises;
+    falls = irq_falls;
+    drop_line(0, 12, read);
+    expect_drops("one drop");
+    expect_stage(32'h1, "one drop");
+    wait_core(8);
+    expect_irq_still(1'b0, rises, falls, "a drop with IRQ_ENABLE bit 6 clear");
+
+    drop_case("axil_irq and IRQ_ENABLE bit 6");
+    expect_stage(32'h1, "flag for the interrupt");
+    reg_write(REG_IRQ_ENABLE, 32'h40);
+    wait_core(8);
+    if (axil_irq !== 1'b1 || irq_rises != rises + 1) begin
+      fail($sformatf("axil_irq %b after IRQ_ENABLE bit 6 is set over a set flag", axil_irq));
+    end
+    reg_write(REG_IRQ_ENABLE, 32'hBF);
+    wait_core(8);
+    if (axil_irq !== 1'b0 || irq_falls != falls + 1) begin
+      fail($sformatf("axil_irq %b after IRQ_ENABLE bit 6 is cleared over a set flag", axil_irq));
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h40);
+    wait_core(8);
+
+    // writes of 0 to bit 0 keep the flag, whatever the other bits, and a 1 clears it
+    drop_case("write 1 to clear");
+    expect_stage(32'h1, "flag to clear");
+    reg_write(STAGE_FLAGS, 32'h0);
+    expect_stage(32'h1, "after writing 0");
+    reg_write(STAGE_FLAGS, 32'hFFFF_FFFE);
+    expect_stage(32'h1, "after writing FFFFFFFE");
+    timed_clear(clear_edges);
+    expect_stage(32'h0, "after writing 1");
+    if (!case_failed()) begin
+      $display("drop_flag: axil_irq fell %0d edges after the clear was taken", clear_edges);
+    end
+
+    // drops from frames of one message, of every length, on every lane and at both cfg_clk alignments
+    drop_case("timed drops");
+    shortest = 1000;
+    longest = -1;
+    for (int t = 0; t < 26 && !case_failed(); t++) begin
+      int lengths[13] = '{12, 48, 13, 14, 19, 20, 21, 26, 27, 33, 40, 47, 12};
+      int edges;
+      wait_core(t % 7);
+      timed_drop(t % NUM_LANES, lengths[t % 13], shortest, longest);
+      timed_clear(edges);
+      if (edges != clear_edges) begin
+        fail($sformatf("clear %0d: axil_irq fell %0d edges after the write was taken, %0d before", t, edges,
+                       clear_edges));
+      end
+    end
+    expect_drops("after the timed drops");
+    if (!case_failed()) begin
+      $display("drop_flag: axil_irq rose %0d to %0d edges after the read of the last beat", shortest, longest);
+      if (longest - shortest != 1) begin
+        fail($sformatf("timed drops reached one cfg_clk alignment only (%0d to %0d edges)", shortest, longest));
+      end
+    end
+
+    // a write of some bytes writes the others back as read, so bit 0 clears a set flag
+    drop_case("partial strobes");
+    drop_line(1, 12, read);
+    expect_stage(32'h1, "flag for the strobes");
+    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0000);
+    expect_stage(32'h1, "after a write with no strobe");
+    axil_write(STAGE_FLAGS, 32'hFFFF_FF00, 4'b0001);
+    expect_stage(32'h1, "after strobes 0001 with bit 0 = 0");
+    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0001);
+    expect_stage(32'h0, "after strobes 0001 with bit 0 = 1");
+    axil_write(STAGE_FLAGS, 32'hFFFF_FFFF, 4'b0010);
+    expect_stage(32'h0, "after strobes 0010 over a clear flag");
+    drop_line(1, 12, read);
+    expect_stage(32'h1, "flag for strobes 0010");
+    axil_write(STAGE_FLAGS, 32'h0000_0000, 4'b0010);
+    expect_stage(32'h0, "after strobes 0010 over a set flag, bit 0 written back as read");
+    drop_line(1, 12, read);
+    axil_write(STAGE_FLAGS, 32'h0000_0000, 4'b1110);
+    expect_stage(32'h0, "after strobes 1110 over a set flag, bit 0 written back as read");
+    drop_line(1, 12, read);
+    axil_write(STAGE_FLAGS + 16'd1, 32'h0000_0001, 4'b0001);
+    expect_stage(32'h0, "after strobes 0001 through address bits 1:0");
+
+    drop_case("reads held while the flag changes");
+    held_read(1'b1, "read held over a drop");
+    if (!case_failed()) begin
+      held_read(1'b0, "read held over a clear");
+    end
+
+    // The clear falls from two cfg_clk cycles before the edge that takes the drop to two after.
+    // In the middle one the drop's edge is the clear's second edge.
+    drop_case("clears against drops");
+    drop_line(3, 12, read);
+    wait_core(8);
+    for (int offset = -2; offset <= 2 && !case_failed(); offset++) begin
+      for (int lane = 0; lane < NUM_LANES && !case_failed(); lane += 3) begin
+        string what;
+        what = (offset == 0) ? $sformatf("clear and drop at one edge, lane %0d", lane) :
+               $sformatf("clear %0d cfg_clk cycle%s %s the drop, lane %0d", (offset < 0) ? -offset : offset,
+                         (offset * offset > 1) ? "s" : "", (offset < 0) ? "before" : "after", lane);
+        clear_against_drop(lane, offset, clear_edges, what);
+      end
+    end
+    expect_drops("after the clears against drops");
+
+    // cfg_rst_n: axil_irq falls at once and stays low, since IRQ_ENABLE returns to 0, while the
+    // flag, a core register, stays set
+    drop_case("configuration reset");
+    expect_stage(32'h1, "flag ahead of the configuration reset");
+    @(posedge cfg_clk_out);
+    #(0.1);
+    rises = irq_rises;
+    falls = irq_falls;
+    reset_edge = core_edges;
+    cfg_rst_n = 1'b0;
+    repeat (9) @(posedge cfg_clk_out);
+    #(0.1);
+    cfg_rst_n = 1'b1;
+    axil_read(STAGE_FLAGS, value);
+    if (value != 32'h1) begin
+      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a configuration reset: %h", value));
+    end
+    expect_stage(32'h1, "after a configuration reset");
+    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a configuration reset");
+    wait_core(40);
+    if (irq_falls != falls + 1 || irq_fall_edge > reset_edge + 2 || irq_rises != rises || axil_irq !== 1'b0) begin
+      fail($sformatf("configuration reset at %0d: axil_irq fell %0d times, last at %0d, rose %0d times and is %b",
+                     reset_edge, irq_falls - falls, irq_fall_edge, irq_rises - rises, axil_irq));
+    end
+    reg_write(REG_SESSION_BASE0, {23'b0, env.session_base[0]});
+    reg_write(REG_SESSION_BASE1, {23'b0, env.session_base[1]});
+    reg_write(REG_CONTROL, 32'h1);
+    reg_write(REG_IRQ_ENABLE, 32'h40);
+    wait_core(8);
+    if (axil_irq !== 1'b1 || irq_rises != rises + 1) begin
+      fail("axil_irq stays low when IRQ_ENABLE bit 6 is set again over the flag kept through a configuration reset");
+    end
+
+    // mac_rst_n alone while lines of a frame are dropped
+    drop_case("MAC reset");
+    expect_stage(32'h1, "flag ahead of the MAC reset");
+    falls = irq_falls;
+    void'(env.launch(drop_packet(1, 6), 0, 1'b0));
+    wait_mac(12);
+    #(0.1);
+    mac_rst_n = 1'b0;
+    wait_core(16);
+    #(0.1);
+    mac_rst_n = 1'b1;
+    axil_read(STAGE_FLAGS, value);
+    if (value != 32'h1) begin
+      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a MAC reset: %h", value));
+    end
+    flush_lanes();
+    wait_core(40);
+    clear_flags();
+    expect_stage(32'h1, "after a MAC reset");
+    if (irq_falls != falls || axil_irq !== 1'b1) begin
+      fail($sformatf("MAC reset: axil_irq fell %0d times and is %b", irq_falls - falls, axil_irq));
+    end
+    reg_read(STAGE_DROPPED, value);
+    if (int'(value) <= stage_drops) begin
+      fail($sformatf("lines dropped while full: %0d after a frame cut by a MAC reset, %0d before", value, stage_drops));
+    end
+    stage_drops = int'(value);
+    expect_drops("after a MAC reset");
+
+    // core_rst_n alone in the middle of a frame: the flag clears, IRQ_ENABLE stays
+    drop_case("core reset");
+    expect_stage(32'h1, "flag ahead of the core reset");
+    rises = irq_rises;
+    falls = irq_falls;
+    void'(env.launch(drop_packet(2, 6), 0, 1'b0));
+    wait_mac(12);
+    #(0.1);
+    core_rst_n = 1'b0;
+    u_sink.hold_check = 1'b0;
+    wait_core(16);
+    wait_mac(1);
+    #(0.1);
+    core_rst_n = 1'b1;
+    axil_read(STAGE_FLAGS, value);
+    u_sink.hold_check = 1'b1;
+    if (value != 32'h0) begin
+      fail($sformatf("UNIT_ERROR of the staging buffer read in the first cycle after a core reset: %h", value));
+    end
+    wait_sweep();
+    flush_lanes();
+    clear_flags();
+    expect_stage(32'h0, "after a core reset");
+    reg_expect(REG_IRQ_ENABLE, 32'h40, 32'hFFFF_FFFF, "IRQ_ENABLE kept through a core reset");
+    if (irq_falls != falls + 1 || irq_rises != rises || axil_irq !== 1'b0) begin
+      fail($sformatf("core reset: axil_irq fell %0d times, rose %0d times and is %b", irq_falls - falls,
+                     irq_rises - rises, axil_irq));
+    end
+
+    // the flag is set again once the rings and the filter are set up anew
+    drop_case("drops after the core reset");
+    env.board.core_reset();
+    env.board.lane_reset();
+    configure_block(4096, 16);
+    reg_write(REG_IRQ_ENABLE, 32'h40);
+    fill_staging(3);
+    stage_drops = 0;
+    shortest = 1000;
+    longest = -1;
+    for (int t = 0; t < 6 && !case_failed(); t++) begin
+      int edges;
+      wait_core(t);
+      timed_drop(t % NUM_LANES, 12 + 7 * t, shortest, longest);
+      timed_clear(edges);
+      if (edges != clear_edges) begin
+        fail($sformatf("clear %0d after the core reset: axil_irq fell %0d edges after the write was taken, %0d before",
+                       t, edges, clear_edges));
+      end
+    end
+    expect_drops("after the core reset");
+    if (!case_failed()) begin
+      $display("drop_flag: after the core reset axil_irq rose %0d to %0d edges after the read of the last beat",
+               shortest, longest);
+    end
+  endtask
+
   // verdict
   task automatic finish_run();
     errors += env.board.errors + env.stream.errors + u_axil.errors + u_sink.errors;
