Error lines owed to a full ring: mend, bench, layouts and sign-off
=================================================================

An error line that found its ring full kept its staging slot and went back to the end of
the in-order list (issue 41). While the ring stayed full it took one injector decision
each time round and held one slot, and every revoke for that ring added one more. At the
rated load the injector has 2% to spare, so two such lines used it up, and the staging
buffer then dropped lines of every queue. The mend (6dd4a81) writes such a line at once to
the entry at the tail, which a full ring leaves free, and the next head write that moves
the head places it. Behind it, a later error line for that ring is dropped unless its lane
has placed a message line in the ring since that lane's previous error line for it, and
only then, which needs the failed copies of two lanes in one ring as it fills, does it go
round as before. The interface states the rule under Rings and Frame errors, and the
specification under Staging buffer and injector and Throughput.

The bench figures are from the testbench in Verilator (builds with ``OPT_FAST=-O0``), the
flow figures from the flow's final reports and the project's scripts, and the timing from
the sign-off command where a run is named.

Bench
-----

The issue's case is ``run_stopped_ring`` in ``+test=errors`` (e99f165). Ring 5 has room for
one line and is filled, rx0 then sends packets with two 24-byte messages for it and
``tuser`` on the last beat, and both pairs then carry a redundant feed at the rated load
with IDs for the other queues. Part A has 2 revokes and three packets a pair of 500 to
1,000 messages of 12 bytes, part B 16 revokes and 20 packets a pair of 100 to 120 messages.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - 83dea28 (before the mend)
     - 6dd4a81 (after)
   * - slots in use at idle after each revoke
     - 1, 2 (part A), 1 to 16 (part B)
     - 0 after every revoke
   * - part A at 941 ps, seeds 1 to 4, 8 queues: lost of sent
     - 27 of 5,460, 10 of 4,314, 6 of 3,927, 14 of 4,517
     - 0 (seed 1: 5,460 of 5,460 stashed)
   * - part A at 941 ps, seeds 1 to 4, 16 queues
     - 10, 16, 11 and 15 lost
     - 0
   * - part B at 941 ps, seeds 1 to 4 (8 and 16 queues)
     - 848 to 886 of about 4,400 lost
     - 0
   * - at 800 ps, seed 1 (8 and 16 queues)
     - part A 0 lost, fails on the slots; part B 276 and 270 lost
     - passes
   * - every run, default seed
     - 10 of 11 passed, 941 ps
     - 11 of 11 at 941 and 800 ps (8 queues), 11 of 11 at 941 ps (16 queues)
   * - ``+test=errors`` with seeds 2, 3 and 4
     - failed on the case
     - passed at 941 and 800 ps (8 queues) and at 941 ps (16 queues)

With the mend, each revoke in the case adds 2 to ``RING_DROPS`` of ring 5 at the first
revoke (the error line waits in the free entry) and 3 at every later one (its error line
is dropped, since rx0 placed nothing there since). The second case,
``run_full_ring_two_lanes`` (6d0bac2), gives ring 6 lines of two failed copies (rx0 and
rx2): one error line waits, the other keeps its slot (slots in use 1, ``RING_DROPS`` 0) and
reaches the ring after the head write, and the host rules hold for both copies. With the
second copy's line dropped at the full ring, its error line is dropped and counted. It
passes at 941 and 800 ps with seeds 1 to 4 and at 941 ps on 16 queues, and it fails on RTL
copies with the injector's judgment of a needed line tied to 0 (10 errors, messages kept
twice) or to 1 (20 errors). With it tied to 0, every other check of ``+test=errors``
passes.

Layouts
-------

