Design review
=============

The plan was reviewed before design work by readers who had only the requirements and
the plan, and who worked concrete cases through it. Findings R1 to R12 come from that
review. A second review of the changed arbitration, buffering and reset details added
S1 to S4. M1, M2 and P1 are the counterexamples of :doc:`protocol_models`, F1 to F6
were found later by reasoning on the RTL or by the testbench, and T1 to T10 come from a
review of the pair-first serving and gap-fill bound (S2) by a reader who had only the
requirements and the changed specification. V1 to V4 are RTL mutants that no testbench
run caught in a whole run of the sign-off mutants check. C1 and E1 come from the clock
report and the timing of whole sign-off runs. G1 to G7 come from the review of the
1.25 GHz grade, whose readers had the requirements, the plan, the grade's limits and the
records of release 1.1, and from one run of the released testbench at 800 ps. B1 to B5
come from a review of the testbench changed for both periods, by a reader who had only
the specification, the interface and the testbench before and after the change. L1 to
L7 come from the grade's routed layouts and whole sign-off runs
(``runs/2026-12-25-grade-1250-closure.rst``). K1 to K6 come from the review of
the spare cells of release 1.3, whose readers had the requirements and the plan
(``runs/2026-12-25-spare-cells.rst``). The rows of the metal-only fix of release 1.4
stand in a table of their own at the end, under the ids M1 to M4 that the plan's review
gave them; they are not the protocol models' M1 and M2.

