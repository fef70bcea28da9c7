Release 1.1 rebuilt beside the 1.25 GHz grade
=============================================

The grade's work changed sources that release 1.1 builds from: ``func.sdc`` takes the
``core_clk`` period from ``CORE_CLK_PERIOD`` (default 941) and derives the budgets and
bounds from it, the Makefile builds grades in folders of their own, the hand-off writes
its SDC files with the budgets as numbers, the placement stages have hooks for a grade's
own steps, and the testbench derives its stimulus from the period. Each of these must
leave release 1.1 as released.

Rebuilds
--------

rebuild-1.1 built the flow and the hand-off views in a fresh clone of ffefea8, the commit
of the period variable, and again at fa70e4d, after the hooks. At both, every DEF from
synthesis to the final layout (``synth.v``, ``floorplan``, ``place``, ``detail_place``,
``cts``, ``route``, ``eco``, ``final``), the LEF, both Liberty models, both built skew
files and the netlist equal those of signoff-8 apart from the views' header line. The
views SDC differs only in blank lines. ``views/`` was written again from fa70e4d
(ef686ce), since the header names the last commit of the layout sources.

Whole runs
----------

signoff-9 ran ``make signoff`` (without ``--record``, so that the record check compares
the run with ``runs/signoff.csv``) in a fresh clone of ef686ce. It took 53 minutes and
``make signoff`` exited 0::

  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  sdc          24 of 24 items passed, 2467 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... period_ns=0.941 setup_slack_ns=0.038289 hold_slack_ns=0.00783 ... max_delays_ns=0.94
  SIGNOFF PASS loggia_mdi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every project script passed: liberty-check (worst difference +0.58 ps), abstract-check
(top setup +104.4 ps at SS, hold +18.9 ps at FF), clock-report at SS and FF, area-report
(56.67%, hold buffers 3.51%, SLVT 2.44%), scan-sim and xcheck. Every figure equals
signoff-8's: func setup +38.3 / +159.6 / +227.7 ps and hold +27.0 / +17.0 / +8.0 ps at
SS / TT / FF, shift hold +10.1 / +7.8 / +8.0 ps, 64,533 synthesized and 77,429 placed
cells, power 68.1 mW and IR drop 0.64% (both estimates). signoff-9 ran the testbench of
release 1.1, before the testbench served both periods.

signoff-10 repeated the run in a fresh clone of d57257c, whose testbench serves both
periods (with the answers to its review) and whose ``tb/`` is final for the grade. It
took 52 minutes and ``make signoff`` exited 0::

  PASS  rebuilt      3 of 3 items passed, 4 s
  PASS  sdc          24 of 24 items passed, 2423 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS loggia_mdi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure of its report equals signoff-9's, the bench figures included (latency 11,
lost beats 0, interval 2.000, 18,838 cycles), and every project script passed with the
same results: liberty-check +0.58 ps worst, abstract-check +104.4 ps setup and +18.9 ps
hold, all clock-report checks, area-report 56.67%, scan-sim with all 16 chains and
xcheck. Release 1.1 therefore builds and signs off as released from the sources that
also carry the 1.25 GHz grade.

CI
--

``.ci/run`` with an empty ``HOME`` in fresh clones: at 47e853e the steps ran in turn and
took 20 min 18 s (release 1.1's function checks 526 s, the grade's 411 s). With the two
function checks side by side (8809dc9), the run of d57257c took 14 min 10 s while
signoff-10 ran on the same machine, and all five steps passed.