``make finish``, ``finish-1250`` and ``finish-q16`` at the RTL of 6dd4a81, two or three
at a time beside other runs, 11 to 12 minutes each from synthesis, then ``make handoff``
and the views (d9b160c, 3ee3ae8). The LEFs equal release 1.6's apart from the header
line.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - synthesized cells (release 1.6)
     - 65,896 (65,166)
     - 66,264 (65,340)
     - 70,950 (69,748)
   * - setup at SS, the flow's timer
     - +7.6 (+22.4)
     - +32.6 (+23.2)
     - +17.2 (+8.2)
   * - hold at FF, the flow's timer
     - +8.0 (+8.0)
     - +7.9 (+7.3)
     - +6.7 (+6.8)
   * - utilization (area report), band 55% to 57%
     - 57.13%, failed (56.85%)
     - 57.44%, failed (56.95%)
     - 56.63% (56.20%)
   * - hold buffers, SLVT
     - 2.57%, 1.98%
     - 2.91%, 5.01%
     - 2.63%, 3.61%

The mend adds about 60 registers (the lane and queue notes, the waiting flags, the
decision and head-write flags) and their logic. The base's synthesized area grew by 68
um² (19,795.4 to 19,862.9 um², macros included, at a first version of the mend), and the routed
standard-cell area by 115 um² (13,402.2 to 13,517.3 um²), which takes the base 0.13 points
over the band's top. The base had 60 um² of room. The grade's routed standard-cell area
grew by 195 um², 74 um² of it in hold buffers (5,617 cells against 4,568). A version of the mend that judged the
line a cycle later in registers of its own was 6 um² larger after layout.

Runs tried for the area, each a whole flow of the base or the grade, none kept:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - change
     - utilization
     - setup, flow
     - hold, flow
   * - none (the delivered layout of the base)
     - 57.13%
     - +7.6
     - +8.0
   * - power and area recovery after the tree's setup repair
     - 57.14%
     - +18.1
     - +8.0
   * - synthesis for area
     - 57.08%
     - +26.7
     - +8.2
   * - synthesis for area at high effort
     - 57.34%
     - +4.8
     - +7.8
   * - the grade, synthesis for area
     - 57.24%
     - +32.3
     - +6.9
   * - the grade, its placement repair at a 10 ps setup margin in place of 20
     - 57.43%
     - +36.3
     - +3.8

The synthesis result moves by some 2% of area from one draw to the next, which is more
than the mend adds, and no setting here brought the base under 57%. The utilization is
therefore an open item.

Sign-off
--------

The base's whole run so18-base (``make signoff-one SIGNOFF_FLAGS=--record`` at d9b160c,
layout sources of 6dd4a81) ended SIGNOFF PASS in 149 minutes, beside CI ci-18 and the
partial runs below, and the project's area report failed in it:

::

  SIGNOFF PASS loggia_mdi: 30 passed; not applicable: frozen, antenna, levels, record
  FAIL utilization: 57.13% of the core, target 56% (55% to 57% taken as met)
  loggia_mdi failed: area-report

Setup is +7.7 ps (``func`` SS), hold +6.2 ps in ``func`` FF and +3.1 ps in ``shift`` FF,
against +22.2, +6.8 and +5.3 ps in so17-base. Coverage is 1445 of 1447 lines and 598 of
600 branches. The mutants are 28 of 30 (survivors 3, lane 0's ``open_seen`` held at 0,
and 13) and 20 of 20. IR drop is 0.64% on VDD (4.01 mV) and 0.54% on VSS, power 68.2 mW,
and the DRC passed with 102,763 markers in 16 stock rules. The Liberty check's worst
difference is 0.60 ps, and the abstract check passed. The clock report: insertion at SS
315.6, 247.9 and 300.8 ps, skew 27.9, 11.9 and 2.3 ps, the 11 SRAM taps within 7.7 ps of
plan, and the ``cfg_clk`` row -4.4 ps at SS and -10.1 ps at FF. The scan shift, the
four-state checks and the netlist's power-up with packets passed. The area report gave
57.13% (hold buffers 2.57%, SLVT 1.98%).