Each row gives the failing case, its severity, the fix (or the reason for none) and the
test or run that covers it. Runs named ``+test=...`` are testbench runs, followed by the
names of their cases in quotes. A row is "tested" when those cases exist and pass at
commit 47b05f5, and "planned" where the test does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 23 12

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - R1
     - Packet 1001 is lost on feed A. A's 1002 passes with a gap, and B's 1001, the
       only copy, arrives after it and is dropped as lower than expected.
     - critical
     - Each channel entry keeps a 24-bit window of missing sequences below the expected
       one. A lower packet passes once if its bit is set. Older copies are counted as
       late, so the window is the A/B skew covered. A jump of 24 or more is a far jump
       (decision D1), so no skipped sequence leaves the window at once.
     - protocol models; ``+test=arbitration`` "gaps and fills", "window edge" (fill at
       the edge and just past it), "fill racing a jump"
     - tested
   * - R2
     - No unit forms the channel. From the session's low byte the two pairs share
       entries and drop each other's packets. From the multicast group A and B never
       share one, and every B copy passes.
     - major
     - Channel = pair and session[6:0]. A pair's sessions share session[15:7] with a
       configured base, and other sessions are dropped and counted.
     - ``+test=arbitration`` "pairs apart", "same cycle", "foreign and late"
     - tested
   * - R3
     - A's copy wins and its messages are stashed, then ``tuser`` flags an error at
       ``tlast``. B's clean copy is dropped as a duplicate, so the host has only a
       corrupt copy and no mark.
     - major
     - A frame error on a winning copy revokes its sequence into the window and sets the
       gap flag. Lines still in the lane carry the error bit. The interface states that a
       sequence can reach a ring twice and which copy the host keeps.
     - protocol models; ``+test=errors`` "tdata parity", "frame error with the other
       copy before, during and after", "truncation"
     - tested
   * - R4
     - An upset in a ring base sends a line far away, and neither the address nor the
       timestamp carries parity, so nobody can see it.
     - major
     - Ports ``stash_addr_parity`` and ``rxN_tstamp_parity`` added. Ring state carries
       parity from each configuration write and is checked at each use.
     - ``+test=errors`` "header and timestamp parity", "channel table parity", "filter
       table parity", "ring parity"; every run checks the parity of each stashed line
       and address
     - tested
   * - R5
     - ``cfg_rst_n`` held the divider, so ``cfg_clk`` stopped and the configuration reset
       could neither act nor release. ``awready`` stayed high and a write was taken in
       reset and never answered.
     - critical
     - Only the core reset holds the divider. The AXI4-Lite handshake outputs and
       ``axil_irq`` are low while either the synchronized configuration reset or its
       two-flop delayed copy is low. The minimum length covers the synchronizer and the
       delayed reset.
     - ``+test=resets`` "configuration reset" (a write held on ``awvalid``, an ID read
       right after the release), "every reset together"; ``+test=config`` "reset
       values"
     - tested
   * - R6
     - SRAMs start with random data. An all-ones channel entry reads valid with expected
       0xFFFFFFFF, and random filter entries give false hits and parity errors.
     - critical
     - After every core reset a sweep writes an empty entry with good parity to all
       addresses of the nine 256x64 macros. Lanes discard frames until it ends, and a
       status bit shows it.
     - ``+test=config`` "reset values" (entries after the sweep); ``+test=resets`` "core
       reset at each beat of a frame" (frames across the sweep's end); ``make sram-init``,
       the bench on the final netlist from all-ones and random SRAM contents with every
       word of the sweep checked
     - tested in RTL; ``make sram-init`` passed on the netlist of the signoff-3 layout
       (config and workload from both fills, 0 faults)
   * - R7
     - ``mac_rst_n`` alone in mid-frame drops beats while the core side is still inside
       the frame. Later beats are spliced on, and the timestamps pop one packet late from
       then on.
     - critical
     - Each FIFO entry carries a start bit, which alone pops the timestamp FIFO. After a
       reset or a dropped beat the write side discards to the next ``tlast`` and writes an
       abort entry. Either reset clears both sides of the lane.
     - ``+test=resets`` "MAC reset at each core cycle of a frame", "core reset at each
       beat of a frame", each followed by three checked packets on both pairs
     - tested
   * - R8
     - Length prefixes of 0 give four messages a beat. The lane falls to a beat every 8
       cycles, and its FIFO overflows in about 33 cycles.
     - major
     - A length below 12 or above 48, or one past the UDP payload, drops the rest of the
       packet as malformed, so the parser keeps its rate. Truncation by ``tlast`` is a
       frame error.
     - ``+test=errors`` "malformed at line rate" (prefixes 0, 1, 9, 65,535, 49 and 11, a
       length past the payload and a truncated packet, each between good packets)
     - tested
   * - R9
     - The way-tile channels leave rows of 6 to 8 um after keep-outs, which the stock
       tap insertion skips, so 620 row segments are beyond 30 um of a tap.
     - major
     - The floorplan script taps every row segment of the channels. Gaps under 14 um get
       a hard blockage, wider ones taps and a soft blockage.
     - ``signoff run --early`` in CI (``make signoff-early``);
       ``scripts/check_floorplan.tcl`` (``make check-floorplan``)
     - both run by CI (``make ci``) and passing at the landing of commit e5e1de6
   * - R10
     - The macro rows draw about 2 W/mm². With one feed point per rail every 50 um, a
       measured ASAP7 case at 1.6 W/mm² dropped 2.7%, above the 2% limit.
     - major
     - Each connection is modelled as several points along the M9 straps under a pad,
       and the M8 straps over the macro rows are widened.
     - ``ir`` in the whole sign-off runs, with the macro powers of the limits
     - passes: 0.55% in signoff-2, 0.64% in signoff-3
   * - R11
     - The locked cell count is twice the estimate, so the size check would accept
       150,000 cells.
     - minor
     - No change. Synthesis settings alone move the count by half. ``NUM_QUEUES`` is set
       to the accepted value that comes nearest 50,000 cells, and the placed count is
       reported against that.
     - run ``sizing``; the placed count in the README's targets table at every run
     - done, count above the estimate (see :doc:`specification`)
   * - R12
     - 159 x 207 um is 588.9 rows by 3,833.3 sites, off the row and site grid.
     - minor
     - The outline is snapped to whole rows and sites, now and at RTL freeze.
     - ``scripts/check_floorplan.tcl``, outline item
     - passes at place-2
   * - S1
     - One corrupted sequence number (bit 20 flipped) is taken as a far jump. Expected
       moves ahead and every later packet is late on both feeds, so the channel is
       blocked.
     - critical
     - A jump beyond the window is applied only at the packet's clean end (commit) and
       forgotten at a revoke. The first packet on an invalid entry is provisional too (F2).
     - protocol models; ``+test=arbitration`` "far jump" (revoked, committed,
       shadowed)
     - tested
   * - S2
     - During a gap fill both feeds of a pair pass at once (rx0 lost 100 and sends 101
       while rx1 sends 100), and rx2 passes too. With 116 messages of 12 bytes a packet
       the filter falls behind by about 100 messages, against about 20 messages of
       buffering ahead of it, and an ``rx_fifo`` overflows.
     - major
     - The filter and the staging buffer serve the two pairs in turn, then the two lanes
       of a pair, so each pair keeps half the filter's rate (265.6 M messages/s against
       260.4 M/s for one feed of 12-byte messages) and a gap fill on one pair never costs
       the other a beat. The overlap that a pair's buffering absorbs is derived in
       :doc:`specification` (9 messages of 12 bytes in consecutive fills, or any overlap
       with no message under 24 bytes), with the outcome beyond it. Reviewed again as T1
       to T10.
     - ``+test=workload`` gap fill of 9 messages on pair 0 with pair 1 at full rate
       (``lost_beats`` 0), and one of 40 messages (pair 1 loses nothing, the counts,
       revokes and error lines of pair 0 add up)
     - fixed
   * - S3
     - B lags A by 50 ns and A's 1,000-byte frame ends with ``tuser``. B's good copy was
       already dropped as shadowed when A fails, so no copy survives.
     - major
     - Each lane's open packet is kept and the dropped copy counted as shadowed. The
       revoke marks the sequence missing and sets the gap flag, so the host sees the
       loss. After the revoke, the lane writes one error line (error flag, channel,
       sequence, queue) to each ring that took a line of the packet without the error
       bit, lowest queue first.
     - protocol models; ``+test=errors`` "frame error with the other copy before,
       during and after" (16-message packets reaching every ring, error lines in all 8
       rings, and in all but ring 5 with ring 5 disabled)
     - fixed
   * - S4
     - An asynchronous reset assertion could change the divider's input inside its
       setup window and glitch ``cfg_clk``.
     - major
     - The divider is held from two further core flops after the reset synchronizer, and
       the configuration state is reset from the synchronized reset delayed by two
       ``cfg_clk`` flops.
     - ``+test=resets`` (each reset asserted at a different cycle of a frame, and all
       together)
     - tested
   * - M1
     - With no record of a provisional pass, A's and B's headers of the first packet on
       an invalid entry both pass, and the packet reaches the ring twice.
     - critical
     - The arbiter keeps each lane's open packet for every pass (decision D3), so the
       second copy is shadowed.
     - protocol models; ``+test=arbitration`` "same cycle" (both copies in the same
       MAC cycle, and up to two MAC cycles apart)
     - tested
   * - M2
     - The same fault with a valid entry: after a loss longer than the window on both
       feeds, both copies of the next packet pass as far jumps.
     - critical
     - Decision D3, as for M1.
     - protocol models; ``+test=arbitration`` "far jump" (shadowed case)
     - tested
   * - P1
     - A request two cycles behind a commit or table write of the same channel reads the
       table before the write, so the compare-update sees the old entry and passes a
       duplicate.
     - critical
     - The read stage takes the write-back register when the channels match (decision
       D11).
     - protocol models; ``+test=arbitration`` "back to back", "software write racing a
       packet"
     - tested
   * - F1
     - A ``mac_rst_n`` cuts a passed packet part-way. The arbiter forgets the open
       packet without a revoke, so its stashed lines carry no error bit and its sequence
       counts as passed.
     - major
     - Found by reasoning. At a ``mac_rst_n`` the arbiter revokes every lane's open
       packet itself, ahead of any lane request. The message buffers and line register
       are cleared only by the core reset, so complete messages of the cut packet leave
       with the error bit and its earlier lines get error lines (S3).
     - ``+test=resets`` "MAC reset at each core cycle of a frame" on all four lanes,
       with a reference model that revokes the cut packet; "lane disable in the middle
       of a packet" (nothing is revoked)
     - fixed
   * - F2
     - After the sweep, the first header of a channel carries a corrupted sequence (bit
       20 flipped) and ends with a parity error. The entry takes that sequence at once,
       the revoke only marks it missing, and every later packet is late on both feeds.
     - major
     - Found by reasoning against decision D2. The first packet on an invalid entry is
       now provisional and applied at its commit (commit aebccb7).
     - ``+test=arbitration`` worked case, passing in the whole sign-off run at f17dc14
     - fixed
   * - F3
     - Expected is 100, both feeds lose 100 to 129, and B also loses 130. B passes 131
       as a far jump. A lags by more than a frame and passes 130 as a far jump while
       B's frame is open. B's commit writes expected 132, and A's commit then writes
       131, so A's copy of 131 passes as well.
     - major
     - Found by reasoning against decision D4. A provisional commit now reads the entry
       and applies from the current expected sequence (commit aebccb7).
     - ``+test=arbitration`` worked case, passing in the whole sign-off run at f17dc14
     - fixed
   * - A1
     - Architecture change after the review. Under overload the four 8-beat FIFOs
       overflowed together and the discards took the next frames' headers, so the
       filter stood idle and the saturation run measured 2.051 cycles a message
       against 2.0.
     - major
     - The FIFO holds 16 beats, and a message is looked up only once it is sure to
       complete. About 2,600 more flops (``runs/2026-12-24-saturation.rst``).
     - ``+test=saturation`` (2.000), ``+test=workload`` (no lost beat), ``+test=latency``
       (11)
     - fixed
   * - F4
     - A lane reset that lands in the cycle after a staging grant stops the simulation on
       the staging buffer's assertion that a granted lane holds its line
       (``+test=resets +flood_offset=0``).
     - minor
     - Found by the testbench. A lane reset no longer clears the lane's line register,
       so every grant completes and the assertion stands unchanged. The core side of the
       lanes and the arbiter take the lane reset through two further core flops, so all
       their flops see an assertion at the same edge (T1, T2).
     - ``+test=resets`` "MAC reset while frames are dropped" at offsets 0 to 7, both
       phases of a staging grant
     - fixed
   * - F5
     - With the FIFO full, two frames lost while one abort entry is still owed share that
       entry, so the aborted-frame counter reads lower than the frames lost, where the
       interface counts each lost frame.
     - minor
     - Found by the testbench. The FIFO's write side counts lost frames in 16 bits, one
       abort entry carries the count, and the lane's aborted-frame counter adds it.
     - ``+test=lanes`` exact abort count, always checked, with 18 messages on every lane
       and 24 on lanes 0 and 3
     - fixed
   * - F6
     - A VLAN frame that ends inside beat 5, before its UDP length or session bytes, is
       judged on bytes beyond ``tkeep`` and is counted as malformed or foreign, not as
       truncated. The interface does not settle which.
     - minor
     - Found by the testbench. :doc:`interface` gives the outcome by frame length: a
       frame that ends before its UDP header is ignored, one that ends later inside its
       payload is truncated (a frame error), and header checks use only bytes inside
       ``tkeep``.
     - ``+test=lanes`` "frames that end in the header", tagged frames of 39 to 47 bytes
       and both sides of the ignore boundary
     - fixed
   * - T1
     - A ``mac_rst_n`` asserted inside the setup window of a staging grant's edge reaches
       some of the flops of the grant, the free list and the lane's hand-over at that edge
       and others at the next: a slot stays taken, a line is written to a free slot, or a
       line is staged and also kept.
     - major
     - The staging buffer no longer sees the lane reset, and the lanes and the arbiter take
       it through two further core flops, so every flop that uses it sees it at the same
       edge.
     - ``+test=resets`` "MAC reset while frames are dropped", offsets 0 to 7
     - fixed
   * - T2
     - A line granted at the end of an odd cycle, with ``mac_rst_n`` asserted in the even
       cycle after it, is staged without the error bit; the interface said a line still
       inside the lane carries it, and no error line was promised, so the host could keep
       it and the fill copy too.
     - major
     - :doc:`interface` states that such a line leaves without the error bit, its queue is
       noted at the edge that takes it, and that queue gets an error line.
     - ``+test=resets`` "MAC reset while frames are dropped"; ``+test=errors`` error lines
     - fixed
   * - T3
     - rx0 loses two 8-message packets and passes a long one; rx1 fills both back to back,
       16 lookups in a row, and rx0's backlog exceeds its room. The bound held per fill
       packet, not per overlap.
     - major
     - The bound counts every message of consecutive fills (9 messages of 12 bytes).
     - ``+test=workload`` gap fill of 9 messages
     - fixed
   * - T4
     - A feed that averages over 24 bytes but has a run of 12-byte packets overruns the
       bound, so "an average of 24 bytes fits at any overlap" was false.
     - major
     - The condition is that no message is shorter than 24 bytes.
     - document only
     - fixed
   * - T5
     - Beyond the bound the abort entry is written only after the aborted frame's last
       beat, so the copy behind can reach the arbiter first and be dropped as shadowed; the
       revoke then leaves no copy of that sequence.
     - major
     - None. Both documents state the loss and the counters that show it (aborted frames,
       shadowed, gap flag). A repeated overlap beyond the bound can lose several packets in
       a row.
     - ``+test=workload`` 40-message fill (counts, revokes, window and gap flag checked).
       An early revoke through the pointer crossing was studied and reviewed (findings U1
       to U10); it does not meet the aim and was not built, see the record of the study.
     - open, stated
   * - T6
     - A frame whose first beat finds the FIFO full counts only as aborted, not as a frame
       error, against both documents.
     - minor
     - The documents count the frame error only when the parser took the frame's first
       beat, as the RTL does.
     - ``+test=lanes`` exact abort counts
     - fixed
   * - T7
     - The receive-lane text still said each lane gets an equal share of the filter, which
       pair-first serving changes when three lanes ask.
     - minor
     - Reworded; the saturation run measures 2.000 cycles a message with pair-first
       serving.
     - ``+test=saturation``
     - fixed
   * - T8
     - The full flag's one-message margin did not cover the three beats that a read pointer
       up to three ``mac_clk`` cycles old can hide.
     - minor
     - The margin is derived from the pointer crossing, which gives the bound of 9
       messages.
     - document only
     - fixed
   * - T9
     - A copy behind by just under one packet passes normally while the other copy's packet
       is still open, an overlap with no gap or fill recorded.
     - minor
     - An overlap is defined by both lanes of a pair having a passed packet open.
     - document only
     - fixed
   * - T10
     - The F4 rule did not say whether it held under ``core_rst_n`` or for a ``mac_rst_n``
       held for many cycles.
     - minor
     - The rule is stated for ``mac_rst_n`` only, held for any length.
     - ``+test=resets``
     - fixed
   * - V1
     - ``line_arbiter``: the enable of ``last_lane`` stuck at 1, so the round-robin
       pointer moves to the lane it would pick in cycles that serve no lane (slot busy,
       software access pending). After lane 2 is served and all four lanes ask together,
       lane 1 is served before lane 0. The interface left the winner of an A/B race free,
       so no run failed.
     - minor
     - :doc:`interface` now gives the service order and the bound that follows from it:
       while a lane asks, every other lane is served at most once. The testbench checks
       the order exactly.
     - ``+test=arbitration`` "service order" (all four lanes ask together after each
       lane in turn was served last; the mutant passes the wrong copy when lane 0 or
       lane 2 was served last)
     - caught
   * - V2
     - ``rx_parser`` of lane 0: ``overrun`` stuck at 0 in ``current_complete``. A message
       that runs past the UDP payload and ends in the beat after its start is marked
       complete in the beat where it fails. It is still discarded, but it is looked up in
       that cycle, so the filter's lookup counter rises by one. The bench's messages
       past the payload all had their ID complete in their first beat, and behind traffic
       it allowed 8 or 9 lookups a packet.
     - minor
     - :doc:`interface` states that a message starting at byte 3 to 6 of a beat that
       runs past the payload is never looked up. The lookup count behind traffic is
       checked exactly.
     - ``+test=lanes`` "messages past the UDP payload with the ID in the failing beat"
       (two lookups a packet, three on the mutant's lane), "messages past the UDP
       payload behind traffic"
     - caught
   * - V3
     - ``reset_sync`` of the lane MAC reset: ``test_mode`` seen as 0 at the test
       inverter only. The bypass cell then gives ``reset_in_n | stage2`` in test mode
       instead of ``reset_in_n``, and ``stage2`` in functional mode as before.
     - none
     - None possible. The outputs differ only with ``test_mode`` at 1, ``reset_in_n`` at
       0 and ``stage2`` at 1. ``stage2`` is cleared asynchronously by the same
       ``reset_in_n`` and set only by a clock edge while it is high, so that state is
       never reached and every flop behind the synchronizer samples the same value.
     - none, since no sequence at the ports reaches that state
     - not observable
   * - V4
     - ``msg_buffer`` of lane 0: ``open_seen`` stuck at 0. At a lane reset the messages of a
       packet that the parser let go in the cycle before are then not marked with the
       error bit.
     - minor
     - None found. ``open_seen`` covered a reset that reached the parser one cycle before
       the buffer. Since T1 the lane reset reaches both at the same edge, so the packet is
       still open in the cut cycle whenever it matters. This is reasoning, not a proof,
       and the register was not removed.
     - every bench run passes on the mutant, also with the cases of V1 to V3
     - open, judged not observable
   * - C1
     - The ``cfg_clk`` registers landed 71.6 ps after the ``core_clk`` registers at SS
       (signoff-5, signoff-6), against the schedule's plan of 0 within 20 ps. The divider
       took its clock from the ``core_clk`` root at the centre, and the divided clock went
       back south to the ``cfg_clk`` mux.
     - major
     - The divider takes ``core_clk`` through a clock mux of its own, which selects
       ``scan_clk`` in test mode like the root mux. It stands with the divider and the
       ``cfg_clk`` mux beside the ``core_clk`` port (RTL change after freeze).
     - ``make clock-report`` (schedule row ``cfg_clk``), equivalence, ``make scan-sim``,
       ``make xcheck``, ``+test=resets``, whole run signoff-7
     - fixed
   * - E1
     - The post-route ECO read the scan-input heads up to 11 ps better than sign-off at
       FF, and covered it with a 20 ps margin. It read the constraints before the
       parasitics, so the ports' mean-arrival reference was taken on estimated wires, its
       extraction gave vias no resistance, and it read timing after its own edits.
     - minor
     - Parasitics ahead of constraints, via resistance in every extraction, one session a
       round. The ten worst FF hold endpoints of each mode agree with sign-off within
       2 ps, and the margins follow from that.
     - ECO report against sign-off's reports in signoff-7
     - fixed
   * - G1
     - The testbench of release 1.1 at ``+period_ns=0.8``: ``+test=workload`` fails
       ("beyond the bound: no frame aborted"), since each lane gets more lookups at
       800 ps, and ``+test=resets`` finds no MAC reset in a flood that acts -1 or 0 edges
       after a line of the lane left, since the alignments move with the period.
     - major
     - Every case derives its stimulus from the period and prints what it reached: the
       gap-fill bound (9 messages at 941 ps, 14 at 800 ps) and the fill of four times
       it, frame lengths that keep the filter busy, slow packets and reset sweeps that
       span the same time, an aimed reset for each alignment that the fixed offsets
       miss. No check was removed and no bound loosened, and at 941 ps every printed
       figure and count is as released.
     - All ten runs at both periods, before and after, in the testbench record; the
       review B1 to B5; the bench, coverage and mutants checks of both configurations in
       whole runs, signoff-10 for release 1.1 and grade-so-2 for the grade (mutants 28 of
       30 at both periods, with the same survivors 3 and 13)
     - tested
   * - G2
     - ``+test=saturation`` sends 5 to 6 twelve-byte messages a frame, so four ports
       offer 568 million messages a second, under the 625 million that the filter takes
       at 800 ps, and the interval read 2.195 cycles against the bound of 2.0.
     - major
     - The frame length is the shortest from 5 to 6 up at which each port offers 5% over
       a quarter of the filter's rate: 5 to 6 messages at 941 ps, 8 to 9 at 800 ps
       (676 million a second). The specification gives 625 million for the grade.
     - ``+test=saturation`` at 800 ps: ``message_interval_cycles`` 2.000, with the offered
       rate printed, also in the bench check of grade-so-2
     - tested
   * - G3
     - Under an 800 ps bound, a reset port with a 400 ps input delay leaves 800 - 28 - 322
       (mean ``core_clk`` arrival at SS) - 400 = 50 ps on the block, less than a port
       buffer and one more buffer before the wire to the synchronizers.
     - major
     - Ports with no stated budget keep the on-block room of release 1.1. ``func.sdc``
       derives their floors from the period, 330 ps in and 375 ps out at 800 ps (470
       and 515 ps at 941 ps).
     - The reset paths under ``set_max_delay`` in the sign-off timing of grade-so-2: the
       worst recovery path at SS (``core_rst_n``) has +63.7 ps, and the constrained
       check passed.
     - tested
   * - G4
     - The scan inputs in ``func`` are timed on ``mac_clk``. With 470 ps of input delay,
       the 800 ps bound leaves about 50 ps for the port buffer, the wire and the SI setup,
       while the shift-mode hold of the same heads needs about 80 ps of path at SS.
     - major
     - The floor of G3 gives the heads the room of release 1.1.
     - The scan-input paths in ``func`` at SS and the shift hold of the same heads in the
       sign-off timing of grade-so-2. With the pins of release 1.1 the head of chain 1
       first missed shift hold at SS (row L3); after that fix both pass.
     - tested
   * - G5
     - Deriving every budget from one core-period variable would scale the MAC budget
       to 867 ps, under the 1020 ps of the MAC's share of ``mac_clk``, and would scale the
       uncertainties and the scan budgets.
     - minor
     - Only the ``core_clk`` and ``cfg_clk`` budgets, the floors of G3 and the bounds
       follow ``CORE_CLK_PERIOD``. The ``mac_clk`` period, the MAC budget, the
       uncertainties and the shift-mode budgets are fixed.
     - The sdc check of both grades: the grade passed sdc in whole runs grade-so-1 and
       grade-so-2 (``max_delays_ns=0.8``), and the resolved SDC at 941 ps equals that of
       release 1.1 line for line. Release 1.1 passed sdc in whole runs signoff-9 and
       signoff-10.
     - tested
   * - G6
     - 2.0 mW scaled by 1250 / 1062.5 is 2.353 mW, which a first draft of the grade's
       limits rounded down to 2.35 mW.
     - minor
     - 2.36 mW and 3.53 mW, rounded up, in the grade's limits.
     - The ir check of grade-so-2 at 2.36 and 3.53 mW (an estimate on the SRAMs' stated
       power)
     - tested
   * - G7
     - The outline is fixed and release 1.1 routed at 56.67%, so about 130 um² of cell
       growth remains before utilization leaves the area report's band, while sizing and
       buffering were the first levers.
     - minor
     - Threshold swaps, tap offsets and placement come before upsizing, and every grade
       run reports its cell area and utilization.
     - The area of each grade run in the run table: 56.96% routed and finished in
       grade-route-1, 0.04 points under the band, and 56.67% in grade-so-2 once hold
       repair on the global routes stopped padding endpoints that met its margin (row L4).
     - tested
   * - B1
     - At 800 ps the fill beyond the bound in ``+test=workload`` aborted 1 and 1 frames,
       revoked no copy with error lines and lost no packet (seed 8: 0 and 1 frames), so
       the checks on losses saw nothing. Pair 1 used far less than its half of the
       filter, and pair 0 took the spare lookups.
     - major
     - When one feed on pair 1 offers under 80% of its share (72% at 800 ps, 85% at
       941 ps), each lane of pair 1 carries a feed of its own of 20-byte messages. The
       case fails unless both lanes of pair 0 abort a frame, a revoked copy shows error
       lines and a packet is lost.
     - ``+test=workload`` at 800 ps, seeds 1 to 8: 1 to 7 frames aborted on each lane,
       1 to 5 packets lost; with pair 1 forced back to one feed, seeds 1 and 8 fail the
       new checks. At 800 ps pair 1 carries two feeds, not A/B copies. The bench check of
       grade-so-2 ran it with the default seed.
     - tested
   * - B2
     - At 800 ps, seeds 6, 11 and 17 of ``+test=resets`` miss an alignment of the MAC
       resets in a flood, because the lane does not let go of a line every 8 edges from
       the sixth short frame on.
     - minor
     - The run fails loudly, and the testbench of release 1.1 failed seeds 3 to 17 at
       941 ps. With B4 the eight fixed offsets reach all four alignments at 800 ps with
       the default seed. The filter's turn of a waiting lane made the lane's lines leave
       less regularly, so the testbench now aims up to three more resets at each
       alignment of either family still missed (00bd450); the check that every
       alignment is reached is unchanged.
     - ``+test=resets`` with seeds 1 to 17 at both periods passes at 9fe1ebe with 8
       queues, and seeds 1 to 6 at both periods with 16 (bench runs of the record of
       the filter's turn); sign-off's bench runs the default seed
     - tested
   * - B3
     - A timed MAC reset that saw no line of the lane within 64 edges carried on untimed
       and silent, where the watchdog used to fail the run.
     - minor
     - The case fails with a message. Both sign-off configurations plant a fault
       (``tests/cases/lane_holds_lines_after_mac_reset.patch``) that makes every lane
       hold its lines after a MAC reset alone until its port has been idle for 16
       ``mac_clk`` cycles, and the faults check requires ``+test=resets`` to fail on it.
     - faults check alone in both configurations: the bench's first error is this
       branch (``resets: lane 2: no line of the lane at the stash port within 64
       edges, so the MAC reset in a slow packet at -1 is not timed``) at 941 and 800 ps;
       faults check of signoff-12
     - tested
   * - B4
     - At 800 ps the MAC resets in a flood fell after the lane's loss was recorded, so
       most no longer met an owed abort, because their slow packet kept 10 messages.
     - minor
     - The slow packet is scaled with the period as in the FIFO cases (14 messages at
       800 ps, 10 at 941 ps).
     - A probe of a copy of the testbench: the lane's timestamp FIFO is full at seven of
       the eight resets at 800 ps, as at 941 ps. The testbench itself cannot see it at
       the ports.
     - fixed, not checked by the testbench
   * - B5
     - The MAC reset sweep, which runs on until a reset acts after a lane read a frame's
       last beat, did not check that it got there.
     - minor
     - The sweep fails if it never does.
     - ``+test=resets``: 1 edge with the default seed at both periods, 1 to 3 over seeds
       1 to 8; the bench checks of signoff-10 and grade-so-2
     - fixed
   * - L1
     - The Liberty check of the grade's first whole run (grade-so-1) failed: the model's
       setup arc of ``axil_awvalid`` was 5.32 ps over flat timing at SS, its hold arc of
       ``axil_rready`` 6.95 ps. The hand-off took off the AXI4-Lite input arcs the clock
       pessimism of the worst path with the removal, while the model writer's arc follows
       the worst path without it, which ended on another leaf of the ``cfg_clk`` tree.
     - minor
     - The hand-off takes the worst slack with the removal less the worst without it.
       The model of the utilization trial built by the old hand-off still fails (+4.53 ps),
       the new one passes; release 1.1's models are unchanged.
     - ``make liberty-check-1250`` in grade-so-2; ``make liberty-check`` in the closing
       run
     - fixed
   * - L2
     - The grade's LEF differed from release 1.1's in its pins. The pin placer keeps each
       pin in its edge region but follows the netlist, which synthesis at 800 ps changes,
       so a top level could not take either grade with one floorplan.
     - major
     - The grade's floorplan places each of the 1,294 signal pins where release 1.1's
       abstract has it. The two LEFs are now equal apart from the header line.
     - ``diff`` of the two LEFs in the record; the rebuilt check of both configurations
     - fixed
   * - L3
     - With release 1.1's pins, the scan-input head of chain 1 (``u_cfg.write_data[8]``)
       had 3.6 ps between its shift hold at SS and its functional bound on the same path,
       and missed hold by 0.2 ps. ``scan_clk`` is no clock in ``func``, so the repair at
       the clock tree had sized its way to the clock muxes for area, and it reached the
       registers 117 ps later in shift mode.
     - major
     - The grade's tree stage drives ``scan_clk`` to the muxes with two BUFx12f cells kept
       out of repair. Release 1.1 keeps its own (it reaches its registers at 425.6 ps in
       shift mode, the grade now at 357.1 ps).
     - ``signoff run --only slack,electrical`` before and after; slack check of
       grade-so-2
     - fixed
   * - L4
     - The grade routed at 56.96% utilization, 0.04 points under the band, because the
       hold repair on the global routes padded endpoints that met its margin: 1,613 hold
       buffers for 43 endpoints that missed 3 ps by at most 2.4 ps.
     - minor
     - That repair mends only the endpoints under its margin; the ECO mends what
       routing leaves. From release 1.3 release 1.1 takes it too, and both grades take
       it after the tree as well.
     - area report of grade-so-2; runs ``area-1`` and ``area-2``: release 1.1 from
       56.97% to 56.26%, the grade from 56.73% to 56.68%
     - fixed
   * - L5
     - The ``cfg_clk`` registers lead the ``core_clk`` registers by 10 to 13 ps more at FF
       than at SS, because the ``core_clk`` trunk from the port to the root is a long wire
       whose delay stays at FF, while the divided clock passes cells alone. After the tree
       the row read -8.6 ps at SS and -19.1 ps at FF.
     - minor
     - The routing stage picks the thresholds of the divider flop, its buffer and the
       ``cfg_clk`` mux that centre the two corners on the extracted wires. This cannot
       close the gap between them, which a wire in the divided clock's path could; that
       was not tried.
     - clock report of grade-so-2: +5.4 ps at SS, -7.5 ps at FF
     - fixed as far as centring goes
   * - L6
     - The design-rule deck found one marker of GATE.ACTIVE.S.4 in grade-so-1 and in
       grade-so-2, a rule outside release 1.1's 16 in signoff-10, where an ``AND2x2``
       abuts an ``AO211x2`` of the kit.
     - minor
     - The rule is broken by the one ``AO211x2`` of the layout, which the grade's
       placement repair put in; release 1.1 has none. The grade's repairs no longer use
       ``AO211x2``, which cost 24.6 um² (run ``area-1``).
     - drc check of grade-so-2 (1 marker); drc check of the closing run of release
       1.3 (see K3)
     - fixed
   * - L7
     - Review row E1 for the grade: the ECO's timing of the final layout does not agree
       with sign-off's within 1 ps at FF. Sign-off's five worst hold endpoints
       (``u_lane2.u_buffer.g_place[0].stamp_value[47]`` and its neighbours, +6.2 to
       +6.6 ps) read +8.5 ps in the ECO's session, 2.3 ps better, so none of them is in
       the ECO report's ten worst. On the worst path sign-off's capture clock arrives
       3.9 ps later and its launch 1.0 ps later, most of it on leaf nets of the tree.
     - minor
     - The cause is the extraction. With the same rules file the layout tool cuts a
       long wire into even pieces, where sign-off's extractor keeps a 933 ohm segment
       of the worst path's clock wire whole with 7.74 fF at its far end, 20.2 ps of
       Elmore delay to the leaf buffer against 17.5 ps. Timing, libraries, derates and
       CRPR agree (0.06 ps on the same SPEF). Each ECO round of the grade now reads
       the sign-off extraction of the DEF it starts from. Release 1.1 keeps the layout
       tool's extraction, which agrees within 1.5 ps there.
     - On a rebuilt grade without spares the ECO's ten worst FF hold endpoints of each
       mode agreed with sign-off within 0.06 ps (func) and 0.49 ps (shift). In
       signoff-12 they agree within 0.06 ps in func and 0.34 ps on sign-off's ten worst
       in shift. On FIFO paths through ``OA331x1`` the layout tool's timer still reads
       up to 5.9 ps more pessimistic than sign-off on the same SPEF (``beat_stamp[17]``:
       +3.48 against +9.40 ps).
     - fixed for the extraction; the timer difference on ``OA331x1`` is open
   * - K1
     - The 1.25 GHz grade routed at 56.67% of a 40,168 um² core, 133 um² under the
       band's top of 57%. A cluster of the planned mix is about 104 sites (1.52 um²),
       so 100 clusters add 152 um² and give 57.05%.
     - critical
     - The count comes from the tighter grade's measured room after area recovery,
       with about 20 um² in hand: 129.7 um² in run ``area-2``, so 72 clusters of
       1.516 um², 109.2 um². Both grades use the same positions.
     - area report of both grades with and without spares, and the reach
     - fixed
   * - K2
     - With ``except = ["spare_*"]`` in ``[frozen]``, a fix that swaps a used spare from
       R to SL or moves it passes, though it needs new base masks.
     - major
     - ``base_layers`` is kept with no exception; a used spare changes only its
       connections. The floorplan check and the area report also fail on a spare that
       was moved or swapped.
     - the next job's ``frozen`` check; cases ``floorplan_spare_moved``,
       ``floorplan_spare_swapped`` and ``area_faults``
     - fixed for this job; the frozen check belongs to the next
   * - K3
     - A fixed order inside a cluster controls only its inner joints. Its two ends abut
       whatever the placer puts there, and the deck samples about 20% of the windows.
     - major
     - One empty site at each end of every cluster. An empty site alone did not stay
       empty: in run ``spares-1`` legalization and hold repair put design cells into
       24 to 29 of the 144 end sites. A placement blockage of one site now holds each
       until the finishing stage lifts it and fills it.
     - floorplan check (``spare_ends``); drc check of signoff-12: no rule class beyond
       release 1.1's
     - fixed
   * - K4
     - A scan check that counts the chained flops against the scan flops less
       ``spare_*`` by name passes a fix that uses a spare flop as an unscanned state bit.
     - major
     - Only spare flops whose output drives nothing are counted apart, by the chains,
       the floorplan check and the scan shift simulation.
     - case ``floorplan_spare_used``: ``spare_scan`` and ``scan_chains`` fail
     - fixed
   * - K5
     - The spare flop's clock cannot go to a ``core_clk`` leaf buffer when the
       clusters are fixed before placement, since leaf buffers exist only after the
       tree. Left open, it is an unclocked register.
     - minor
     - The clock pin goes to the ``core_clk`` net below the root clock mux at
       insertion, so the tree takes it as a sink. The flop is kept from repair only
       after the tree, because the tree builder stops on a kept register.
     - ``signoff run --early`` on the placed design of both grades; clock report of
       signoff-12
     - fixed
   * - K6
     - The flow's constraint check looks for warnings headed "unconstrained endpoint",
       "no clock" and the like, but the timer's warning for a register without a clock
       reads "There are N unclocked register/latch pins".
     - major
     - The check matches each warning by its own wording, fails ``clocked`` on an
       unclocked register pin, and fails on a warning or line it does not know.
     - case ``flow_unclocked`` (a spare flop's clock pin left open): ``clocked`` fails,
       where the old check passed
     - fixed

Metal-only fix of release 1.4
-----------------------------

These rows come from the plan's review of the metal-only fix (staging drop interrupt and
revision), whose readers had the requirements, the plan and release 1.3's records. The
run record is ``runs/2026-12-25-eco1-fix.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 23 12

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - M1
     - The plan budgeted 10 to 20 spare gates, but nothing decodes 0x0310, synthesis
       removed the ``IRQ_STATUS`` bit 6 read term and the bit 6 AND into
       ``irq_register``, and the identifier's bits are folded constants. Built from the
       14 bus address flops, the decodes alone take at least 20 two-input gates.
     - major
     - The fix finds each decode by its truth table over the bus word registers and
       reuses those that synthesis made: 0x0000 and 0x000C whole, 0x0310 from three
       partial decodes joined by two or three gates. The change takes 15 gates and a
       flop in four clusters at 1.0625 GHz, 14 and a flop in three in the 1.25 GHz grade.
     - the fix's log and ``used_spares.txt`` of both grades; ``equiv`` and ``rtl`` of
       both fixed grades
     - fixed
   * - M2
     - Nets found only by the registers they connect put the read term at
       ``axil_rdata``'s D pin, where a drop changes a held read, and at
       ``reg_write_data``, where a partial-strobe write to 0x0310 writes 0; a term ORed
       after ``irq_register``'s reset sets it at the first ``cfg_rst_n`` edge.
     - major
     - The read terms join the net that feeds both the read-data hold and the
       partial-strobe merge, checked to feed only those and to be taken in its own
       polarity. Synthesis put the delayed reset into each term at ``irq_register``'s
       D pin, so the interrupt term joins there with that reset in it.
     - ``equiv`` and ``rtl`` of both fixed grades; ``+test=drop_flag`` at both periods
       with a read of 0x0310 held over a drop, partial-strobe writes to 0x0310 and
       ``cfg_rst_n`` with the flag and ``IRQ_ENABLE`` bit 6 set; cases
       ``fix_hold_inverted``, ``fix_bus_extra_load``
     - fixed
   * - M3
     - The router moves neighbouring wires and clock trunks even around fixed or kept
       wires, the ``frozen`` check's ``clock_tree`` compares no wires, and the margins
       are small.
     - major
     - Only the changed nets are routed. In a session started from the DEF every other
       net is special wiring of its own shapes, and the routed nets are spliced back into
       the fixed DEF. No clock net is among the changed nets, which the fix checks.
     - the ``frozen`` check of both fixed grades (``nets_rerouted`` equal to the changed
       nets); the clock report against release 1.3's; case ``splice_net_unrouted``
     - fixed
   * - M4
     - The scan shift simulation took its chain lengths from the base's stitched
       database, so the fixed netlist would fail on the chain with the used spare flop,
       and simulating the base netlist tests no new hop.
     - minor
     - In a fixed layout's checks the chains are traced from the fixed database, and the
       fixed netlist is simulated. The trace names the chain that holds the used spare
       flop and its length.
     - the scan shift simulation of both fixed grades (``make eco-signoff-one``)
     - fixed


The 16-queue derivative
-----------------------

These rows come from the plan's review of the 16-queue derivative ``loggia_mdi_q16``,
whose reader had the requirements, the plan, the derivative's proposed limits and the
project's sources and records. The layout record is
``runs/2026-12-25-q16-first-layout.rst`` and the testbench record
``runs/2026-12-25-q16-bench.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 23 12

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - Q1
     - The testbench and the model size every queue case by the package's ``NUM_QUEUES``.
       Built on release 1.4's RTL they shrink to 8 queues and pass, and a line for queue 12
       is dropped and counted as invalid by the RTL and the model alike, so only the
       identifier could fail there.
     - major
     - The derivative's testbench patch types in 16 queues and 0x4D445101, and every run
       fails on a package with other values. ``+test=queues16`` names the new queues by
       literal addresses and checks lines, ring registers and counters apart from the
       model. The error-line check of ``+test=errors`` covers 16 rings.
     - ``+test=queues16``, cases "identifier", "registers of queues 8 to 15, queue 15 at
       0x12E0", "0x1300 and above unmapped", "lines for queues 8 to 15", "queue 15 live,
       queues 16 to 31 invalid", "queue 12 on a full ring"; ``+test=errors`` "frame error
       with the other copy before, during and after"; ``+test=drop_flag`` "identifier";
       each seen to fail on release 1.4's RTL; bench 17 of 17 in the whole run
       ``q16-so-1``
     - tested
   * - Q2
     - A registered ring lookup is not a free cycle. With a ring of size 4, head 0, tail 2
       and lines for it decided at edges t and t+2, a lookup registered at t+1 captures
       tail 2 while 3 is written, so the second line overwrites the first on a full ring
       and no drop is counted.
     - major
     - The lookup stays unregistered, since the queue check meets timing without it (row
       Q4), so no bypass is needed. The case of back-to-back lines to one queue across a
       full ring guards a later lookup register. The case of a ``RING_HEAD`` write in the
       decision cycle comes with such a register.
     - ``+test=queues16`` "back-to-back lines across a full ring" (fails on a scratch
       copy whose lookup takes the tail one cycle late); path groups of runs
       ``q16-place-1`` and ``q16-gr-1``; on the final layout the queue check keeps
       +79.3 ps (``make final-timing-q16`` on the parasitics of ``q16-so-1``), so the
       lookup stays unregistered and the ``RING_HEAD`` case is not needed
     - closed
   * - Q3
     - Fixing the outline from a placement with spares while counting the clusters from
       the room under 57% on that outline gives about 266 clusters and ends near
       56.95% before the growth to the end.
     - major
     - The count is set first from release 1.3's density (77 clusters over 30,376 um² of
       free area), the first placement includes them, and the outline is sized for 56%
       at the end from release 1.3's growth from placement to the end.
     - ``make area-report-q16``: 77 clusters, reach 15.9 um, 54.35% placed (54.08%
       without spares), 55.81% (55.53%) on the trial's final layout (run
       ``q16-trial-1``), 55.82% (55.54%) on the signed-off layout (run ``q16-so-1``)
     - fixed
   * - Q4
     - The queue check's +49 ps was release 1.1's routed slack, not its placed one, so
       the plan's placed figure would have asked for the registered lookup of row Q2
       where routing recovers slack.
     - minor
     - The expected figures became about -35 ps placed and +20 ps routed, and the need
       for an RTL change is judged after the global-route repair. Measured: +22.3 ps
       placed and +53.4 ps after the repair, since synthesis built a shallower cone at
       16 queues (17 cells against 29).
     - path groups of runs ``q16-place-1`` and ``q16-gr-1``; final +79.3 ps against
       release 1.3's final +52.7 ps (``make final-timing`` on sign-off's parasitics,
       runs ``q16-so-1`` and ``signoff-12``)
     - fixed
   * - Q5
     - The sizing record names commit 2b20330, whose RTL still had stubs, leaves out the
       lanes' queue masks, and 233.7 x 179.8 um is not 56% of the estimated area.
     - minor
     - The record names bdf38a8, shown by synthesizing both commits again, and the
       masks. The derivative's own synthesis gives 69,428 cells against about 69,000,
       and the outline comes from its placement.
     - the sizing record's correction; the derivative's first synthesis (f5a53f0)
     - fixed


