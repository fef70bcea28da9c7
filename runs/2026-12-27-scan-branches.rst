Scan chains by clock branch, chain ends, and the utilization band
=================================================================

The layouts of 6dd4a81 (the mend of issue 41) left two faults. Both grades routed above
the area report's band of 55% to 57% (the base at 57.13%, the grade at 57.44%), and the
grade's whole run so18-1250 failed its clocks check: its scan stitching ended chain 13 on
``u_cfg_divider.divided``, which the tree clocks ahead of the divided clock beside the
``core_clk`` port, and the ``scan_out`` port made it a port register (port skew 247 ps
against 40 ps). The figures here come from the flow's final reports and the project's
area report unless a sign-off run is named; the trial flows ran in scratch worktrees at
edc53f6 with the changes named, each from the stage that the change touches, and were
not committed.

Where the area went
-------------------

The hold cells of the grade's layout of 6dd4a81 were traced from each cell to the pin
that its chain of hold cells ends on:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - hold cells (named ``hold*`` or ``eco_hold*``)
     - ``loggia_mdi_1250``
     - ``loggia_mdi``
   * - all
     - 5,617
     - 4,856
   * - ending on a scan input (SI)
     - 3,042
     - 2,326
   * - ending on a data input (D)
     - 2,327, of them 1,688 on the receive FIFOs' input registers
     - 2,246

The scan hops of the grade, by the clock branch of the flop at each end (a gated branch
is one that a clock gate drives, followed up through the tree's buffers):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - hop
     - hops
     - padded
     - hold cells
   * - ungated to ungated
     - 4,074
     - 65
     - 65
   * - ungated to gated, gated to ungated
     - 353, 347
     - 88, 80
     - 92, 87
   * - from one clock gate's branch to another's
     - 9,059
     - 2,737
     - 2,757
   * - within one clock gate's branch
     - 6,618
     - 17
     - 17

A hop between two gates' branches sees their skew in shift mode, and three in ten of
them needed hold cells; a hop within one branch almost never did. The stitching took the
flops of each strip in a snake by place alone, so a chain crossed between branches at
nearly every second hop.

Changes
-------

- Stitching (7f44dfc): each strip's snake is regrouped by clock branch, the branches in
  the order of their flops' mean place along it, each branch's flops in the snake's
  order. In the grade's stitching, hops between branches fell from 9,804 to 551 and the
  scan hop wire (the sum of the distances between the flops of each hop) grew from 40.8
  to 73.2 mm. The chain-end rule that keeps synchronizer first stages off chain ends now
  keeps the divider's flops off too, and the floorplan check reports both.
- Shift-mode hold repair (afcb294): whether the repair after the tree pads ends that meet
  its 10 ps margin is a setting of each configuration (``SHIFT_HOLD_OPTIONS``). The grade
  and the derivative pad none; the base keeps the padding, for the reason in the trials
  below.
- ECO (afcb294): its second round takes back, one by one, the cells next to a register
  pin that the first round mended and whose setup slack on the routed cells is under
  zero, and then mends that pin's hold again with the routed wires in place.
- Gray pointers (829b77b): the derivative's layout of afcb294 ended chain 13 on
  ``u_lane2.u_fifo.write_gray[2]``, and its crossings check failed (q19-cross, ``signoff
  run --only crossings``): "u_lane2.u_fifo.write_gray[2] reaches scan_out[13], which is no
  flip-flop". No chain ends on a receive FIFO's Gray pointer register now, and the
  floorplan check reports one that does.

The floorplan check's new faults were seen to fail on real layouts: chain 13 of the
grade's stitched layout of 6dd4a81 ("ends on the cfg_clk divider flop"), and chain 13 of
the derivative's stitched layout of afcb294 ("ends on a receive FIFO's Gray pointer
register"). The cases ``tests/cases/floorplan_chain_end.tcl`` and
``floorplan_chain_end_gray.tcl`` move the flop to the end of its chain, and
``make check-floorplan-fails`` requires the fault from each.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - run, change
     - configuration
     - utilization
     - hold cells
     - flow timing, ps: setup SS; notes
   * - 6dd4a81 as delivered
     - base, grade, derivative
     - 57.13%, 57.44%, 56.63%
     - 4,856, 5,617, 5,321
     - +7.6, +32.6, +17.2
   * - scan-t1: shift-mode repair pads no end that meets its margin
     - base, grade
     - 57.11%, 57.30%
     - 4,672, 4,707
     - not read
   * - scan-t2: stitching by branch, the divider end rule, and scan-t1's repair
     - base, grade, derivative
     - 57.07%, 56.99%, 56.19%
     - 3,388, 2,008, 2,432
     - +1.4, +30.0, +24.5; in the base the ECO added 1,428 cells for shift-mode hold of
       the receive FIFOs' input registers and the stash skid words
   * - scan-t3: stitching by branch and the end rule alone
     - base, grade
     - 56.83%, 57.07%
     - 2,438, 2,370
     - -4.2 (the head of chain 9, ``scan_in[9]`` to ``u_stage.read_parity[13]``, three
       ECO cells), +24.9
   * - scan-t4: scan-t3 and the ECO's give-back
     - base
     - 56.83%
     - 2,437
     - +13.8; shift hold at FF +1.64 ps at that head, where the BUFx4f was given back

In scan-t2 the base's shift-mode repair left about 1,400 ends that met its margin on
placement wires and fell under it on the routed ones, which the ECO then mended with
larger cells; in the grade, whose ECO times on sign-off's extraction, the same repair
saved 0.08 points. The delivered flow therefore takes scan-t4 for the base and scan-t2
for the grade and the derivative. In scan-t3 the ECO's first round measured 9.8 ps of
setup left at chain 9's head after three cells at the end of an 80 um wire from the port,
and the routed cells read -4.2 ps; its reserve of 2 ps a cell was set from chains that
lost up to 10.1 ps. With the give-back the pin keeps two cells and meets setup by
20.0 ps, and its shift hold at FF reads +1.64 ps in the flow's timing, the base's worst.

Layouts
-------

The final databases of afcb294 are byte for byte those of the trials: the base's is
scan-t4's, the grade's and the derivative's scan-t2's. The derivative was laid out again
at 829b77b (below).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow and area report)
     - ``loggia_mdi`` (afcb294)
     - ``loggia_mdi_1250`` (afcb294)
     - ``loggia_mdi_q16`` (829b77b)
   * - utilization, spares counted
     - 56.83%
     - 56.99%
     - 56.20%
   * - standard-cell area, cells
     - 13,396.4 um², 76,662
     - 13,460.6 um², 77,126
     - 14,255.1 um², 82,611
   * - hold cells, share of area
     - 2,437, 1.48%
     - 2,008, 1.18%
     - 2,078, 1.28%
   * - SLVT
     - 2.24%
     - 9.02%
     - 3.94%
   * - setup SS, hold FF (flow), ps
     - +13.8, +8.9
     - +30.0, +7.6
     - +6.8, +8.6
   * - worst shift hold at FF (ECO report), ps
     - +1.64
     - +8.10
     - +3.05
   * - global-route overflow, routing DRC
     - 4 tracks, 0
     - 8 tracks, 0
     - 7 tracks, 0

