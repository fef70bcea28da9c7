// Loggia-MDI bench scoreboards

package mdi_bench;

  import mdi_pkg::*;
  import mdi_model::*;

  // one line taken at the stash port
  typedef struct {
    logic [33:0] address;
    logic [1:0] address_parity;
    logic [511:0] data;
    logic [15:0] parity;
    longint edge_index;
  } stash_record_t;

  // descriptor fields as text
  function automatic string describe(input logic [511:0] line);
    return $sformatf("lane %0d channel %h sequence %0d index %0d queue %0d length %0d gap %0d error %0d first %0d stamp %h",
                     line[DESC_LANE_LSB +: 2], line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32],
                     line[DESC_INDEX_LSB +: 8], line[DESC_QUEUE_LSB +: 5], line[DESC_LENGTH_LSB +: 6],
                     line[DESC_GAP_BIT], line[DESC_ERROR_BIT], line[DESC_FIRST_BIT], line[DESC_STAMP_LSB +: 64]);
  endfunction

  // expected value of a counter, with a tolerance where timing decides
  class counter_expectation;
    string name;
    logic [15:0] address;
    int value;
    int slack;

    function new(input string counter_name, input logic [15:0] counter_address);
      name = counter_name;
      address = counter_address;
      value = 0;
      slack = 0;
    endfunction

    function bit fits(input logic [31:0] read_value);
      int above;
      above = int'((read_value[15:0] - 16'(value)) & 16'hFFFF);
      return read_value[31:16] == 0 && above <= slack;
    endfunction
  endclass

  // expected state of every counter of the block
  class counter_book;
    counter_expectation lanes[NUM_LANES][LANE_COUNTERS];
    counter_expectation arbiter[ARBITER_COUNTERS];
    counter_expectation filter[FILTER_COUNTERS];
    counter_expectation stage[STAGE_COUNTERS];
    counter_expectation injector[INJECTOR_COUNTERS];
    counter_expectation drops[NUM_QUEUES];
    counter_expectation all[$];

    function new();
      string lane_names[LANE_COUNTERS] = '{"frames", "passed", "arbiter drops", "ignored", "foreign", "malformed",
                                           "frame errors", "aborted", "discarded beats"};
      string arbiter_names[ARBITER_COUNTERS] = '{"passed", "duplicates", "late", "gaps", "fills", "revokes",
                                                 "far commits", "shadowed", "parity errors"};
      string filter_names[FILTER_COUNTERS] = '{"lookups", "hits", "misses", "parity errors"};
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int c = 0; c < LANE_COUNTERS; c++) begin
          lanes[l][c] = new($sformatf("lane %0d %s", l, lane_names[c]),
                            LANE_BASE + 16'(l) * LANE_STRIDE + 16'(UNIT_COUNTER0) + 16'(4 * c));
          all.push_back(lanes[l][c]);
        end
      end
      for (int c = 0; c < ARBITER_COUNTERS; c++) begin
        arbiter[c] = new($sformatf("arbiter %s", arbiter_names[c]), ARBITER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * c));
        all.push_back(arbiter[c]);
      end
      for (int c = 0; c < FILTER_COUNTERS; c++) begin
        filter[c] = new($sformatf("filter %s", filter_names[c]), FILTER_BASE + 16'(UNIT_COUNTER0) + 16'(4 * c));
        all.push_back(filter[c]);
      end
      stage[STAGE_STAGED] = new("stage staged", STAGE_BASE + 16'(UNIT_COUNTER0));
      stage[STAGE_DROPPED] = new("stage dropped", STAGE_BASE + 16'(UNIT_COUNTER0) + 16'd4);
      injector[INJECTOR_STASHED] = new("injector stashed", INJECTOR_BASE + 16'(UNIT_COUNTER0));
      injector[INJECTOR_INVALID] = new("injector invalid queue", INJECTOR_BASE + 16'(UNIT_COUNTER0) + 16'd4);
      all.push_back(stage[STAGE_STAGED]);
      all.push_back(stage[STAGE_DROPPED]);
      all.push_back(injector[INJECTOR_STASHED]);
      all.push_back(injector[INJECTOR_INVALID]);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        drops[q] = new($sformatf("queue %0d drops", q), QUEUE_BASE + 16'(q) * QUEUE_STRIDE + 16'(RING_DROPS));
        all.push_back(drops[q]);
      end
    endfunction

    function void clear();
      foreach (all[i]) begin
        all[i].value = 0;
        all[i].slack = 0;
      end
    endfunction

    function void clear_lanes();
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int c = 0; c < LANE_COUNTERS; c++) begin
          lanes[l][c].value = 0;
          lanes[l][c].slack = 0;
        end
      end
    endfunction
  endclass

  // per-lane order of lines
  class order_tracker;
    longint last_order[NUM_LANES];

    function new();
      foreach (last_order[l]) begin
        last_order[l] = -1;
      end
    endfunction
  endclass

  // queued in place of a head value by a write that ends a ring's wait
  localparam int END_WAIT = -1;

  // lines of a group of frames, matched against every outcome timing allows
  class group_board;
    channel_state_t possible[TABLE_ENTRIES][$];
    bit race_write;
    logic [7:0] race_channel;
    channel_state_t race_state;
    int arbiter_count[ARBITER_COUNTERS];
    int arbiter_slack[ARBITER_COUNTERS];
    bit loose_arbiter;
    filter_model filter;
    ring_model rings;
    counter_book counters;
    logic [8:0] session_base[2];
    bit enabled;
    int errors;
    int order_margin;
    bit allow_stage_drops;
    bit head_race;
    int head_queue[$];
    int head_value[$];
    longint head_edge[$];
    bit ring_filled[NUM_QUEUES];
    bit ring_waited[NUM_QUEUES];
    bit rings_started;
    frame_plan plans[$];
    int groups;
    int ambiguous;
    longint lines_seen;
    longint lines_dropped;

    function new();
      arbiter_reset();
      race_write = 1'b0;
      loose_arbiter = 1'b0;
      filter = new();
      rings = new();
      counters = new();
      session_base[0] = '0;
      session_base[1] = '0;
      enabled = 1'b0;
      errors = 0;
      order_margin = 2;
      allow_stage_drops = 1'b0;
      head_race = 1'b0;
      rings_started = 1'b0;
      foreach (ring_filled[q]) begin
        ring_filled[q] = 1'b0;
        ring_waited[q] = 1'b0;
      end
      groups = 0;
      ambiguous = 0;
      lines_seen = 0;
      lines_dropped = 0;
    endfunction

    function void fail(input string text);
      errors++;
      $display("BENCH ERROR %t model: %s", $time, text);
    endfunction

    // core reset: tables swept, rings and core counters lost
    function void core_reset();
      arbiter_reset();
      filter.sweep();
      rings.reset();
      head_queue.delete();
      head_value.delete();
      head_edge.delete();
      foreach (ring_waited[q]) begin
        ring_waited[q] = 1'b0;
      end
      counters.clear();
    endfunction

    // A head write while stashed lines wait to be checked applies from the write's first core
    // edge on, so a line that lands while the write is in flight sees the new head.
    function void write_head(input int queue, input int head, input longint edge_index, input bit lines_waiting);
      if (!lines_waiting) begin
        rings.write_head(queue, head);
        return;
      end
      head_queue.push_back(queue);
      head_value.push_back(head);
      head_edge.push_back(edge_index);
    endfunction

    // A write of a ring's base or size, or a control write that disables the ring or stores its
    // parity inverted, ends the wait of its error line; a control write that keeps the ring
    // enabled does not. A write with no strobe writes nothing, and one with some strobes merges
    // the control register's byte 0 (enable, and bit 4 reading 0) when its strobe is clear. It
    // is timed as a head write, and queued with them as the head value END_WAIT.
    function void write_ring_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input longint edge_index, input bit lines_waiting);
      int offset;
      int queue;
      logic [7:0] control;
      offset = int'(address) - int'(QUEUE_BASE);
      if (offset < 0 || offset >= NUM_QUEUES * int'(QUEUE_STRIDE) || strobe == 4'h0) begin
        return;
      end
      queue = offset / int'(QUEUE_STRIDE);
      offset = offset % int'(QUEUE_STRIDE);
      if (offset != int'(RING_BASE_LOW) && offset != int'(RING_BASE_HIGH) && offset != int'(RING_SIZE) &&
          offset != int'(RING_CONTROL)) begin
        return;
      end
      control = strobe[0] ? data[7:0] : {7'd0, rings.enable[queue]};
      if (offset == int'(RING_CONTROL) && control[0] && !control[4]) begin
        return;
      end
      if (!lines_waiting) begin
        rings.end_wait(queue);
        return;
      end
      head_queue.push_back(queue);
      head_value.push_back(END_WAIT);
      head_edge.push_back(edge_index);
    endfunction

    function void apply_heads(input longint edge_index);
      while (head_edge.size() != 0 && head_edge[0] <= edge_index) begin
        int queue;
        int value;
        queue = head_queue.pop_front();
        value = head_value.pop_front();
        if (value == END_WAIT) begin
          rings.end_wait(queue);
        end else begin
          rings.write_head(queue, value);
        end
        void'(head_edge.pop_front());
      end
    endfunction

    // rings full at some point of the group, where an error line may have waited for room
    function void note_full_rings();
      if (!rings_started) begin
        foreach (ring_filled[q]) begin
          ring_filled[q] = rings.full(q);
        end
        rings_started = 1'b1;
      end
      foreach (ring_filled[q]) begin
        if (rings.full(q)) begin
          ring_filled[q] = 1'b1;
        end
        if (rings.waiting[q]) begin
          ring_waited[q] = 1'b1;
        end
      end
    endfunction

    // lane reset: lane counters cleared; a packet that it cuts is revoked within its group, and
    // between groups no packet is open
    function void lane_reset();
      counters.clear_lanes();
    endfunction

    function void add(frame_plan plan);
      plans.push_back(plan);
    endfunction

    // lane counters of one frame
    function void count_frame(counter_book book, frame_plan plan, input int verdict);
      counter_expectation lane[LANE_COUNTERS];
      frame_parse parse;
      lane = book.lanes[plan.frame.lane];
      parse = plan.parse;
      if (plan.discarded) begin
        lane[LANE_DISCARDED].value += parse.beats;
        return;
      end
      if (plan.interrupted) begin
        foreach (lane[c]) begin
          lane[c].slack += (c == LANE_DISCARDED) ? parse.beats : 1;
        end
        return;
      end
      lane[LANE_FRAMES].value++;
      case (parse.kind)
        FRAME_IGNORED: lane[LANE_IGNORED].value++;
        FRAME_FOREIGN: lane[LANE_FOREIGN].value++;
        FRAME_MALFORMED_HEADER: lane[LANE_MALFORMED].value++;
        default: ;
      endcase
      if (parse.kind == FRAME_PACKET) begin
        if (verdict == int'(VERDICT_PASS)) begin
          lane[LANE_PASSED].value++;
          if (parse.malformed) begin
            lane[LANE_MALFORMED].value++;
          end
        end else if (verdict >= 0) begin
          lane[LANE_DROPPED].value++;
        end
      end
      if (parse.frame_error) begin
        if (parse.kind == FRAME_PACKET && verdict != int'(VERDICT_PASS)) begin
          lane[LANE_FRAME_ERRORS].slack++;
        end else begin
          lane[LANE_FRAME_ERRORS].value++;
        end
      end
    endfunction

    // filter counters of a passed frame
    function void count_lookups(counter_book book, frame_plan plan);
      // the specification leaves open whether a malformed message is looked up
      if (plan.parse.malformed) begin
        book.filter[FILTER_LOOKUPS].slack++;
        book.filter[FILTER_HITS].slack++;
        book.filter[FILTER_MISSES].slack++;
      end
      for (int m = 0; m < plan.parse.lookup_messages; m++) begin
        logic [4:0] queue;
        int bad_ways;
        bit hit;
        bit sure;
        hit = filter.peek(plan.frame.messages[m].id, queue, bad_ways);
        sure = !plan.interrupted && !plan.parse.frame_error;
        if (sure) begin
          book.filter[FILTER_LOOKUPS].value++;
          book.filter[hit ? FILTER_HITS : FILTER_MISSES].value++;
          book.filter[FILTER_PARITY].value += bad_ways;
        end else begin
          book.filter[FILTER_LOOKUPS].slack++;
          book.filter[hit ? FILTER_HITS : FILTER_MISSES].slack++;
          book.filter[FILTER_PARITY].slack += bad_ways;
        end
        if (bad_ways > 0) begin
          filter.parity_flag = 1'b1;
        end
      end
    endfunction

    // whether an observed line fits an expected one
    function bit line_fits(expected_line item, input logic [511:0] line);
      logic [511:0] mask;
      mask = '1;
      if (item.error_mode == ERROR_EITHER) begin
        mask[DESC_ERROR_BIT] = 1'b0;
      end
      if (item.error_mode == ERROR_SET && !line[DESC_ERROR_BIT]) begin
        return 1'b0;
      end
      if (item.error_mode == ERROR_SET) begin
        mask[DESC_ERROR_BIT] = 1'b0;
      end
      return ((line ^ item.line) & mask) == 0;
    endfunction

    // check the address and ring of a line in stash order
    function void check_ring(input stash_record_t record);
      int queue;
      logic [511:0] line;
      line = record.data;
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      apply_heads(record.edge_index);
      note_full_rings();
      if (record.parity != line_parity(line)) begin
        fail($sformatf("stash parity %h, line gives %h: %s", record.parity, line_parity(line), describe(line)));
      end
      if (record.address_parity != parity64({30'b0, record.address})) begin
        fail($sformatf("address parity %b for address %h", record.address_parity, record.address));
      end
      if (queue >= NUM_QUEUES) begin
        fail($sformatf("line stashed for queue %0d: %s", queue, describe(line)));
        return;
      end

      // no line reaches a ring while its error line waits there
      if (rings.waiting[queue]) begin
        fail($sformatf("line stashed to queue %0d while an error line waits at tail %0d (head %0d size %0d), address %h: %s",
                       queue, rings.tail[queue], rings.head[queue], rings.size[queue], record.address,
                       describe(line)));
        counters.injector[INJECTOR_STASHED].value++;
        lines_seen++;
        return;
      end

      // An error line that finds its ring full takes the entry at the tail, and the tail stays
      // until a head write places the line.
      if (is_error_line(line) && rings.full(queue)) begin
        if (record.address != rings.next_address(queue)) begin
          fail($sformatf("stash address %h of an error line to a full ring, expected %h (queue %0d tail %0d): %s",
                         record.address, rings.next_address(queue), queue, rings.tail[queue], describe(line)));
        end
        rings.hold_error_line(queue);
        note_full_rings();
        counters.injector[INJECTOR_STASHED].value++;
        lines_seen++;
        return;
      end
      if (rings.dropping(queue) && !head_race) begin
        fail($sformatf("line stashed to queue %0d, which must drop (tail %0d head %0d size %0d enable %0d)", queue,
                       rings.tail[queue], rings.head[queue], rings.size[queue], rings.enable[queue]));
      end
      if (record.address != rings.next_address(queue)) begin
        fail($sformatf("stash address %h, expected %h (queue %0d tail %0d): %s", record.address,
                       rings.next_address(queue), queue, rings.tail[queue], describe(line)));
      end
      if (rings.size[queue] > 0) begin
        rings.advance(queue);
      end
      note_full_rings();
      counters.injector[INJECTOR_STASHED].value++;
      lines_seen++;
    endfunction

    // expected lines of one frame in one candidate; a packet committed before a lane reset
    // keeps every line, one revoked by it keeps those that were complete, with the error bit
    function void candidate_lines(frame_plan plan, input int verdict, input bit gap, input int ending,
                                  ref expected_line lines[$]);
      lines.delete();
      if (verdict != int'(VERDICT_PASS)) begin
        return;
      end
      line_predictor::frame_lines(plan.frame, plan.parse, filter, gap, 1'b0, lines);
      if (plan.interrupted && !(plan.lines_whole && ending == END_COMMIT)) begin
        foreach (lines[i]) begin
          lines[i].optional = 1'b1;
          lines[i].error_mode = ERROR_EITHER;
        end
      end
    endfunction

    // queues that took a line of the frame without the error bit
    function void clear_queues(stash_record_t observed[$], ref bit queues[NUM_QUEUES]);
      foreach (queues[q]) begin
        queues[q] = 1'b0;
      end
      foreach (observed[o]) begin
        int queue;
        queue = int'(observed[o].data[DESC_QUEUE_LSB +: 5]);
        if (!is_error_line(observed[o].data) && !observed[o].data[DESC_ERROR_BIT] && queue < NUM_QUEUES) begin
          queues[queue] = 1'b1;
        end
      end
    endfunction

    // error lines of a frame: one for each queue that took a line without the error bit, after
    // those lines and in queue order, and only after a revoke. One that found its ring full can
    // come later than the queue order.
    function bit error_lines_fit(frame_plan plan, input int verdict, input int ending, stash_record_t observed[$],
                                 input bit report);
      bit queues[NUM_QUEUES];
      bit sent[NUM_QUEUES];
      bit fits;
      bit strict;
      int last_queue;
      int last_clear;
      int first_error;
      fits = 1'b1;
      strict = !plan.interrupted || plan.lines_whole;
      clear_queues(observed, queues);
      foreach (sent[q]) begin
        sent[q] = 1'b0;
      end
      last_queue = -1;
      last_clear = -1;
      first_error = observed.size();
      foreach (observed[o]) begin
        logic [511:0] line;
        int queue;
        line = observed[o].data;
        queue = int'(line[DESC_QUEUE_LSB +: 5]);
        if (!is_error_line(line)) begin
          if (!line[DESC_ERROR_BIT]) begin
            last_clear = o;
          end
          continue;
        end
        if (o < first_error) begin
          first_error = o;
        end
        if (verdict != int'(VERDICT_PASS) || ending != END_REVOKE) begin
          fits = 1'b0;
          if (report) begin
            fail($sformatf("error line of a packet not revoked: %s", describe(line)));
          end
        end else if (queue >= NUM_QUEUES || !error_line_fits(line, plan.parse.channel, plan.frame.sequence_number,
                                                            plan.frame.lane, queue)) begin
          fits = 1'b0;
          if (report) begin
            fail($sformatf("error line differs: %s", describe(line)));
          end
        end else if (sent[queue] || (queue <= last_queue && !ring_filled[queue]) ||
                     !(queues[queue] || may_drop(queue))) begin
          fits = 1'b0;
          if (report) begin
            fail($sformatf("error line twice, out of queue order or for a queue without a line: %s", describe(line)));
          end
        end else begin
          sent[queue] = 1'b1;
          if (queue > last_queue) begin
            last_queue = queue;
          end
        end
      end
      if (last_clear > first_error) begin
        fits = 1'b0;
        if (report) begin
          fail($sformatf("line without the error bit after the error lines: %s", describe(observed[last_clear].data)));
        end
      end
      if (verdict == int'(VERDICT_PASS) && ending == END_REVOKE && strict) begin
        foreach (queues[q]) begin
          if (queues[q] && !sent[q] && !error_line_may_miss(q)) begin
            fits = 1'b0;
            if (report) begin
              fail($sformatf("no error line for queue %0d after the revoke of lane %0d channel %h sequence %0d", q,
                             plan.frame.lane, plan.parse.channel, plan.frame.sequence_number));
            end
          end
        end
      end
      return fits;
    endfunction

    // observed lines of a frame against a candidate's
    function bit frame_fits(frame_plan plan, input int verdict, input bit gap, input int ending, stash_record_t observed[$],
                            input bit report);
      expected_line lines[$];
      bit used[];
      bit fits;
      candidate_lines(plan, verdict, gap, ending, lines);
      used = new[observed.size()];
      fits = error_lines_fit(plan, verdict, ending, observed, report);
      foreach (observed[o]) begin
        used[o] = is_error_line(observed[o].data);
      end

      // A lane reset revokes the packet. A line that its lane let go at the acting edge or
      // before carries no error bit, and one that the lane still held after it carries the bit.
      // With stash_ready high the runs that cut packets stash every line a fixed number of
      // edges after it leaves its lane.
      if (plan.cut_edge >= 0 && verdict == int'(VERDICT_PASS) && ending == END_REVOKE) begin
        foreach (observed[o]) begin
          bit held;
          held = observed[o].edge_index > plan.cut_edge + LEAVE_TO_STASH_EDGES;
          if (!used[o] && observed[o].data[DESC_ERROR_BIT] != held) begin
            fits = 1'b0;
            if (report) begin
              fail($sformatf("line stashed at %0d, %s the lane reset that acts at %0d: %s", observed[o].edge_index,
                             held ? "held in the lane after" : "gone from the lane at", plan.cut_edge,
                             describe(observed[o].data)));
            end
          end
        end
      end
      foreach (lines[i]) begin
        bit found;
        found = 1'b0;
        foreach (observed[o]) begin
          if (!is_error_line(observed[o].data) &&
              line_key_of(observed[o].data) == line_key(lines[i].lane, lines[i].channel, lines[i].sequence_number,
                                                           lines[i].index)) begin
            found = 1'b1;
            used[o] = 1'b1;
            if (!line_fits(lines[i], observed[o].data)) begin
              fits = 1'b0;
              if (report) begin
                fail($sformatf("line differs\n   seen     %s\n   expected %s\n   data seen %h\n   expected  %h",
                               describe(observed[o].data), describe(lines[i].line), observed[o].data[383:0],
                               lines[i].line[383:0]));
              end
            end
          end
        end
        if (!found && !lines[i].optional && !may_drop(lines[i].queue)) begin
          fits = 1'b0;
          if (report) begin
            fail($sformatf("line missing: %s", describe(lines[i].line)));
          end
        end
      end
      foreach (observed[o]) begin
        if (!used[o]) begin
          fits = 1'b0;
          if (report) begin
            fail($sformatf("line not expected (verdict %0d): %s", verdict, describe(observed[o].data)));
          end
        end
      end
      return fits;
    endfunction

    function bit may_drop(input int queue);
      return allow_stage_drops || rings.dropping(queue) || head_race;
    endfunction

    // An error line waits for a staging slot, so it is missing only when its ring drops it or
    // is still full, or when an error line waited in its ring during the group, which drops it
    // or sends it round until there is room.
    function bit error_line_may_miss(input int queue);
      return rings.dropping_error_line(queue) || rings.full(queue) || ring_waited[queue] || head_race;
    endfunction

    // count what a resolved frame did
    function void account(counter_book book, frame_plan plan, input int verdict, input bit gap, input int ending,
                          stash_record_t observed[$]);
      expected_line lines[$];
      bit queues[NUM_QUEUES];
      bit sent[NUM_QUEUES];
      count_frame(book, plan, verdict);
      if (verdict != int'(VERDICT_PASS)) begin
        return;
      end
      count_lookups(book, plan);

      // count the error lines that arrived, and allow for one that its ring may drop or that
      // still waits for room. Behind an error line that waits in its ring it is dropped or sent
      // round, and the lines do not tell which.
      clear_queues(observed, queues);
      foreach (sent[q]) begin
        sent[q] = 1'b0;
      end
      foreach (observed[o]) begin
        int queue;
        queue = int'(observed[o].data[DESC_QUEUE_LSB +: 5]);
        if (is_error_line(observed[o].data) && queue < NUM_QUEUES) begin
          book.stage[STAGE_STAGED].value++;
          sent[queue] = 1'b1;
        end
      end
      if (ending == END_REVOKE) begin
        foreach (queues[q]) begin
          if (!sent[q] && (rings.dropping_error_line(q) || ring_waited[q])) begin
            book.stage[STAGE_STAGED].slack++;
            book.drops[q].slack++;
          end else if (!sent[q] && error_line_may_miss(q)) begin
            book.stage[STAGE_STAGED].slack++;
          end
        end
      end

      candidate_lines(plan, verdict, gap, ending, lines);
      foreach (lines[i]) begin
        bit found;
        found = 1'b0;
        foreach (observed[o]) begin
          if (!is_error_line(observed[o].data) &&
              line_key_of(observed[o].data) == line_key(lines[i].lane, lines[i].channel, lines[i].sequence_number,
                                                           lines[i].index)) begin
            found = 1'b1;
          end
        end
        if (found) begin
          book.stage[STAGE_STAGED].value++;
        end else if (lines[i].queue >= NUM_QUEUES) begin
          if (lines[i].optional) begin
            book.stage[STAGE_STAGED].slack++;
            book.injector[INJECTOR_INVALID].slack++;
          end else begin
            book.stage[STAGE_STAGED].value++;
            book.injector[INJECTOR_INVALID].value++;
          end
        end else if (may_drop(lines[i].queue)) begin
          lines_dropped++;
          if (lines[i].optional || allow_stage_drops || head_race) begin
            book.stage[STAGE_STAGED].slack++;
            book.stage[STAGE_DROPPED].slack++;
            book.drops[lines[i].queue].slack++;
          end else begin
            book.stage[STAGE_STAGED].value++;
            book.drops[lines[i].queue].value++;
          end
        end
      end
    endfunction

    // match the lines of the group and move the model on
    function void resolve(stash_record_t observed[$]);
      bit channel_done[TABLE_ENTRIES];
      bit claimed[];
      groups++;
      note_full_rings();
      apply_heads(64'sh7FFF_FFFF_FFFF_FFFF);
      claimed = new[observed.size()];
      foreach (channel_done[c]) begin
        channel_done[c] = 1'b0;
      end

      // frames that never reach the arbiter
      foreach (plans[i]) begin
        if (!plans[i].checks()) begin
          count_frame(counters, plans[i], -1);
        end
      end

      // each channel on its own, from every hypothesis still open
      foreach (plans[i]) begin
        frame_plan mine_plans[$];
        channel_state_t starts[$];
        bit write_after[$];
        stash_record_t mine[$][$];
        arbiter_model next[$];
        counter_book deltas[$];
        group_predictor first;
        logic [7:0] channel;
        if (!plans[i].checks() || channel_done[plans[i].parse.channel]) begin
          continue;
        end
        channel = plans[i].parse.channel;
        channel_done[channel] = 1'b1;
        foreach (plans[j]) begin
          if (plans[j].checks() && plans[j].parse.channel == channel) begin
            mine_plans.push_back(plans[j]);
          end
        end

        // lines of each frame
        foreach (mine_plans[p]) begin
          stash_record_t list[$];
          foreach (observed[o]) begin
            if (observed[o].data[DESC_LANE_LSB +: 2] == 2'(mine_plans[p].frame.lane) &&
                observed[o].data[DESC_CHANNEL_LSB +: 8] == channel &&
                observed[o].data[DESC_SEQUENCE_LSB +: 32] == mine_plans[p].frame.sequence_number) begin
              list.push_back(observed[o]);
              claimed[o] = 1'b1;
            end
          end
          mine.push_back(list);
        end

        // every outcome that fits every frame, from every state the channel may be in; a software
        // write racing the group goes in before all of it or after all of it
        starts = possible[channel];
        write_after = '{};
        foreach (starts[e]) begin
          write_after.push_back(race_write && race_channel == channel);
        end
        if (race_write && race_channel == channel) begin
          starts.push_back(race_state);
          write_after.push_back(1'b0);
        end
        foreach (starts[e]) begin
          group_predictor predictor;
          arbiter_model start;
          start = new();
          start.entries[channel] = starts[e];
          predictor = new(channel, order_margin);
          predictor.plans = mine_plans;
          predictor.predict(start);
          if (predictor.leaves > 20000) begin
            fail($sformatf("channel %h: too many orders to follow", channel));
          end
          if (e == 0) begin
            first = predictor;
          end
          foreach (predictor.results[r]) begin
            bit fits;
            fits = 1'b1;
            foreach (mine_plans[p]) begin
              if (!frame_fits(mine_plans[p], predictor.results[r].verdicts[p], predictor.results[r].gaps[p],
                              predictor.results[r].endings[p], mine[p], 1'b0)) begin
                fits = 1'b0;
              end
            end
            if (fits) begin
              counter_book delta;
              delta = new();
              foreach (mine_plans[p]) begin
                account(delta, mine_plans[p], predictor.results[r].verdicts[p], predictor.results[r].gaps[p],
                        predictor.results[r].endings[p], mine[p]);
              end
              deltas.push_back(delta);
              if (write_after[e]) begin
                predictor.results[r].arbiter.entries[channel] = race_state;
              end
              next.push_back(predictor.results[r].arbiter);
            end
          end
        end
        if (next.size() == 0) begin
          fail($sformatf("channel %h: no outcome fits the lines (%0d outcomes); first outcome's differences follow",
                         channel, first.results.size()));
          foreach (first.results[r]) begin
            $display("  outcome %0d: %s", r, first.results[r].signature);
          end
          foreach (mine_plans[p]) begin
            void'(frame_fits(mine_plans[p], first.results[0].verdicts[p], first.results[0].gaps[p],
                             first.results[0].endings[p], mine[p], 1'b1));
          end
          continue;
        end
        if (next.size() > 1) begin
          ambiguous++;
        end
        merge_counts(deltas);
        adopt(channel, next);
      end

      foreach (observed[o]) begin
        if (!claimed[o]) begin
          fail($sformatf("line from no frame of the group: %s", describe(observed[o].data)));
        end
      end
      check_error_order(observed);
      plans.delete();
      race_write = 1'b0;
      rings_started = 1'b0;
      foreach (ring_waited[q]) begin
        ring_waited[q] = rings.waiting[q];
      end
    endfunction

    function bit may_have_waited(input logic [511:0] line);
      int queue;
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      return queue < NUM_QUEUES && ring_filled[queue];
    endfunction

    // A lane sends the error lines of a packet before any line of a later frame of its own. One
    // that found its ring full can reach it after them.
    function void check_error_order(stash_record_t observed[$]);
      int latest[NUM_LANES];
      foreach (latest[l]) begin
        latest[l] = -1;
      end
      foreach (observed[o]) begin
        int lane;
        int index;
        lane = int'(observed[o].data[DESC_LANE_LSB +: 2]);
        index = -1;
        foreach (plans[i]) begin
          if (plans[i].frame.lane == lane && plans[i].parse.channel == observed[o].data[DESC_CHANNEL_LSB +: 8] &&
              plans[i].frame.sequence_number == observed[o].data[DESC_SEQUENCE_LSB +: 32]) begin
            index = i;
          end
        end
        if (index < 0) begin
          continue;
        end
        if (is_error_line(observed[o].data) && index < latest[lane] && !may_have_waited(observed[o].data)) begin
          fail($sformatf("error line after a line of a later frame of its lane: %s", describe(observed[o].data)));
        end
        if (index > latest[lane]) begin
          latest[lane] = index;
        end
      end
    endfunction

    // counts of the fitting outcomes: the lowest, and the spread as slack
    function void merge_counts(counter_book deltas[$]);
      foreach (counters.all[c]) begin
        int low;
        int high;
        low = deltas[0].all[c].value;
        high = deltas[0].all[c].value + deltas[0].all[c].slack;
        foreach (deltas[d]) begin
          if (deltas[d].all[c].value < low) begin
            low = deltas[d].all[c].value;
          end
          if (deltas[d].all[c].value + deltas[d].all[c].slack > high) begin
            high = deltas[d].all[c].value + deltas[d].all[c].slack;
          end
        end
        counters.all[c].value += low;
        counters.all[c].slack += high - low;
      end
    endfunction

    // the channel's possible entries, and the arbiter counters as a range
    function void adopt(input logic [7:0] channel, arbiter_model next[$]);
      int low[ARBITER_COUNTERS];
      int high[ARBITER_COUNTERS];
      possible[channel].delete();
      foreach (low[c]) begin
        low[c] = next[0].counters[c];
        high[c] = next[0].counters[c];
      end
      foreach (next[n]) begin
        bit known;
        known = 1'b0;
        foreach (possible[channel][k]) begin
          if (possible[channel][k] == next[n].entries[channel]) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          possible[channel].push_back(next[n].entries[channel]);
        end
        foreach (low[c]) begin
          if (next[n].counters[c] < low[c]) begin
            low[c] = next[n].counters[c];
          end
          if (next[n].counters[c] > high[c]) begin
            high[c] = next[n].counters[c];
          end
        end
      end
      foreach (low[c]) begin
        arbiter_count[c] += low[c];
        arbiter_slack[c] += high[c] - low[c];
      end
    endfunction

    function void arbiter_reset();
      foreach (possible[c]) begin
        possible[c].delete();
        possible[c].push_back('0);
      end
      foreach (arbiter_count[c]) begin
        arbiter_count[c] = 0;
        arbiter_slack[c] = 0;
      end
    endfunction

    function void arbiter_write(input logic [7:0] channel, input logic [63:0] word, input bit invert);
      arbiter_model holder;
      holder = new();
      holder.write_entry(channel, word, invert);
      possible[channel].delete();
      possible[channel].push_back(holder.entries[channel]);
    endfunction

    function void arbiter_set_entry(input logic [7:0] channel, input channel_state_t state);
      possible[channel].delete();
      possible[channel].push_back(state);
    endfunction

    function void arbiter_set_counter(input int counter, input int value);
      arbiter_count[counter] = value;
      arbiter_slack[counter] = 0;
    endfunction

    function void arbiter_clear_counters();
      foreach (arbiter_count[c]) begin
        arbiter_count[c] = 0;
        arbiter_slack[c] = 0;
      end
    endfunction

    // a packet that passes and ends cleanly, outside any group
    function void arbiter_pass_through(input int lane, input logic [7:0] channel, input logic [31:0] sequence_number);
      arbiter_model next[$];
      foreach (possible[channel][e]) begin
        arbiter_model state;
        bit gap;
        state = new();
        state.entries[channel] = possible[channel][e];
        void'(state.check(lane, channel, sequence_number, gap));
        state.commit(lane);
        next.push_back(state);
      end
      adopt(channel, next);
    endfunction

    // keep the entries that match a table read
    function bit arbiter_entry_fits(input logic [7:0] channel, input logic [63:0] word, output string expected);
      channel_state_t kept[$];
      expected = "";
      foreach (possible[channel][e]) begin
        logic [63:0] model_word;
        model_word = entry_word(possible[channel][e]);
        expected = {expected, $sformatf(" %h", model_word)};
        if (model_word == word) begin
          kept.push_back(possible[channel][e]);
        end
      end
      if (kept.size() == 0) begin
        return 1'b0;
      end
      possible[channel] = kept;
      return 1'b1;
    endfunction

    // the block's arbiter counters must lie in the model's ranges, and then set them
    function bit arbiter_counters_fit(input int values[ARBITER_COUNTERS], output string expected);
      bit same;
      same = 1'b1;
      expected = "";
      foreach (values[c]) begin
        int above;
        expected = {expected, $sformatf(" %0d+%0d", arbiter_count[c], arbiter_slack[c])};
        above = int'((16'(values[c]) - 16'(arbiter_count[c])) & 16'hFFFF);
        if (above > arbiter_slack[c]) begin
          same = 1'b0;
        end
      end
      foreach (values[c]) begin
        arbiter_count[c] = values[c];
        arbiter_slack[c] = 0;
      end
      return same;
    endfunction
  endclass

  // packets of the continuous runs, each with its copies
  class stream_packet;
    mdi_frame copies[NUM_LANES];
    frame_parse parses[NUM_LANES];
    expected_line lines[NUM_LANES][$];
    bit has_copy[NUM_LANES];
    int order[NUM_LANES];
    int winner;
    int seen;
    bit loose;
    int line_count[NUM_LANES];
    bit error_bit[NUM_LANES];
    int error_lines[NUM_LANES];
    int last_error_queue[NUM_LANES];
    bit clear_queue[NUM_LANES][NUM_QUEUES];
    bit error_queue[NUM_LANES][NUM_QUEUES];

    function new();
      foreach (has_copy[l]) begin
        has_copy[l] = 1'b0;
        order[l] = 0;
        line_count[l] = 0;
        error_bit[l] = 1'b0;
        error_lines[l] = 0;
        last_error_queue[l] = -1;
        foreach (clear_queue[l][q]) begin
          clear_queue[l][q] = 1'b0;
          error_queue[l][q] = 1'b0;
        end
      end
      winner = -1;
      seen = 0;
      loose = 1'b0;
    endfunction

    // a copy with a line carrying the error bit, or with an error line, was revoked
    function bit revoked(input int lane);
      return error_bit[lane] || error_lines[lane] > 0;
    endfunction

    // a copy that was not revoked delivered every line
    function bit complete();
      foreach (has_copy[l]) begin
        if (has_copy[l] && !revoked(l) && line_count[l] == lines[l].size()) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int expected_count();
      foreach (has_copy[l]) begin
        if (has_copy[l]) begin
          return lines[l].size();
        end
      end
      return 0;
    endfunction
  endclass

  // scoreboard of the continuous runs: the first copy of a packet wins, unless it is revoked
  class stream_board;
    stream_packet packets[logic [39:0]];
    logic [39:0] order[$];
    int errors;
    longint lines_seen;
    longint error_lines_seen;
    int winners[NUM_LANES];
    int revoked_copies[NUM_LANES];
    longint lost_beats;
    longint lost_pair_beats[2];
    longint lost_lines;
    int lost_packets;
    int copies_added;

    function new();
      errors = 0;
      lines_seen = 0;
      error_lines_seen = 0;
      lost_beats = 0;
      lost_lines = 0;
      lost_packets = 0;
      copies_added = 0;
      foreach (winners[l]) begin
        winners[l] = 0;
        revoked_copies[l] = 0;
      end
    endfunction

    function void fail(input string text);
      errors++;
      if (errors < 40) begin
        $display("BENCH ERROR %t stream: %s", $time, text);
      end
    endfunction

    // record one copy with its lines, and the gap bit that they must carry
    function void add_copy(mdi_frame frame, frame_parse parse, filter_model filter, input bit loose, input bit gap = 1'b0);
      logic [39:0] key;
      stream_packet packet;
      key = {parse.channel, frame.sequence_number};
      if (!packets.exists(key)) begin
        packet = new();
        packets[key] = packet;
        order.push_back(key);
      end
      packet = packets[key];
      packet.copies[frame.lane] = frame;
      packet.parses[frame.lane] = parse;
      packet.has_copy[frame.lane] = 1'b1;
      packet.order[frame.lane] = copies_added++;
      packet.loose = loose;
      line_predictor::frame_lines(frame, parse, filter, gap, 1'b0, packet.lines[frame.lane]);
    endfunction

    // one line at the stash port
    function void take(input stash_record_t record);
      logic [511:0] line;
      logic [39:0] key;
      stream_packet packet;
      int lane;
      int index;
      int queue;
      logic [511:0] mask;
      expected_line item;
      line = record.data;
      lines_seen++;
      key = {line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32]};
      lane = int'(line[DESC_LANE_LSB +: 2]);
      index = int'(line[DESC_INDEX_LSB +: 8]);
      queue = int'(line[DESC_QUEUE_LSB +: 5]);
      if (record.parity != line_parity(line)) begin
        fail($sformatf("stash parity %h, line gives %h", record.parity, line_parity(line)));
      end
      if (record.address_parity != parity64({30'b0, record.address})) begin
        fail($sformatf("address parity %b for %h", record.address_parity, record.address));
      end
      if (!packets.exists(key)) begin
        fail($sformatf("line of no packet: %s", describe(line)));
        return;
      end
      packet = packets[key];
      if (!packet.has_copy[lane]) begin
        fail($sformatf("line from a lane without that packet: %s", describe(line)));
        return;
      end

      // an error line follows a line of the copy to its queue, once, in queue order
      if (is_error_line(line)) begin
        error_lines_seen++;
        if (queue >= NUM_QUEUES || !error_line_fits(line, key[39:32], key[31:0], lane, queue)) begin
          fail($sformatf("error line differs: %s", describe(line)));
        end else if (!packet.clear_queue[lane][queue]) begin
          fail($sformatf("error line for a queue that took no line of that copy: %s", describe(line)));
        end else if (packet.error_queue[lane][queue] || queue <= packet.last_error_queue[lane]) begin
          fail($sformatf("error line twice or out of queue order: %s", describe(line)));
        end else begin
          packet.error_queue[lane][queue] = 1'b1;
          packet.last_error_queue[lane] = queue;
        end
        packet.error_lines[lane]++;
        return;
      end

      item = null;
      foreach (packet.lines[lane][i]) begin
        if (packet.lines[lane][i].index == index) begin
          item = packet.lines[lane][i];
        end
      end
      if (item == null) begin
        fail($sformatf("line of a message that must not hit: %s", describe(line)));
        return;
      end
      if (item.seen) begin
        fail($sformatf("line stashed twice: %s", describe(line)));
        return;
      end
      if (packet.error_lines[lane] > 0 && !line[DESC_ERROR_BIT]) begin
        fail($sformatf("line without the error bit after the error lines of its copy: %s", describe(line)));
      end
      item.seen = 1'b1;
      packet.seen++;
      packet.line_count[lane]++;
      if (line[DESC_ERROR_BIT]) begin
        packet.error_bit[lane] = 1'b1;
      end else begin
        packet.clear_queue[lane][queue] = 1'b1;
      end

      // the error bit marks a revoked copy, which the tally judges
      mask = '1;
      mask[DESC_ERROR_BIT] = 1'b0;
      if (packet.loose) begin
        mask[DESC_GAP_BIT] = 1'b0;
      end
      if (((line ^ item.line) & mask) != 0) begin
        fail($sformatf("line differs\n   seen     %s\n   expected %s", describe(line), describe(item.line)));
      end
    endfunction

    // winners, revoked copies and the lines missing from the winning copies, as beats
    function void tally();
      lost_beats = 0;
      lost_pair_beats = '{0, 0};
      lost_lines = 0;
      lost_packets = 0;
      foreach (winners[l]) begin
        winners[l] = 0;
        revoked_copies[l] = 0;
      end
      foreach (order[k]) begin
        stream_packet packet;
        int lane;
        int clear_copies;
        bit beat_lost[int];
        packet = packets[order[k]];
        lane = -1;
        clear_copies = 0;
        for (int l = 0; l < NUM_LANES; l++) begin
          if (!packet.has_copy[l]) begin
            continue;
          end
          if (packet.revoked(l)) begin
            revoked_copies[l]++;

            // a revoked copy that delivered lines without the error bit sends error lines for them
            for (int q = 0; q < NUM_QUEUES; q++) begin
              if (packet.clear_queue[l][q] && !packet.error_queue[l][q]) begin
                fail($sformatf("no error line for queue %0d after the revoked copy of lane %0d, channel %h sequence %0d", q,
                               l, order[k][39:32], order[k][31:0]));
              end
            end
          end else if (packet.line_count[l] > 0) begin
            clear_copies++;
            lane = l;
          end
        end
        if (clear_copies > 1) begin
          fail($sformatf("lines of channel %h sequence %0d from two lanes, neither revoked", order[k][39:32],
                         order[k][31:0]));
        end
        if (lane >= 0) begin
          packet.winner = lane;
          winners[lane]++;
        end else begin
          int first;
          first = -1;
          for (int l = 0; l < NUM_LANES; l++) begin
            if (packet.has_copy[l] && (first < 0 || packet.order[l] < packet.order[first])) begin
              first = l;
            end
          end
          lane = first;
          if (packet.lines[lane].size() > 0) begin
            lost_packets++;
          end
        end

        // lines of a revoked winner count as lost too
        foreach (packet.lines[lane][i]) begin
          if (!packet.lines[lane][i].seen || packet.revoked(lane)) begin
            lost_lines++;
            for (int b = packet.lines[lane][i].first_beat; b <= packet.lines[lane][i].last_beat; b++) begin
              beat_lost[b] = 1'b1;
            end
          end
        end
        lost_beats += beat_lost.num();
        lost_pair_beats[order[k][39]] += beat_lost.num();
      end
    endfunction
  endclass

  // beats waiting for each MAC port
  class lane_feed;
    static beat_t beats[NUM_LANES][$];

    static function void push_idle(input int lane, input int cycles);
      beat_t beat;
      beat.valid = 1'b0;
      beat.tag = -1;
      for (int i = 0; i < cycles; i++) begin
        beats[lane].push_back(beat);
      end
    endfunction
  endclass

  // frames, IDs and models of one run
  class bench_env;
    random_source rng;
    group_board board;
    stream_board stream;
    logic [8:0] session_base[2];
    logic [31:0] hit_ids[$];
    logic [31:0] miss_ids[$];
    int id_queue[logic [31:0]];
    int next_frame_id;
    logic [63:0] stamp_clock[NUM_LANES];
    int cursor[NUM_LANES];
    logic [31:0] next_sequence[logic [7:0]];

    function new(input int seed);
      rng = new(64'(seed));
      board = new();
      stream = new();
      session_base[0] = 9'h0A5;
      session_base[1] = 9'h1C3;
      next_frame_id = 1;
      for (int l = 0; l < NUM_LANES; l++) begin
        stamp_clock[l] = 64'(l + 1) << 48;
        cursor[l] = 0;
      end
    endfunction

    function logic [63:0] next_stamp(input int lane);
      stamp_clock[lane] = stamp_clock[lane] + 64'(rng.range(1000, 90000));
      return stamp_clock[lane];
    endfunction

    function logic [31:0] pick_hit();
      return hit_ids[rng.range(0, hit_ids.size() - 1)];
    endfunction

    function logic [31:0] pick_miss();
      return miss_ids[rng.range(0, miss_ids.size() - 1)];
    endfunction

    // a message, built apart because a call inside new() loses its value in the simulator
    function mdi_message make_message(input logic [31:0] id, input int length);
      mdi_message message;
      message = new(id, length, rng);
      return message;
    endfunction

    // a packet of messages of one length
    function mdi_frame new_packet(input int lane, input logic [6:0] session_low, input logic [31:0] sequence_number,
                                            input int count, input int length = 12, input int miss_percent = 0);
      mdi_frame frame;
      logic [63:0] stamp;
      stamp = next_stamp(lane);
      frame = new(lane, {session_base[lane >> 1], session_low}, sequence_number, stamp);
      frame.frame_id = next_frame_id++;
      for (int m = 0; m < count; m++) begin
        mdi_message message;
        logic [31:0] id;
        id = (miss_percent > 0 && rng.chance(miss_percent)) ? pick_miss() : pick_hit();
        message = make_message(id, (length > 0) ? length : rng.range(MESSAGE_MIN_BYTES, MESSAGE_MAX_BYTES));
        frame.messages.push_back(message);
      end
      return frame;
    endfunction

    // copy of a packet for the other lane of its pair
    function mdi_frame copy_packet(mdi_frame frame, input int lane);
      mdi_frame other;
      logic [63:0] stamp;
      stamp = next_stamp(lane);
      other = frame.copy_to(lane, stamp);
      other.frame_id = next_frame_id++;
      return other;
    endfunction

    // queue a frame at a beat offset from the group start
    function frame_plan launch(mdi_frame frame, input int offset, input bit track = 1'b1);
      beat_t beats[$];
      frame_parse parse;
      frame_plan plan;
      int lane;
      lane = frame.lane;
      frame.build();
      parse = new(frame, session_base[lane >> 1]);
      frame.make_beats(beats, frame.frame_id * 4096);
      if (offset > cursor[lane]) begin
        lane_feed::push_idle(lane, offset - cursor[lane]);
        cursor[lane] = offset;
      end
      plan = new(frame, parse, longint'(cursor[lane]));
      plan.discarded = !board.enabled;
      foreach (beats[b]) begin
        lane_feed::beats[lane].push_back(beats[b]);
      end
      cursor[lane] += beats.size();
      if (track) begin
        board.add(plan);
      end
      return plan;
    endfunction

    function logic [7:0] channel_of(input int lane, input logic [6:0] session_low);
      return {1'(lane >> 1), session_low};
    endfunction

    // next sequence of a channel, so that packets of runs that share it stay in order
    function logic [31:0] sequence_of(input logic [7:0] channel);
      if (!next_sequence.exists(channel)) begin
        next_sequence[channel] = 32'd1000;
      end
      return next_sequence[channel]++;
    endfunction

    // an ID whose filter entry sends it to a queue
    function logic [31:0] id_for_queue(input int queue);
      foreach (hit_ids[i]) begin
        if (id_queue[hit_ids[i]] == queue) begin
          return hit_ids[i];
        end
      end
      return hit_ids[0];
    endfunction

    // a packet whose messages all carry one ID
    function mdi_frame packet_with_id(input int lane, input logic [6:0] session_low,
                                                input logic [31:0] sequence_number, input int count,
                                                input logic [31:0] id, input int length = 12);
      mdi_frame frame;
      frame = new_packet(lane, session_low, sequence_number, 0);
      for (int m = 0; m < count; m++) begin
        mdi_message message;
        message = new(id, length, rng);
        frame.messages.push_back(message);
      end
      return frame;
    endfunction

    // an ID with the same set as another
    function logic [31:0] same_set(input logic [31:0] id, input int variant);
      logic [8:0] step;
      step = 9'(variant * 37 + 1);
      return id ^ {14'b0, step, step};
    endfunction

    // frames that a reset may cut, lose or finish
    function frame_plan launch_cut(mdi_frame frame, input int offset);
      frame_plan plan;
      plan = launch(frame, offset);
      plan.interrupted = 1'b1;
      plan.may_commit = !plan.parse.frame_error;
      plan.may_revoke = 1'b1;
      plan.check_optional = 1'b1;
      return plan;
    endfunction

    // frames that the lane takes whole or loses whole, never cut: after a lane reset, or
    // while a configuration reset disables the lanes
    function frame_plan launch_whole(mdi_frame frame, input int offset);
      frame_plan plan;
      plan = launch_cut(frame, offset);
      plan.may_revoke = plan.parse.frame_error;
      plan.lines_whole = 1'b1;
      return plan;
    endfunction

    // a frame that the lane ignores, to take the discard after a lane reset
    function void launch_flush(input int lane, input int offset);
      mdi_frame frame;
      frame_plan plan;
      logic [63:0] stamp;
      stamp = next_stamp(lane);
      frame = new(lane, 16'h0, 32'h0, stamp);
      frame.frame_id = next_frame_id++;
      frame.destination = 48'h0200_0000_0001;
      frame.extra_payload = '{8'h01, 8'h02, 8'h03, 8'h04};
      plan = launch(frame, offset, 1'b0);
      board.counters.lanes[lane][LANE_FRAMES].slack++;
      board.counters.lanes[lane][LANE_IGNORED].slack++;
      board.counters.lanes[lane][LANE_ABORTED].slack++;
      board.counters.lanes[lane][LANE_DISCARDED].slack += plan.parse.beats;
    endfunction
  endclass

endpackage
