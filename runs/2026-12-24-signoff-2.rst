Second whole sign-off run
=========================

This run took the RTL of commit f17dc14 (the 16-beat receive FIFO, the
saturation fix, the reset bypass built from cells, the crossing list and the
shift-mode reset case analysis) through the whole flow and ``make signoff``,
with the testbench of commit 62dd7c1. The flow from synthesis to GDS took
about four minutes; the sign-off run took 1,928 s.

Verdict: SIGNOFF FAIL, 19 checks passed. Besides rows of ``signoff/pending``
that nothing failed under any more (design, bench, coverage, gate
simulation, mutants, the unlisted crossings, shift-mode removal and the
bench goals, all of which passed), it failed on these items::

  fail other/core_rst_n: core_rst_n, mac_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
  fail slew/func/SS: 23 pins over; worst rebuffer7750/A 0.368 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[11]
  fail hold/func/FF: -0.004618 ns, scan_in[6] to u_stage.g_order[0].entry_word[9]$_DFF_P_/SI; 2 of 41915 endpoints
  fail hold/shift/SS: -0.07048 ns, scan_in[11] to u_lane3.u_fifo.g_stamp[3].word[59]$_DFF_P_/SI; 7 of 41982 endpoints
  fail record: cell_area_um2 12921, recorded as 11750

=======================  ============  ============
figure                   signoff-1     signoff-2
=======================  ============  ============
unlisted crossings       5,004         0
shift removal (ps)       -136          passes (resets held in shift)
func setup at SS (ps)    +38.0         +46.3
mutants caught           not run       93.3% all, 95% control
IR drop                  not run       0.55%
utilization              55.5%         58.1%
=======================  ============  ============

Diagnosis and fixes after the run
---------------------------------

* The shift-mode crossing entry for the resets matched nothing once shift.sdc
  holds them by case analysis, so it was removed.
* The 23 slew misses are on the ``scan_en`` tree (``rebuffer1`` from the
  port, then ``rebuffer934``, ``rebuffer7747`` to ``rebuffer7753``). The
  flow holds ``scan_en`` at 0 by case analysis, which hides the tree from
  repair. ``flow/route.tcl`` now repairs once more with ``scan_en`` free.
* Every scan input now gets a buffer at its port in ``flow/route.tcl``.
* A first try also put two ``HB4xp67`` delay cells on each scan input to
  mend the shift-mode hold. It cost up to 234 ps of setup in ``func``, where
  the same SI paths keep the default 470 ps input budget::

    Startpoint: scan_in[14] (input port clocked by core_clk)
    108.8  936.9 v scan_port_delay_a_scan_in_14/Y (HB4xp67_ASAP7_75t_R)
    144.1 1081.0 v scan_port_delay_b_scan_in_14/Y (HB4xp67_ASAP7_75t_R)
    -233.8   slack (VIOLATED)

  The delay cells were taken out again. The shift-mode hold of the scan
  inputs stays open: the first flop of each chain is clocked about 80 ps
  after the mean arrival that the port's minimum delay counts from. Ending
  each chain's input on a flop near the root, or a hold repair in shift mode
  after the functional repairs at routing, are the next things to try.
* Utilization rose from 55.5% to 58.1% with the eight further FIFO entries
  of each lane. The outline, derived before that change, has to be derived
  again at RTL freeze.

What was not run: a whole sign-off on the layout with these fixes. Its quick
``slack,electrical`` run is in the README.

signoff-3: the outline fixed at RTL freeze
------------------------------------------

The fixes above and the outline of 651 rows by 4,232 sites went through the
whole flow and ``make signoff`` again (commit 264b7b5). Electrical is clean
(no slew miss, every port buffered), ``func`` hold at FF passes, and the
shift-mode hold of the scan inputs improved from -70.5 to -28.9 ps at SS on
6 endpoints, the one timing miss left::

  fail hold/shift/SS: -0.028889 ns, scan_in[0] to u_lane3.u_fifo.g_stamp[3].word[48]$_DFF_P_/SI; 6 of 41982 endpoints
  fail hold/shift/FF: -0.014021 ns, scan_in[13] to u_lane3.u_fifo.g_entry[12].word[35]$_DFF_P_/SI; 9 of 41982 endpoints

Design, bench, coverage, mutants, gate simulation, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, power, IR, DRC, LVS,
corners and parasitics passed.

The run ended SIGNOFF FAIL with 26 checks passed. Timing checks clocks, sdc,
constrained and exceptions passed, goals passed (latency 11, lost beats 0,
message interval 2.0), and record stays open until runs/signoff.csv is
renewed with ``--record``. The project's scripts all passed on this layout:
insertion 311.7 / 235.8 / 393.2 ps and skew 33.9 / 12.5 / 3.6 ps at SS for
core, mac and cfg clocks, all 11 offsets within 20 ps, utilization 56.09%,
hold buffers 4.09% of cell area, SLVT 3.52% of cells, all 16 scan chains
shifted through at their stitched lengths, and no unknown control output
after any reset.