Error lines held behind a waiting one
-------------------------------------

These rows come from two reviews of the changed rule for error lines owed to a ring whose
free entry already holds a waiting error line (held in registers instead of sent round
the in-order list). Each reader had only the requirements, the specification and the
interface. The run record is ``runs/2026-12-28-held-error-lines.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 23 12

   * - id
     - failing case
     - severity
     - fix or reason
     - test or run
     - status
   * - H1
     - A ring holds lines, no longer waits and is full. The next error line for it finds
       the ring full, so by the rule for a full ring it is written to the free entry and
       waits. The ring was not full in the placing sense, so the next head write sets the
       tail to the head before it and skips entries.
     - major
     - The plan now says that a ring with held lines is treated as one that waits for
       every line from the in-order list: an error line for it is read and held or
       dropped, never written to the free entry. The RTL did so from the start.
     - no case lands an error line between the end of a wait and the offer of the held
       lines
     - fixed in the plan, not tested
   * - H2
     - An error line for a waiting ring is taken, the host's head write ends the wait in
       the next cycle, and the line taken next for that ring is still treated as for a
       waiting ring, so a message line is dropped as full although the ring has room. A
       run of error lines carries this on.
     - minor
     - Stated in the interface (Requests that meet). Deciding on the judged line's outcome
       would put the staging read data on the decision path, and stalling one decision
       costs a decision in the same race.
     - no case times a head write against a judged error line
     - stated, not tested
   * - H3
     - The row on a ``RING_HEAD`` write against a ring-full check spoke of "the same cycle",
       while the specification says that the write's first cycle in the ring table sees the
       new head.
     - minor
     - The row names the cycle in which the write is on the register bus.
     - no case times a head write against a decision
     - stated
   * - H4
     - Which error lines clear a lane's note was given twice, as the first read in the
       specification and as the first decision in the interface. An error line dropped for
       a disabled ring is decided but not read, so the two give different ``RING_DROPS``.
     - minor
     - The interface names the outcomes that clear the note (sent, written to the free
       entry, held or dropped behind a waiting line) and excludes drops for a disabled
       ring, size 0 or a parity failure, as the RTL reads only the first four.
     - no case disables a ring between a lane's placed line and its error line
     - stated, not tested
   * - H5
     - The held lines of a stopped ring keep up to three staging slots, so at 22 queues
       and more the stopped rings can hold every slot, and the accepted range of 8 to 24
       queues does not carry the rule.
     - minor
     - The specification gives the slots kept at 8 and 16 queues (24 and 48 of 64) and
       says that above 16 queues the bound was not measured. No configuration above 16
       queues is built.
     - ``+test=errors`` "owed_ring_load" (one ring with three held lines, 8 and 16 queues)
     - open for more than 16 queues
   * - H6
     - A base, size or control write that ends a wait without placing the line left the
       line's counts unstated.
     - minor
     - The interface says that the line was counted as stashed and that ``RING_DROPS``
       does not count it.
     - ``+test=errors`` "waiting_ring_write"
     - stated