The derivative's layout of 829b77b differs from scan-t2's from the stitching on, since
chain 13 now ends on ``u_lane2.u_fifo.u_read_sync.stage2[0]``; its setup in the flow fell
from +24.5 to +6.8 ps. Its crossings check passed on it (q19-cross2, 6 of 6). The grades'
stitched databases at 829b77b equal those of afcb294, so their layouts are those above.

Sign-off
--------

The grade's whole run so19-1250 (``make signoff-one-1250 SIGNOFF_FLAGS=--record`` at
166fac9, its layout of afcb294 on the RTL of 6dd4a81) ended SIGNOFF PASS, 113 minutes with the project scripts,
and every project script passed in it:

::

  PASS  clocks       16 of 16 items passed, 3523 s
  PASS  faults       2 of 2 items passed, 2967 s
  SIGNOFF PASS loggia_mdi_1250: 30 passed; not applicable: frozen, antenna, levels, record
  loggia_mdi_1250 passed the sign-off command and every script

Setup is +34.5 ps (``func`` SS), hold +8.1 ps in ``func`` FF and +7.3 ps in ``shift`` FF
(the worst, +6.1 ps, in ``shift`` TT). IR drop is 0.75% on VDD (4.71 mV), power 80.3 mW,
the DRC passed with 103,823 markers in the stock rules, and the mutants are 28 of 30
(93.3%) and all of the control set. The Liberty check's worst difference is 0.59 ps, and
the abstract check passed. The clock report: insertion at SS 318.2, 243.8 and 308.7 ps,
skew 31.8, 12.7 and 2.5 ps, the 12 scheduled pins within 20 ps of plan, and the
``cfg_clk`` row +3.8 ps at SS and -8.2 ps at FF. The area report gave 56.99%.

Beside it, the base's layout of afcb294 was timed with ``signoff run --only
slack,electrical,corners,parasitics`` (b19-timing): 4 of 4 passed, setup +14.3 ps, hold
+8.0 ps in ``func`` FF and +1.3 ps in ``shift`` FF (chain 9's head). The derivative's
layout of 829b77b passed ``--only crossings`` (q19-cross2, 6 of 6) and ``--only
slack,electrical,corners,parasitics,clocks`` (q19-timing, 5 of 5: setup +6.0 ps, hold
+8.3 ps in ``func`` FF and +3.1 ps in ``shift`` FF).

These layouts were then replaced by those of ba9120e, which carry an RTL mend of the
waiting error line (see :doc:`2026-12-27-control-write`); so19-1250 stands for the
grade's layout of afcb294 only.