The grade and the derivative were timed on their delivered layouts with ``signoff run
--only slack,electrical,corners,parasitics`` (g1250-timing and q16-timing, beside the
base's whole run). Both ended SIGNOFF PARTIAL with the four groups passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``loggia_mdi_1250`` (g1250-timing)
     - ``loggia_mdi_q16`` (q16-timing)
   * - setup, ``func`` SS
     - +32.6 ps
     - +19.5 ps
   * - hold, ``func`` FF and ``shift`` FF
     - +7.4 and +7.4 ps
     - +8.0 and +3.3 ps

Their clock reports (``make clock-report-1250`` and ``clock-report-q16``) passed: insertion
at SS 317.6, 243.8 and 307.4 ps and 328.5, 249.5 and 314.4 ps, skew 35.6, 11.1 and 2.5 ps
and 25.7, 14.6 and 2.1 ps, the 12 scheduled pins within 20 ps of plan, and the
``cfg_clk`` row +2.7 and -8.3 ps and -3.8 and -13.7 ps at SS and FF. IR drop, DRC, the
equivalence and netlist checks, the views' checks, coverage, mutants and the faults were
not run on these two layouts.

CI ci-18 (``.ci/run`` from a fresh clone of e3d649a with an empty ``HOME``, beside the
base's whole run) passed its 13 steps in 48 min 47 s.

The derivative's crossings check (``signoff run --only crossings``, q16-crossings) passed
6 of 6 on its delivered layout.

Survivor 3 of so18-base (lane 0's ``open_seen`` held at 0) got no bench case. Both the
parser and the message buffer take the lane reset from one hand-over flop, so
``open_seen`` acts only in a reset's second cycle. By then the line register is marked,
the owed queues are cleared, and the only buffer still without the error bit is one that
started at the reset's first edge, which the same edge abandons. A monitor on a copy of
the RTL found 62 to 81 such cycles in each ``+test=resets`` run (seeds 1 to 5 at 941 ps,
seeds 1 and 6 to 9 at 800 ps), with 7 to 16 unmarked buffers, each dropped and none transferred. The mutant
passed ``+test=resets`` and ``+test=lanes`` at both periods. A k-induction proof (depth
4) of the buffer against the mutant, under four assumptions on the parser, found every
output equal. The assumptions were checked in simulation over every test, and the proof
and the monitor were not kept.

``make sram-init`` on the base's final netlist passed 4 of 4 (config and workload, from
all-ones and from random SRAM contents, 9 sweeps checked each; 41 minutes to build the
bench beside a sign-off run). It was not run on the grade's or the derivative's netlist.

The grade's whole run so18-1250 (``make signoff-one-1250 SIGNOFF_FLAGS=--record``) was
first started at 8a0a54f and stopped after its crossings check failed (4 minutes in):

::

  FAIL  crossings    4 of 6 items passed, 265 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_lane3.u_fifo.in_data[41] (mac_clk) to scan_out[0] (core_clk)

The layout ends a ``mac_clk`` scan chain on a FIFO input register, where release 1.6's
ended on the FIFO words that the configuration listed. The entry now takes any
receive-FIFO flop at a chain's end (fc19e9d), and ``--only crossings`` with it passed 6
of 6 before the run was started again at fc19e9d. In that run crossings passed, and the
clocks check failed:

::

  FAIL  clocks       13 of 16 items passed, 4790 s
        fail port_skew/func/SS/core_clk: 0.24728 ns (at most 0.04), u_cfg_divider.divided$_DFF_P_/CLK at 0.05885, mean 0.3061; 1 of 576 port registers over

The stitching ends the grade's chain 13 on the ``cfg_clk`` divider flop, which the tree
clocks beside the ``core_clk`` port, early by plan, and the scan output then makes it a
port register. The stitch script ends no chain on a synchronizer's first stage, and it
needs the same rule for the divider flop. Neither the base's nor the derivative's chains
end on it. That fix needs a new layout of the grade and was not made in this session.
Every other check of so18-1250 that had ended by this record passed (29, with DRC at
103,200 stock markers in 16 rules, and the mutants at 28 of 30 with survivors 3 and 13).
Its faults check and the project's scripts had not ended.
