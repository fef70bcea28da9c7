Release history
===============

Loggia-MDI is released as one flat block in several configurations, each release from
a commit of its own. The README gives the targets and results of release 1.8. This
document keeps the tables of the earlier releases as they were signed off and of the
derivative's first layout, with the changes and open items of each.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - state
   * - 1.8
     - layout sources 184f406
     - every configuration laid out again from the RTL with error lines held behind a waiting one (no injector decision until the wait ends); ``loggia_mdi`` in its whole run so21-base, not finished at this commit; the grade and the derivative timed by partial runs, not signed off; both grades above the utilization band, and the grade's clock schedule missed at two rows
   * - 1.7
     - layout sources ba9120e
     - every configuration laid out again from the RTL with the mend of error lines owed to a full ring (they wait in the ring's free entry, and a control write that keeps the ring enabled leaves them waiting), with scan chains kept by clock branch; ``loggia_mdi`` signed off by so20-base; the grade and the derivative timed by partial runs, not signed off
   * - 1.6
     - layout sources a6df000, figures dd348ad
     - every configuration laid out again from the RTL with four mends (the filter's and the staging buffer's turn of a waiting lane among them) and with release 1.4's drop flag in the RTL; ``loggia_mdi`` signed off by so17-base and ``loggia_mdi_1250`` by so17-1250 and ``loggia_mdi_q16`` by so17-q16; the fix ``eco1`` retired, runs at 7cd0fa1
   * - 1.5
     - 0ea4cdf
     - the derivative ``loggia_mdi_q16`` beside the four configurations of releases 1.3 and 1.4; the derivative signed off by q16-so-1 and, with ``--release`` from a fresh clone, by rel15-q16-2; the four others not yet signed off at this commit
   * - 1.4
     - fa459df
     - the metal-only fix ``eco1`` of both grades, signed off by the ``--release`` run signoff-13 (SIGNOFF PASS, 32 checks passed each); later commits change make rules, the splice check and view headers only, and give the same fixed DEFs
   * - 1.3
     - 3fa90ee
     - spare cells in both grades; both signed off by the ``--release`` run signoff-12
   * - 1.2
     - 64bf5a0
     - the 1.25 GHz grade, signed off by grade-so-2 and by the ``--release`` run signoff-11 (SIGNOFF PASS, 30 checks passed); release 1.1 signed off again in the same run
   * - 1.1
     - 18b6b75
     - signed off by signoff-8; ``--release`` run: SIGNOFF PASS, 29 checks passed
   * - 1.0
     - 1710306
     - from the best routed database of the time, not signed off (shift hold -1.2 ps, ``cfg_clk`` +71.6 ps)

Each release builds from its own commit. Check it out in a folder of its own,
link its ``build/`` to an empty folder, and run its sign-off there::

    git worktree add ../loggia-mdi-1.2 64bf5a0
    cd ../loggia-mdi-1.2 && ln -s /var/cache/loggia-mdi-1.2 build
    make signoff-one-1250        # release 1.2's grade; make signoff-one for its 1.0625 GHz layout

Release 1.1 is ``git worktree add ../loggia-mdi-1.1 18b6b75``, then ``make
signoff``, which at that commit signs off the 1.0625 GHz layout alone. Release
1.3 is ``git worktree add ../loggia-mdi-1.3 3fa90ee``, then ``make signoff``,
which at that commit signs off both grades. The views in ``views/`` at each
commit are that release's; from release 1.4 the fixed grades' views are the
``*_eco1`` files beside the bases'.

Release 1.7
-----------

The README of release 1.7 (commit 0080027, layout sources ba9120e) gave these targets and
results, each from the run at the head of its column. In it an error line owed to a ring
behind a waiting one went back to the end of the in-order list and took one injector
decision each time round, and reading it again could clear its lane's note, so that a
later copy's error line was dropped. Release 1.8 mends both.

.. list-table::
   :header-rows: 1

   * - target
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - run
     - so20-base: ``make signoff-one SIGNOFF_FLAGS=--record`` started at f15de12 (layout
       sources ba9120e)
     - layout of ba9120e: g20-partial (``signoff run --only
       slack,electrical,corners,parasitics,clocks,crossings``) and the project's clock and
       area scripts; the whole run so19-1250 on the layout of afcb294 (the RTL of 6dd4a81)
     - layout of ba9120e: q20-partial (the same groups) and the project's clock and area
       scripts; no whole sign-off
   * - sign-off, ``func`` and ``shift`` at SS and FF: SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; every project script passed
     - not signed off at ba9120e: SIGNOFF PARTIAL, 6 of 6 groups passed; so19-1250 ended
       SIGNOFF PASS (30 passed, every project script passed) on the layout of afcb294
     - not signed off: SIGNOFF PARTIAL, 6 of 6 groups passed (q20-partial)
   * - setup slack, ``func`` SS: >= 0
     - +15.7 ps
     - +14.2 ps
     - +6.1 ps
   * - hold slack, ``func`` FF: >= 0
     - +7.5 ps
     - +8.2 ps
     - +8.1 ps
   * - hold slack, ``shift`` FF: >= 0
     - +5.4 ps
     - +8.2 ps
     - +5.5 ps
   * - uncertainty: setup 28 ps, hold 8 ps
     - in the SDCs
     - the same
     - the same
   * - insertion delay at SS (``core_clk``, ``mac_clk``, ``cfg_clk``): 350 ps, 420 ps on
       ``cfg_clk``
     - 319.3, 245.9, 314.6 ps
     - 322.6, 251.7, 314.8 ps
     - 321.7, 246.5, 316.4 ps
   * - skew in each domain outside the schedule: 80 ps
     - 29.2, 12.2, 2.2 ps
     - 29.7, 13.5, 3.8 ps
     - 34.7, 16.4, 4.9 ps
   * - scheduled offsets: at most 150 ps, within 20 ps of plan
     - 11 SRAM taps within 9.5 ps of plan
     - 12 scheduled pins within 20 ps of plan
     - the same
   * - ``cfg_clk`` registers against ``core_clk``: within 20 ps
     - +6.6 ps SS, -10.6 ps FF
     - +3.5 ps SS, -6.2 ps FF
     - +9.0 ps SS, -7.6 ps FF
   * - hold buffers: under 10% of cell area
     - 1.50% (2,411 cells)
     - 1.42% (2,392 cells)
     - 1.29% (2,241 cells)
   * - SLVT: at most 28% of cells
     - 3.30%
     - 5.68%
     - 2.42%
   * - utilization, spares counted: 56% (55% to 57%)
     - 56.80%
     - 56.91%
     - 56.27%
   * - outline 1.3:1, fixed at RTL freeze
     - 239.328 x 186.570 um; LEF equal to release 1.6's but its header
     - the same
     - 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.6's but its header
   * - signal layers: M1 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - static IR drop: 2% per rail
     - 0.64% VDD (4.01 mV)
     - not run on this layout (0.75% VDD in so19-1250)
     - not run on this layout
   * - latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval:
       at most 2.0 cycles
     - 11; 0; 2.000
     - 11; 0; 2.000 in so19-1250; at ba9120e every run of the bench passed at 800 ps (ctl-
       bench)
     - every run of ``+test=errors`` passed at ba9120e (ctl-bench); the whole bench not run
       at this commit
   * - coverage: 90%; mutants: 26 of 30, 14 of 20
     - 1445 of 1447 lines, 598 of 600 branches; 29 of 30 (survivor 13; mutant 3 proved
       equivalent), 20 of 20
     - not run on this RTL; 28 of 30 and all of the control set in so19-1250
     - not run for this configuration
   * - equivalence: proved
     - sign-off equiv, rtl and gatesim passed
     - not run on this layout; so19-1250's equiv, rtl and gatesim passed
     - not run on this layout
   * - DRC: no class of error beyond release 1.1's
     - passed; 101,870 markers in the stock rules
     - not run on this layout; so19-1250 passed with 103,823 stock markers
     - not run on this layout
   * - hand-off views, abstract accepted by the NIC top level
     - views written (96b5943); Liberty check worst 0.65 ps, abstract check passed; not
       accepted
     - views written (96b5943); Liberty and abstract checks not run on this layout
       (so19-1250: worst 0.59 ps, passed); not accepted
     - views written (96b5943); Liberty and abstract checks not run; not accepted
   * - cells: about 50,000 (estimate)
     - 65,813 synthesized (sign-off), 76,818 placed
     - 66,002 synthesized (flow), 76,778 placed
     - 72,048, 83,246

Its open items were:

- The grade and the derivative have no whole sign-off run on their layouts of
  ba9120e. The grade's timing, electrical, corner, parasitic, clock and
  crossing groups passed on it (g20-partial), and the same groups of the
  derivative's (q20-partial); IR drop, DRC, equivalence, the bench, coverage, mutants, the faults and the
  Liberty and abstract checks were not run on either. The grade's whole run
  so19-1250 ended SIGNOFF PASS on its layout of afcb294, which carries the RTL
  of 6dd4a81, before the mend of ba9120e.
- The hold repair of the clock balance in shift mode pads ends that meet its
  margin in the base and pads none in the grade and the derivative. The choice
  rests on trial flows (scan-t2, scan-t3 in
  runs/2026-12-27-scan-branches.rst):
  without the padding the base's ECO mended about 1,400 shift-mode ends with
  larger cells. Why those ends fall under the margin on the base's routed
  wires and not on the grade's was not traced.
- An error line that its lane owes to a full ring for which another lane's error
  line already waits is sent round as before when its lane placed a message
  line there since its last error line for it (the failed copies of two lanes
  in one ring as it fills). Each such line takes one injector decision a round,
  at most one for each other lane, and two of them use up the injector's 2% at
  the rated load. The bench shows the case at idle (``run_full_ring_two_lanes``),
  not at the rated load.
- A write of a ring's base while its error line waits ends the wait without
  placing the line, as a size write or a disable does, since the line was
  written at the old base; release 1.6 placed such a line at the new base. The
  interface's promise under Frame errors names the base write, and its order of
  a ring's setup disables the ring first.
- The bench writes a ring's base, size and control while an error line waits
  for it (``waiting_ring_write``) and counts the error lines that go round at
  idle, one for each other lane (``round_bound``), but does not count their
  injector decisions each time round, and no case lands such a write while an
  error line that was sent back is on its way round.
- Sign-off's bench runs only the default seed, which does not reach the fill
  alignment that release 1.6's partial mend of gap fills missed (seed 4 does).
  See runs/2026-12-26-filter-turn.rst.
- The identifier is that of releases 1.4 to 1.6 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell release 1.7 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (``make xcheck-netlist``) shows.
- The release run with ``--release`` from a fresh clone was not made for release
  1.7.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  ``make eco-hold-q16`` fails (against mends-t3's sign-off timing; not run again
  on the new layout).
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Mutant survivor of so20-base: 13 (the ``cfg_clk`` mux select at the lane
  reset's test inverter). Mutant 3 (lane 0's ``open_seen`` in the message buffer
  held at 0), a survivor of so18-base, was proved equivalent by the sign-off's
  mutants check in so20-base; no bench case catches it. The comment above
  ``open_seen`` still speaks of an asynchronous reset that the hand-over flops
  have since removed.
- L5: the grade's ``cfg_clk`` row keeps a gap between the corners.
- The L7 remainder: on the FIFO paths through ``OA331x1`` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The delay from a drop to ``axil_irq`` in silicon (9 or 10 ``core_clk`` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- No NIC top level exists here, and none has accepted the abstract.


Release 1.6
-----------

The README of release 1.6 (commit 317a508, layout sources a6df000) gave these targets and
results, each from the whole sign-off run at the head of its column. In it an error line
that found its ring full kept its staging slot and took one injector decision each time
round, so a ring that its host had stopped reading, with two or more such lines, cost the
other queues lines at the rated load. Release 1.7 mends this.

.. list-table::
   :header-rows: 1

   * - target
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - run
     - so17-base (507db94, layout sources a6df000)
     - so17-1250 (39f1dd2, layout sources a6df000)
     - so17-q16 (0ec2e6e, layout sources a6df000)
   * - sign-off, ``func`` and ``shift`` at SS and FF: SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; every project script passed
     - SIGNOFF PASS, 30 passed; every project script passed
     - SIGNOFF PASS, 30 passed; every project script passed
   * - setup slack, ``func`` SS: >= 0
     - +22.2 ps
     - +30.5 ps
     - +10.6 ps
   * - hold slack, ``func`` FF: >= 0
     - +6.8 ps
     - +7.9 ps
     - +8.0 ps
   * - hold slack, ``shift`` FF: >= 0
     - +5.3 ps
     - +5.7 ps
     - +1.7 ps
   * - uncertainty: setup 28 ps, hold 8 ps
     - in the SDCs
     - the same
     - the same
   * - insertion delay at SS (``core_clk``, ``mac_clk``, ``cfg_clk``): 350 ps, 420 ps on ``cfg_clk``
     - 313.8, 250.6, 304.7 ps
     - 328.6, 242.6, 311.1 ps
     - 321.1, 259.1, 306.3 ps
   * - skew in each domain outside the schedule: 80 ps
     - 31.0, 12.1, 2.4 ps
     - 33.2, 12.5, 2.4 ps
     - 36.7, 14.3, 3.2 ps
   * - scheduled offsets: at most 150 ps, within 20 ps of plan
     - 11 SRAM taps within 9.3 ps of plan
     - within 15.3 ps
     - within 8.4 ps
   * - ``cfg_clk`` registers against ``core_clk``: within 20 ps
     - +3.6 ps SS, -2.9 ps FF
     - -3.3 ps SS, -10.5 ps FF
     - -0.1 ps SS, -11.2 ps FF
   * - hold buffers: under 10% of cell area
     - 2.59% (4,891 cells)
     - 2.41% (4,568 cells)
     - 2.94% (5,764 cells)
   * - SLVT: at most 28% of cells
     - 1.90%
     - 5.58%
     - 2.73%
   * - utilization, spares counted: 56% (55% to 57%)
     - 56.85%
     - 56.95%
     - 56.20%
   * - outline 1.3:1, fixed at RTL freeze
     - 239.328 x 186.570 um; LEF equal to release 1.5's but its header
     - the same
     - 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.5's but its header
   * - signal layers: M1 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - static IR drop: 2% per rail
     - 0.64% VDD (4.01 mV), 0.54% VSS
     - 0.75% VDD (4.71 mV), 0.63% VSS
     - 0.70% VDD (4.38 mV), 0.66% VSS
   * - latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles
     - 11; 0; 2.000
     - 11; 0; 2.000 (bench at 800 ps)
     - 11; 0; 2.000
   * - coverage: 90%; mutants: 26 of 30, 14 of 20
     - 1415 of 1417 lines, 588 of 590 branches; 29 of 30, 20 of 20
     - 1415 of 1417 lines, 588 of 590 branches; 28 of 30, 20 of 20
     - 1415 of 1417 lines, 588 of 590 branches; 28 of 30, 20 of 20
   * - equivalence: proved
     - sign-off equiv, rtl and gatesim passed
     - sign-off equiv, rtl and gatesim passed
     - sign-off equiv, rtl and gatesim passed
   * - DRC: no class of error beyond release 1.1's
     - passed; 102,364 markers in 15 stock rules
     - passed; 103,663 markers in 16 stock rules
     - passed; 105,351 markers in 15 stock rules
   * - hand-off views, abstract accepted by the NIC top level
     - Liberty check worst 0.57 ps, abstract check passed; not accepted
     - Liberty check worst 0.68 ps, abstract check passed; not accepted
     - Liberty check worst 0.75 ps, abstract check passed; not accepted
   * - cells: about 50,000 (estimate)
     - 65,155 synthesized (sign-off), 77,800 placed
     - 65,329, 78,235
     - 69,737, 83,950

Its open items were:

- Issue 36's second defect is mended at the filter and at the staging buffer:
  the bench's mixed-length gap fill at the overlap bound loses no frame with
  seeds 1 to 17 at both periods (1 to 6 on 16 queues). The alignment that the
  partial mend missed (seed 4 at 941 ps) is not reached with the default seed,
  which is the only one that sign-off's bench runs. See
  runs/2026-12-26-filter-turn.rst.
- The identifier is that of releases 1.4 and 1.5 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell release 1.6 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (``make xcheck-netlist``) shows.
- The release run with ``--release`` from a fresh clone was not made for release
  1.6.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  ``make eco-hold-q16`` fails (against mends-t3's sign-off timing; not run again
  on the new layout).
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Mutant survivor 13 (the ``cfg_clk`` mux select at the lane reset's test
  inverter) stands, and 3 in the derivative. Survivor 25 of so17-1250 (lane 2's
  owed abort held at 0 outside its reset) is caught at both periods by the FIFO
  cases that were added to ``+test=lanes`` after the run (aa49bc7 and 0666acd),
  in a copy of the RTL with that mutation; sign-off's mutants check
  has not been run with them.
- L5: the grade's ``cfg_clk`` row keeps a gap between the corners.
- The L7 remainder: on the FIFO paths through ``OA331x1`` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The delay from a drop to ``axil_irq`` in silicon (9 or 10 ``core_clk`` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- No NIC top level exists here, and none has accepted the abstract.


Release 1.5
-----------

The README of release 1.5 (commit 7cd0fa1) gave these targets and results. The derivative
was signed off at 0ea4cdf. The bases and fixes were last signed off at 3fa90ee and fa459df,
and were not signed off again at release 1.5's commit.

.. list-table::
   :header-rows: 1

   * - target
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_eco1``
     - ``loggia_mdi_1250_eco1``
     - ``loggia_mdi_q16``
   * - run
     - signoff-12 (3fa90ee)
     - signoff-12 (3fa90ee)
     - signoff-13 (fa459df)
     - signoff-13 (fa459df)
     - rel15-q16-2 (0ea4cdf), q16-so-1
   * - sign-off, ``func`` and ``shift`` at SS and FF: SIGNOFF PASS
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 31 passed with ``--release``; every project script passed
   * - metal-only fix (``frozen``): 0 changes
     - n/a
     - n/a
     - 0 changes of 6; cells added, removed, resized, moved 0
     - the same
     - n/a
   * - setup slack, ``func`` SS: >= 0
     - +9.6 ps
     - +19.6 ps
     - +9.6 ps
     - +19.6 ps
     - +5.6 ps
   * - hold slack, ``func`` FF: >= 0
     - +6.7 ps
     - +7.9 ps
     - +6.7 ps
     - +7.9 ps
     - +8.0 ps
   * - hold slack, ``shift`` FF: >= 0
     - +6.4 ps
     - +3.4 ps
     - +6.7 ps
     - +3.4 ps
     - +6.2 ps
   * - uncertainty: setup 28 ps, hold 8 ps
     - in the SDCs, sdc check passed
     - the same
     - the bases' SDCs
     - the same
     - in the SDCs, sdc check passed
   * - insertion delay at SS (``core_clk``, ``mac_clk``, ``cfg_clk``): 350 ps, 420 ps on ``cfg_clk``
     - 311.5, 237.8, 315.4 ps
     - 328.2, 250.9, 301.0 ps
     - 311.6, 237.8, 315.4 ps
     - 328.2, 250.9, 301.0 ps
     - 320.0, 267.4, 304.1 ps
   * - skew in each domain outside the schedule: 80 ps
     - 29.5, 14.8, 2.7 ps
     - 38.6, 10.7, 2.1 ps
     - 29.6, 14.8, 2.7 ps
     - 38.6, 10.7, 2.1 ps
     - 36.6, 14.2, 3.8 ps
   * - scheduled offsets: at most 150 ps, within 20 ps of plan
     - 11 SRAM taps within 7.2 ps of plan
     - within 6.1 ps of the grade's plan
     - taps within 0.1 ps of the base
     - the same
     - 12 taps within 4.2 ps of plan
   * - ``cfg_clk`` registers against ``core_clk``: within 20 ps
     - +15.2 ps SS, -2.2 ps FF
     - -5.2 ps SS, -13.5 ps FF
     - within 0.1 ps of the base
     - the same
     - -0.6 ps SS, -12.1 ps FF
   * - hold buffers: under 10% of cell area
     - 2.87% (5,395 cells)
     - 2.62% (4,752 cells)
     - as the base
     - the same
     - 2.47% (4,763 cells)
   * - SLVT: at most 28% of cells
     - 3.06%
     - 6.97%
     - as the base
     - the same
     - 3.42%
   * - utilization, spares counted: 56% (55% to 57%)
     - 56.79%
     - 56.90%
     - 56.79%
     - 56.90%
     - 55.82% (55.54% without spares)
   * - outline 1.3:1, fixed at RTL freeze
     - 239.328 x 186.570 um, release 1.1's pins
     - the same
     - outline and pins unchanged
     - the same
     - die 244.836 x 190.890 um (46,737 um²), pins on release 1.1's edges in its order (dbd36fb)
   * - signal layers: M1 to M7
     - M2 to M7
     - M2 to M7
     - fix wires on M2 to M7, M1 only under vias
     - the same
     - M2 to M7
   * - static IR drop: 2% per rail
     - 0.64% (4.01 mV)
     - 0.75% (4.71 mV)
     - 0.64%
     - 0.75%
     - 0.70% (4.38 mV)
   * - latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles
     - 11; 0; 2.000
     - the same
     - 11; 0; 2 (eco1-record, ``runs/signoff.csv``)
     - the same
     - 11; 0; 2
   * - coverage: 90%; mutants: 26 of 30, 14 of 20
     - 99.85%, 99.82%; 28 of 30, 20 of 20
     - the same
     - 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20
     - the same RTL
     - 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20
   * - equivalence: proved
     - sign-off equiv, rtl and gatesim passed
     - the same
     - ``equiv`` and ``rtl`` passed, fixed netlist proved
     - the same
     - sign-off equiv, rtl and gatesim passed
   * - DRC: no class of error beyond release 1.1's
     - passed, sampled; 101,608 markers
     - passed; 101,156 markers
     - passed; 101,708 markers
     - passed; 101,220 markers
     - passed; 104,272 markers
   * - hand-off views, abstract accepted by the NIC top level
     - Liberty check worst 0.66 ps, abstract check passed; not accepted
     - worst 0.62 ps; not accepted
     - release 1.1's LEF pins, worst 0.66 ps; not accepted
     - worst 0.63 ps; not accepted
     - Liberty check worst 0.70 ps, abstract check passed; not accepted
   * - cells: about 50,000 (estimate)
     - 64,533 synthesized, 78,343 placed
     - 64,574, 77,674
     - as the base
     - the same
     - 69,417 synthesized, 82,716 placed

Its open items were these:

- The bases and fixes are not yet signed off at the release 1.5 commit
  (``make signoff SIGNOFF_SET="bases fixes" SIGNOFF_FLAGS=--release`` in a fresh
  clone, about four hours). Their last runs are signoff-12 (3fa90ee) and
  signoff-13 (fa459df), and make rebuilds the same DEFs.
- The derivative's ECO reads the shift hold of three scan-chain heads 1.21 to
  1.41 ps better than sign-off, against a target of 1 ps, so ``make eco-hold-q16``
  fails. Its ``func`` endpoints agree within 0.04 ps.
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Testbench weakness B2 and the mutant survivors 3 and 13 stand.
- L5: the grade's ``cfg_clk`` row keeps a gap of about 8 ps between the corners.
- The L7 remainder: on the FIFO paths through ``OA331x1`` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The grade's shift hold at FF is +3.4 ps, less than release 1.2's +6.2 ps.
- The delay from a drop to ``axil_irq`` in silicon (9 or 10 ``core_clk`` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- No NIC top level exists here, and none has accepted the abstract.

Release 1.5: the derivative's closure
-------------------------------------

Step 2 took the derivative from its repaired global route to the final layout with
release 1.3's scripts and its own settings, and signed it off (record
``runs/2026-12-25-q16-closure.rst``, figures in the README). Its ECO rounds now time on
sign-off's extraction, as the 1.25 GHz grade's do, so that their hold figures agree with
sign-off's. Its views are ``views/loggia_mdi_q16.*``. ``make signoff`` takes the
derivative as the set ``q16``. The fix's own checks end in a FAIL line where they could
not judge, and the fixes' views were written again with a new header and unchanged
content. ``make sram-init`` has run on the derivative and on both fixed layouts.

.. figure:: layout_q16.png

   Placed cells of the derivative's final layout

Release 1.5, step 1: the derivative's first layout
--------------------------------------------------

``loggia_mdi_q16`` is a derivative for a host that pins 16 cores: ``NUM_QUEUES``
= 16 (queue registers 0x1100 to 0x12FF), ``ID`` 0x4D445101, and release 1.4's
staging drop flag and interrupt in its RTL. It is a new layout in all layers at
1.0625 GHz on an outline of its own, with the clocks, modes, ports, budgets,
macros and targets of ``loggia_mdi`` and the locked limits
``signoff/loggia_mdi_q16.limits.toml``. Its RTL, testbench and model are
``rtl/``, ``tb/`` and ``model/`` with the patches of ``eco/eco1/`` and then ``q16/``,
applied by ``make q16-sources`` to copies in ``build/q16/src``; ``make TARGET-q16``
builds any target for it in ``build/flow_q16``. It has been placed and routed
globally; closure, sign-off and its views are the next step, and it is **not
signed off**. Records: ``runs/2026-12-25-q16-first-layout.rst`` (layout) and
``runs/2026-12-25-q16-bench.rst`` (testbench).

.. figure:: layout_q16_placed.png

   Placed cells of the derivative's repaired global route

.. list-table::
   :header-rows: 1

   * - target
     - limit or plan
     - derivative, first layout
     - run
     - status
   * - sign-off verdict
     - SIGNOFF PASS
     - not run; early sign-off on the stitched DEF: SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc passed
     - q16-early-1 (dbd36fb)
     - open (step 2)
   * - testbench at 941 ps, new run ``+test=queues16``
     - every run passes; each new or changed case fails on release 1.4
     - 12 runs pass (bench 17 of 17 items; lost beats 0, latency 11, interval 2.0); each new or changed case's first failure on release 1.4 quoted in the testbench record
     - q16-bench-1
     - met
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 (survivor 13, as in 1.1)
     - q16-cov-1
     - met
   * - planted faults
     - the bench fails
     - the lane reset fault and a clear that beats a drop, both caught
     - q16-faults-1
     - met
   * - synthesized cells
     - about 69,000 (plan)
     - 69,428 cells, 21,476 registers
     - f5a53f0
     - met
   * - placed cells
     - ``cells`` 108,000
     - 76,614 placed; 82,678 on the trial's final layout (plan: about 84,000)
     - q16-gr-1, q16-trial-1 (dbd36fb)
     - met
   * - outline
     - about 56% at the end, 1.3:1
     - 667 rows of 4,334 sites: core 234.036 x 180.090 um, die 244.836 x 190.890 um (46,737 um²)
     - dbd36fb
     - fixed here; die-area goal not yet locked
   * - utilization, spares counted
     - 56% (55% to 57%)
     - 54.35% placed (54.08% without spares), 56.12% after the global-route repair, 55.81% (55.53%) on the trial's final layout
     - q16-gr-1, q16-trial-1
     - on track
   * - spare clusters, reach
     - about 76 from release 1.3's density, 20 um
     - 77 clusters (1,078 cells, 116.8 um²), 15.9 um
     - q16-gr-1
     - met
   * - setup, whole design
     - within about 5% of the period placed
     - -23.9 ps placed (TNS -41.1 ps, 2 endpoints), +34.2 ps after the global-route repair
     - q16-gr-1
     - on track
   * - injector queue check
     - about -35 ps placed, +20 ps routed (plan)
     - +22.3 ps placed, +53.4 ps after the global-route repair; no registered lookup needed
     - q16-gr-1
     - met
   * - hold at FF after the global-route repair
     - >= 0
     - +8.6 ps
     - q16-gr-1
     - on track
   * - static IR drop on the first grid
     - 2% per rail
     - 0.695% VDD (4.38 mV), 0.657% VSS; 69.2 mW at SS, estimates
     - q16-ir-1 (trial's DEF)
     - met
   * - scan
     - 16 chains, one domain each
     - 16 chains of 216 to 1,458 flops, each within one domain; shift through all 16 passed
     - dbd36fb
     - met
   * - equivalence of the placed netlist
     - proof
     - equal to the patched RTL in 13 s; a swapped gate found different
     - dbd36fb
     - met
   * - four-state reset check
     - no unknown after reset
     - passed on the derivative's RTL, ``ID`` 0x4D445101 after each reset
     - dbd36fb
     - met
   * - floorplan, pins
     - release 1.3's arrangement; pins keep sides and order
     - floorplan and flow checks passed; 1,294 signal pins on release 1.1's edges in its order, moved at most 5.6 um
     - dbd36fb
     - met

The trial run q16-trial-1 took the placed database through routing and the
ECO rounds to check the outline before it is fixed: 0 router violations and
55.81%. It is no sign-off.

``make ci`` took 12 min 55 s in a fresh clone of a463034 with an empty ``HOME``
(``bash .ci/run``, 14 steps passed), with nothing else running; before the
derivative it took 11 min 38 s (ba7af32, 10 steps). The fix configurations'
and the derivative's benches run beside the function checks; the whole
sign-off of a fix is left to ``make signoff``, and the derivative has none yet.
The fresh clone's derivative came out with the same synthesis netlist and
stitched DEF as the local build. In CI the 1.25 GHz grade's netlist and design
are taken after detailed placement, whose setup repair rebuilds logic.

Open items of the derivative at step 1:

- No whole sign-off run, no hand-off views; the die-area goal joins the
  locked limits before step 2.
- The injector and ring state place where release 1.3's do, south-west of the
  centre, not in the east half that the plan names; no region was set, since
  the queue check meets with room.
- Sign-off's power and IR checks need routed nets, so the first grid was
  judged on the trial's routed DEF.
- The ``RING_HEAD``-write case of review row Q2 comes only with a registered
  ring lookup. The back-to-back case fails on a scratch copy whose lookup takes
  the tail a cycle late, as do three other runs, so it is one guard of several.
- Gate-level simulation and the whole sign-off of the derivative were not run.

Release 1.4
-----------

Release 1.4 adds, on release 1.3's layouts of both grades and in their metal
and via layers alone:

- The RTL, testbench and model changes as patches in ``eco/eco1/`` (the
  testbench's, there is no model change), applied by make to copies in
  ``build/eco1/src``; ``rtl/``, ``tb/`` and ``model/`` are release 1.3's, and the
  lock check still passes.
- The fix script ``eco/eco1/fix.tcl``, which traces every join point from named
  registers and checks it, reuses the address decodes that synthesis made,
  maps the change onto spares near the logic, stitches the used flop into the
  nearest ``core_clk`` chain, and writes the changed nets. ``flow/spare_route.tcl``
  routes those nets alone, with every other net held as special wiring and the
  clock wires widened by one spacing, and ``flow/spare_splice.py`` puts their
  wiring into the fixed DEF (review rows M1 to M4).
- Two planted faults in each fix configuration, the fix's own checks each seen
  to fail on a case (``make eco-fix-fails``, ``make eco-equiv-fails``), and the
  scan trace that names the chain with the used flop.

Release 1.4 is the metal-only fix ``eco1`` of release 1.3 in both grades, signed
off in the configurations ``loggia_mdi_eco1`` and ``loggia_mdi_1250_eco1``, which
include each grade's locked limits unchanged (record
``runs/2026-12-25-eco1-fix.rst``, testbench record
``runs/2026-12-25-eco1-bench.rst``). Every figure comes from the closing run
**signoff-13** (``make signoff SIGNOFF_SET=fixes SIGNOFF_FLAGS=--release`` in a
fresh clone of commit fa459df, with ``tb/pending`` empty, 2 h 2 min) and the
project's scripts in it: **SIGNOFF PASS loggia_mdi_eco1: 32 passed** and
**SIGNOFF PASS loggia_mdi_1250_eco1: 32 passed**, with ``frozen``, lock,
rebuilt, record and faults included, and every project script passed in both.
The run rebuilt both grades' release 1.3 databases, whose DEFs equal
signoff-12's, and both fixed DEFs came out equal to the local builds. The
bases were not signed off again in this session; signoff-12 signed them off
at 3fa90ee (see the open items).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0625 GHz, ``loggia_mdi_eco1``
     - 1.25 GHz, ``loggia_mdi_1250_eco1``
     - status
   * - sign-off verdict, ``func`` and ``shift`` at SS and FF
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks passed
     - SIGNOFF PASS, 32 checks passed
     - met
   * - metal-only (``frozen``: ports, clock tree, base layers, pins, pin order, outline)
     - 0 changes, no exception
     - 0 changes in each of the six; cells added, removed, resized, moved 0
     - the same
     - met
   * - nets rerouted
     - the changed nets, no clock net
     - 42 of 42 changed nets (16 new), none a clock net
     - 39 of 39 (15 new), none a clock net
     - met
   * - spares used
     - about 35 gates and a flop in 6 to 8 clusters (plan)
     - 15 gates and a flop in clusters 25, 27, 29, 31: 3 AO22, 2 OA22, 2 NAND2, 5 NOR2, 3 inverters
     - 14 gates and a flop in clusters 25, 27, 29: 3 AO22, 2 OA22, 2 NAND2, 5 NOR2, 2 inverters
     - met, decodes reused
   * - layers changed
     - metal and vias only
     - wires on M2 to M7, vias V1 to V6, M1 only under vias
     - the same
     - met
   * - setup slack, ``func``
     - >= 0
     - +9.6 ps SS, +139.8 TT, +213.3 FF, as release 1.3
     - +19.6 ps SS, +147.4 TT, +194.7 FF
     - met
   * - hold slack, ``func``
     - >= 0
     - +21.4 ps SS, +15.2 TT, +6.7 FF
     - +24.2 ps SS, +17.5 TT, +7.9 FF
     - met
   * - hold slack, ``shift``
     - >= 0
     - +16.2 ps SS, +9.3 TT, +6.7 FF (release 1.3: +6.4 FF)
     - +16.2 ps SS, +11.8 TT, +3.4 FF
     - met
   * - new paths, setup SS / hold FF
     - met with the spares alone
     - into the flag +190.8 / +56.6 ps, out of it +368.0 / +76.1 ps, scan hop hold +32.7 ps
     - +113.5 / +72.2, +235.1 / +62.7, +30.5 ps
     - met
   * - clock report against release 1.3
     - within 1 ps
     - insertion 311.6, 237.8, 315.4 ps; skew 29.6, 14.8, 2.7 ps; taps and ``cfg_clk`` row within 0.1 ps
     - insertion 328.2, 250.9, 301.0 ps; skew 38.6, 10.7, 2.1 ps; taps and ``cfg_clk`` row within 0.1 ps
     - met
   * - equivalence
     - ``equiv``, ``rtl`` and a proof against the patched RTL
     - sign-off ``equiv`` and ``rtl`` passed; the fixed netlist proved equal in 15 s with the spare flop paired by name
     - the same
     - met
   * - new testbench run ``+test=drop_flag``
     - the 11 cases pass, each seen to fail on release 1.3
     - passes; every case's failure on release 1.3 quoted in the testbench record
     - passes at 800 ps
     - met
   * - coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 (survivor 13); 14 of 15 hand mutants of the new logic caught
     - the same RTL
     - met
   * - planted faults
     - the bench fails
     - the lane reset fault and a clear that beats a drop, both caught
     - the same
     - met
   * - scan shift through every chain of the fixed netlist
     - all chains
     - 16 chains pass; chain 2 holds ``spare_27_flop``, 1,371 flops
     - 16 pass; chain 2 holds ``spare_25_flop``, 1,371 flops
     - met
   * - hand-off views
     - LEF keeps release 1.1's pins
     - same 1,296 pins, shapes and obstructions, supply pins first; Liberty moves only on ``axil_rdata``, by at most 1.8 ps at SS
     - the same pins; at most 3.9 ps at SS on ``axil_rdata``
     - met
   * - DRC
     - no class of error beyond release 1.1's
     - passed; 101,708 markers in the 15 stock rules (release 1.3: 101,608)
     - passed; 101,220 (release 1.3: 101,156)
     - met, sampled
   * - Liberty check, abstract check
     - pass
     - worst 0.66 ps; abstract routed and timed
     - worst 0.63 ps; the same
     - met
   * - static IR drop, power
     - 2% per rail; none
     - 0.64%; 68.1 mW at SS, estimates
     - 0.75%; 80.0 mW
     - met

The figures of release 1.3 that the fix cannot change (utilization, cell
counts, spare reach, IR drop, the outline) are those of release 1.3's table
below; the sign-off run of the fix measured them again and found them equal.

.. figure:: layout_1250.png

   Placed layout of release 1.4 at 1.25 GHz, spare clusters in magenta, the spares
   that the fix uses in black

Open items of release 1.4:

- The base configurations were not signed off again at the release commit;
  signoff-12 signed them off at 3fa90ee, and make rebuilds both bases with DEFs
  equal to signoff-12's (``eco/eco1/base.sha256``). Only project scripts changed
  for them since (the scan trace's line on a used spare flop, and the
  four-state bench's identifier from the package).
- The delay from a drop to ``axil_irq`` in silicon (9 or 10 ``core_clk`` cycles
  from the read of the frame's last beat) is derived from the structure; a
  simulation without delays shows 7 or 8, which the bench checks. This holds for
  every transfer from ``core_clk`` to ``cfg_clk``. The hand mutant ``irq =
  line_dropped | drop_valid`` survives for that reason.
- The equivalence check proves the fixed netlists only with the used spare flop
  paired by name in its copy of the netlist (``tools/README.rst``).
- Every check of the fix has now been seen to fail on a case of its own (after
  the release, with the same fixed DEFs; ``make eco-fix-fails``, 12 cases in each
  grade). The routing session's count stops with a Tcl error without a FAIL
  prefix, and the reset branch search stops with a Tcl error, not its own
  message, on an open input.
- ``make sram-init`` was not run on the fixed layouts.

Release 1.3
-----------

From release 1.3 both grades carry 72 clusters of spare cells at the same
positions, so that a later functional fix can be made in the metal and via
layers alone. Release 1.3 adds, for both grades:

- Spare cells: 72 clusters of two inverters, two buffers, two NAND2, two
  NOR2, AO22, OA22, XOR2, a scan flop and their own tie cells, 1,008 cells
  and 109.2 um2, placed and fixed before global placement by
  ``flow/spares.tcl``, with a one-site blockage at each end until fill (review
  rows K1 to K5). The floorplan check and the area report hold their mix,
  ties, positions, end sites, reach and the scan rule, each seen to fail on a
  case of its own.
- Area recovery: the hold repair after the tree and on the global routes pads
  no endpoint that meets its margin, in both grades (release 1.1 from 56.97%
  to 56.26% before the spares, review row L4).
- The grade's repairs no longer use ``AO211x2``, whose abutment broke
  GATE.ACTIVE.S.4 (row L6).
- The grade's ECO times each round on the sign-off extraction of its start
  (row L7).
- The flow check fails on an unclocked register (row K6), and both
  configurations plant a fault that the testbench's MAC-reset branch must
  catch (row B3).

Every figure comes from the closing run **signoff-12** (``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 3fa90ee, with
``tb/pending`` empty, record ``runs/2026-12-25-spare-cells.rst``) and from the
project's scripts in that run. The sign-off command gave **SIGNOFF PASS
loggia_mdi: 31 passed** and **SIGNOFF PASS loggia_mdi_1250: 31 passed**, the
lock, rebuilt, record and faults checks included, and every project script
passed in both. Both layouts and all their DEFs came out byte for byte as in
the local builds.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0625 GHz, ``loggia_mdi``
     - 1.25 GHz, ``loggia_mdi_1250``
     - status
   * - sign-off verdict, ``func`` and ``shift`` at SS and FF
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks passed
     - SIGNOFF PASS, 31 checks passed
     - met
   * - setup slack, ``func``
     - >= 0
     - +9.6 ps SS (``scan_in[1]`` into an SI pin), +139.8 TT, +213.3 FF
     - +19.6 ps SS (``slot_free[61]`` to ``slot_free[57]``), +147.0 TT, +194.1 FF
     - met
   * - hold slack, ``func``
     - >= 0
     - +21.4 ps SS, +15.2 TT, +6.7 FF
     - +24.2 ps SS, +17.1 TT, +7.9 FF
     - met
   * - setup slack, ``shift``
     - >= 0
     - +5,560.6 ps SS, +5,762.8 FF
     - +5,583.2 ps SS, +5,740.7 FF
     - met
   * - hold slack, ``shift``
     - >= 0
     - +15.7 ps SS, +8.8 TT, +6.4 FF
     - +16.2 ps SS, +12.1 TT, +3.4 FF (``beat_data[1]``)
     - met
   * - setup / hold uncertainty
     - 28 / 8 ps
     - in both SDCs (sdc check passed)
     - in both SDCs
     - met
   * - insertion delay, SS
     - 350 ps; 420 ps on ``cfg_clk``
     - 311.5 ``core_clk``, 237.8 ``mac_clk``, 315.4 ``cfg_clk`` ps
     - 328.2, 250.9, 301.0 ps
     - met
   * - skew within each domain, outside the schedule
     - 80 ps
     - 29.5, 14.8, 2.7 ps at SS
     - 38.6, 10.7, 2.1 ps at SS
     - met
   * - scheduled offsets
     - within 20 ps of plan, at most 150 ps
     - 11 SRAM taps within 7.2 ps of plan at SS
     - within 6.1 ps of the grade's plan at SS
     - met
   * - ``cfg_clk`` registers against ``core_clk`` (plan 0)
     - within 20 ps
     - +15.2 ps SS, -2.2 ps FF
     - -5.2 ps SS, -13.5 ps FF
     - met
   * - hold buffers
     - < 10% of cell area
     - 2.87% (5,395 cells)
     - 2.62% (4,752 cells)
     - met
   * - SLVT cells
     - <= 28% of cells
     - 3.06%
     - 6.97%
     - met
   * - utilization, spares counted
     - 56% (55% to 57%)
     - 56.79% (56.52% without spares)
     - 56.90% (56.63% without spares)
     - met
   * - spare cells
     - about 60 clusters from the room, same positions in both grades
     - 72 clusters, 1,008 cells, 109.2 um2
     - the same
     - met
   * - reach, any standard cell to a cluster
     - 20 um
     - 16.4 um
     - 16.6 um
     - met
   * - outline and pins
     - fixed at RTL freeze, pins of release 1.1
     - 239.328 x 186.570 um; LEF equal to release 1.1's apart from its header
     - the same
     - met
   * - signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - met
   * - static IR drop
     - 2% per rail
     - 0.64% (4.01 mV), an estimate
     - 0.75% (4.71 mV), an estimate
     - met
   * - power
     - none
     - 68.1 mW at SS on the workload run, an estimate
     - 80.0 mW, an estimate
     - \-
   * - routing, electrical
     - clean
     - passed, 0 router violations
     - passed, 0 router violations
     - met
   * - DRC
     - no class of error beyond release 1.1's
     - passed on the 92 of 456 windows that the deck ran; 101,608 markers in 15 rules, all among release 1.1's 16
     - 101,156 markers in release 1.1's 16 rules; GATE.ACTIVE.S.4 gone (row L6)
     - met, sampled
   * - LVS
     - every pin and port on its net
     - passed as a trace of metal and vias; no device check
     - the same
     - met, no device check
   * - latency, uncontended
     - <= 12 core cycles
     - 11
     - 11
     - met
   * - lost beats, four ports at full rate
     - 0
     - 0
     - 0
     - met
   * - message interval, filter saturated
     - <= 2.0 cycles
     - 2.000
     - 2.000
     - met
   * - coverage, mutants
     - 90% lines and branches; 26 of 30, 14 of 20 control
     - 99.85%, 99.82%; 28 of 30, 20 of 20, survivors 3 and 13
     - the same at 800 ps
     - met
   * - planted fault (row B3)
     - the bench fails
     - caught by ``+test=resets`` (no line within 64 edges)
     - the same
     - met
   * - equivalence, gate simulation
     - proved, passed
     - sign-off equiv, rtl and gatesim passed; the placed netlist proved in CI
     - the same
     - met
   * - hand-off views
     - match the run, abstract accepted
     - rebuilt check, Liberty check (worst 0.66 ps) and abstract check pass; the NIC top level has not accepted the abstract
     - worst 0.62 ps; the same
     - partly
   * - cells
     - about 50,000 (estimate)
     - 64,533 synthesized, 78,343 placed
     - 64,574 synthesized, 77,674 placed
     - over the estimate

Paths that touch an SRAM are timed on the SRAMs' typical-only views with a
10% derate, so their slack is an estimate, as are the power and IR figures.
Beyond the A/B overlap bound a packet can still be lost while its other copy
is intact (review row T5); the specification states the loss.

Open items of release 1.3, which stand:

- The ``cfg_clk`` row of the grade keeps a gap of about 8 ps between the
  corners (-5.2 ps at SS, -13.5 ps at FF); only its centre is set (row L5).
- In the grade the ECO's FF hold agrees with sign-off's within 0.06 ps in
  ``func`` and within 0.34 ps on sign-off's ten worst ``shift`` endpoints. On the
  FIFO paths through ``OA331x1`` the layout tool's timer reads up to 5.9 ps
  more pessimistic than sign-off (``beat_stamp[17]``: +3.5 against +9.4 ps), a
  timer difference with one SPEF, not extraction (row L7). Release 1.1 keeps
  the layout tool's extraction, within 1.5 ps of sign-off.
- The grade's shift hold at FF is +3.4 ps, less than release 1.2's +6.2 ps.
- The clusters are spread by free area. The arbiter, 3.8% of the cells, has
  one cluster of its own at 1.0625 GHz and none in the grade, where its cells
  lie within 20 um of clusters counted to the lanes.
- The project's checks find a moved, swapped, removed or reconnected spare,
  but not a whole cluster moved intact to another legal spot; the ``frozen``
  check of the fix configurations covers that for release 1.4.
- The B3 fault was run with the default seed only. Testbench weakness B2 and
  the mutant survivors 3 and 13 (rows V3, V4) stand. The testbench is locked.
- The NIC top level has not accepted the abstract of either grade; no top
  exists here.

``make sram-init`` passed on both layouts of release 1.3 (the same as
signoff-12's, local build): config and workload from all-ones and random SRAM
words, 9 sweeps checked in each, in 1,408 s and 1,436 s.

Release 1.2
-----------

Release 1.2 added the grade beside release 1.1: the constraints take the
``core_clk`` period as a variable (``CORE_CLK_PERIOD``), the testbench serves both
periods, the grade has limits of its own, and ``make TARGET-1250`` builds any
target for it in folders and views of its own (``runs/2026-12-25-grade-1250-closure.rst``).

Release 1.1
-----------

Changes from 1.0 to 1.1:

- The ``cfg_clk`` divider takes ``core_clk`` through a clock mux of its own beside
  the ``core_clk`` port (RTL after freeze, review row C1), which puts the
  ``cfg_clk`` registers within 20 ps of the ``core_clk`` registers.
- Scan chains start on flops of ungated clock branches.
- The post-route ECO times as sign-off does (review row E1), in two rounds of
  their own and a report; its ten worst hold endpoints agree with sign-off's
  within 1.0 ps.
- Bench cases kill mutants 21 and 97; the interface states the arbiter's
  service order and bound.

**RTL freeze** was declared at commit f17dc14. The functional fixes after it
(commit e33c9b2) each name their reason: review rows F1, F4, F5, F6, S2, S3 and
T1 (``runs/2026-12-24-functional-fixes.rst``). The outline is fixed with it.
