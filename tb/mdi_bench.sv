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
      counters.clear();
    endfunction

    // lane reset: open packets forgotten, lane counters cleared
    function void lane_reset();
      arbiter_forget_all();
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
      counters.injector[INJECTOR_STASHED].value++;
      lines_seen++;
    endfunction

    // expected lines of one frame in one candidate
    function void candidate_lines(frame_plan plan, input int verdict, input bit gap, ref expected_line lines[$]);
      lines.delete();
      if (verdict != int'(VERDICT_PASS)) begin
        return;
      end
      line_predictor::frame_lines(plan.frame, plan.parse, filter, gap, 1'b0, lines);
      if (plan.interrupted) begin
        foreach (lines[i]) begin
          lines[i].optional = 1'b1;
          lines[i].error_mode = ERROR_EITHER;
        end
      end
    endfunction

    // observed lines of a frame against a candidate's
    function bit frame_fits(frame_plan plan, input int verdict, input bit gap, stash_record_t observed[$],
                            input bit report);
      expected_line lines[$];
      bit used[];
      bit fits;
      candidate_lines(plan, verdict, gap, lines);
      used = new[observed.size()];
      fits = 1'b1;
      foreach (lines[i]) begin
        bit found;
        found = 1'b0;
        foreach (observed[o]) begin
          if (line_key_of(observed[o].data) == line_key(lines[i].lane, lines[i].channel, lines[i].sequence_number,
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

    // count what a resolved frame did
    function void account(counter_book book, frame_plan plan, input int verdict, input bit gap,
                          stash_record_t observed[$]);
      expected_line lines[$];
      count_frame(book, plan, verdict);
      if (verdict != int'(VERDICT_PASS)) begin
        return;
      end
      count_lookups(book, plan);
      candidate_lines(plan, verdict, gap, lines);
      foreach (lines[i]) begin
        bit found;
        found = 1'b0;
        foreach (observed[o]) begin
          if (line_key_of(observed[o].data) == line_key(lines[i].lane, lines[i].channel, lines[i].sequence_number,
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
              if (!frame_fits(mine_plans[p], predictor.results[r].verdicts[p], predictor.results[r].gaps[p], mine[p],
                              1'b0)) begin
                fits = 1'b0;
              end
            end
            if (fits) begin
              counter_book delta;
              delta = new();
              foreach (mine_plans[p]) begin
                account(delta, mine_plans[p], predictor.results[r].verdicts[p], predictor.results[r].gaps[p], mine[p]);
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
            void'(frame_fits(mine_plans[p], first.results[0].verdicts[p], first.results[0].gaps[p], mine[p], 1'b1));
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
      plans.delete();
      race_write = 1'b0;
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

    // between groups no packet is open, so a lane reset changes no entry
    function void arbiter_forget_all();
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
    int winner;
    int seen;
    int expected_count;
    bit loose;

    function new();
      foreach (has_copy[l]) begin
        has_copy[l] = 1'b0;
      end
      winner = -1;
      seen = 0;
      expected_count = 0;
      loose = 1'b0;
    endfunction
  endclass

  // scoreboard of the continuous runs: the first copy of a packet wins
  class stream_board;
    stream_packet packets[logic [39:0]];
    logic [39:0] order[$];
    int errors;
    longint lines_seen;
    int winners[NUM_LANES];
    longint lost_beats;
    longint lost_lines;

    function new();
      errors = 0;
      lines_seen = 0;
      lost_beats = 0;
      lost_lines = 0;
      foreach (winners[l]) begin
        winners[l] = 0;
      end
    endfunction

    function void fail(input string text);
      errors++;
      if (errors < 40) begin
        $display("BENCH ERROR %t stream: %s", $time, text);
      end
    endfunction

    // record one copy with its lines
    function void add_copy(mdi_frame frame, frame_parse parse, filter_model filter, input bit loose);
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
      packet.loose = loose;
      line_predictor::frame_lines(frame, parse, filter, 1'b0, 1'b0, packet.lines[frame.lane]);
      packet.expected_count = packet.lines[frame.lane].size();
    endfunction

    // one line at the stash port
    function void take(input stash_record_t record);
      logic [511:0] line;
      logic [39:0] key;
      stream_packet packet;
      int lane;
      int index;
      logic [511:0] mask;
      expected_line item;
      line = record.data;
      lines_seen++;
      key = {line[DESC_CHANNEL_LSB +: 8], line[DESC_SEQUENCE_LSB +: 32]};
      lane = int'(line[DESC_LANE_LSB +: 2]);
      index = int'(line[DESC_INDEX_LSB +: 8]);
      if (!packets.exists(key)) begin
        fail($sformatf("line of no packet: %s", describe(line)));
        return;
      end
      packet = packets[key];
      if (!packet.has_copy[lane]) begin
        fail($sformatf("line from a lane without that packet: %s", describe(line)));
        return;
      end
      if (packet.winner < 0) begin
        packet.winner = lane;
        winners[lane]++;
      end else if (packet.winner != lane) begin
        fail($sformatf("lines of one packet from two lanes (%0d first): %s", packet.winner, describe(line)));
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
      item.seen = 1'b1;
      packet.seen++;
      mask = '1;
      if (packet.loose) begin
        mask[DESC_ERROR_BIT] = 1'b0;
        mask[DESC_GAP_BIT] = 1'b0;
      end
      if (((line ^ item.line) & mask) != 0) begin
        fail($sformatf("line differs\n   seen     %s\n   expected %s", describe(line), describe(item.line)));
      end
      if (record.parity != line_parity(line)) begin
        fail($sformatf("stash parity %h, line gives %h", record.parity, line_parity(line)));
      end
      if (record.address_parity != parity64({30'b0, record.address})) begin
        fail($sformatf("address parity %b for %h", record.address_parity, record.address));
      end
    endfunction

    // lines missing from the winning copies, as beats
    function void tally();
      lost_beats = 0;
      lost_lines = 0;
      foreach (order[k]) begin
        stream_packet packet;
        int lane;
        bit beat_lost[int];
        packet = packets[order[k]];
        lane = packet.winner;
        if (lane < 0) begin
          for (int l = 0; l < NUM_LANES; l++) begin
            if (lane < 0 && packet.has_copy[l]) begin
              lane = l;
            end
          end
        end
        foreach (packet.lines[lane][i]) begin
          if (!packet.lines[lane][i].seen) begin
            lost_lines++;
            for (int b = packet.lines[lane][i].first_beat; b <= packet.lines[lane][i].last_beat; b++) begin
              beat_lost[b] = 1'b1;
            end
          end
        end
        lost_beats += beat_lost.num();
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
      plan.end_optional = 1'b1;
      plan.check_optional = 1'b1;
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
