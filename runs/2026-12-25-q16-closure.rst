Derivative q16: closure and sign-off
====================================

The derivative ``loggia_mdi_q16`` went from its repaired global route (q16-gr-1,
dbd36fb) through routing, the two ECO rounds, finishing and GDS with release 1.3's
scripts and its own settings (``flow/settings_q16.tcl``), and was signed off. Each run
below is ``make TARGET-q16`` in ``build/flow_q16`` unless it says otherwise. Flow timing
is the flow's own final report (``reports/final_slack.rpt``), sign-off timing is the
sign-off command's, and utilization is that of the area report over the core area of
42,147.5 um².

First final layout
------------------

The trial of step 1 (q16-trial-1) is the first final layout. ``make gds-q16`` redid no
stage at the start of this step, since no input had changed. Sign-off's timing and
layout groups (``signoff run signoff/loggia_mdi_q16.toml --only timing,layout``, run
q16-t1) and its decks (``--only decks``, q16-decks-1) then passed on it:

::

  PASS  slack        39 of 39 items passed, 498 s
  PASS  routing      5 of 5 items passed, 694 s
  PASS  ir           2 of 2 items passed, 1188 s
  PASS  sdc          24 of 24 items passed, 1949 s
  figures: ... power_mw=69.206 period_ns=0.941 setup_slack_ns=0.005638 hold_slack_ns=0.005932 ...
  SIGNOFF PARTIAL loggia_mdi_q16 (not signed off): 14 passed; not applicable: antenna; ...

So sign-off found no violation of any class on the first final layout. The one miss was
a target of the project's own: the ECO's ten worst FF hold endpoints did not agree with
sign-off's within 1 ps.

ECO hold against sign-off
-------------------------

``make eco-hold`` (new, ``scripts/eco_hold_compare.py``) compares the ECO report's ten
worst FF hold endpoints of each mode with sign-off's figure at the same pin, and
requires each within 1 ps and none of sign-off's ten worst more than 1 ps under the
ECO's tenth. On q16-t1 the ECO read up to 2.24 ps better than sign-off in ``func``
(``u_lane1.u_buffer.g_place[1].stamp_value[37]`` D: +8.17 against +5.93 ps), and six
of sign-off's ten worst were missing from the ECO's list.

The cause is the one found in release 1.3 on the 1.25 GHz grade (review row L7). Release
1.1's flow times its ECO rounds on the layout tool's own extraction, which spreads a long
wire's capacitance evenly, while sign-off's extraction puts more of it at the far end.
Hold behind long wires then reads better in the ECO. The derivative now takes the
1.25 GHz grade's way: each round first extracts the DEF that it starts from as sign-off
does (``flow/extract.tcl``) and times on that. The choice sits in ``q16/q16.mk``
(``Q16_ECO_EXTRACT``), which joins the derivative's layout sources, so release 1.1's
grade and its fix keep their signed-off layouts.

The rebuilt ECO (commit fbffb85) added 38 hold cells (4,763 against 4,725). With
sign-off's slack on the new layout (run q16-t2, ``--only slack,electrical``):

=====================================  ================  ================
ECO's ten worst FF hold endpoints      own extraction    sign-off's
                                       (q16-t1)          (q16-t2, q16-so-1)
=====================================  ================  ================
``func``, largest difference           2.24 ps           0.04 ps
``shift``, largest difference          2.24 ps           1.41 ps
sign-off's worst ``func`` hold at FF   +5.93 ps          +7.97 ps
sign-off's worst ``shift`` hold at FF  +5.93 ps          +6.19 ps
=====================================  ================  ================

In ``func`` all ten agree within 0.04 ps. In ``shift`` seven agree within 0.04 ps, and
three scan-chain heads of the staging buffer, whose paths start at ``scan_in`` ports,
read 1.21 to 1.41 ps better in the ECO::

  FAIL eco_hold: shift u_stage.read_parity[10]$_DFFE_PP_/SI: ECO +7.40 ps, sign-off +6.19 ps, difference +1.21 ps
  FAIL eco_hold: shift u_stage.slot_free[33]$_SDFF_PP1_/SI: ECO +7.51 ps, sign-off +6.22 ps, difference +1.29 ps
  FAIL eco_hold: shift u_stage.write_enable$_SDFF_PP0_/SI: ECO +8.03 ps, sign-off +6.62 ps, difference +1.41 ps

The same three pins timed in a session of the layout tool with the fast corner alone on
the same parasitics read +6.72, +6.83 and +7.35 ps, between the two. These inputs'
budgets count from the registers' mean clock arrival, which the ECO's session, with
both corners loaded, takes differently from sign-off's one corner. This is the
``scan_in`` budget difference that release 1.3's record names. It is left open, because
mending it means changing the ECO session that the released configurations use. The
target stays unmet in ``shift`` by 0.41 ps, and ``make eco-hold-q16`` fails with the
lines above. Sign-off's shift hold of +6.19 ps still passes.

For comparison, the same script on release 1.3's layouts and signoff-12 gives 1.02 ps
on the 1.0625 GHz grade (own extraction) and, on the 1.25 GHz grade, 0.08 ps in
``func`` and 6.13 ps in ``shift`` on the ``OA331x1`` paths of row L7.

``make eco-hold-fails-q16`` shifts the first ``func`` endpoint of the report by 3 ps and
must find it. It did (``FAIL eco_hold: func ...: ECO +10.98 ps, sign-off +7.97 ps,
difference +3.01 ps``).

A rebuild of the whole derivative from synthesis in a second folder gave the same routed
and final DEFs (``754ca19e...``) as the stage-by-stage build.

Whole sign-off
--------------

q16-so-1 ran ``make signoff SIGNOFF_SET=q16 SIGNOFF_FLAGS=--record`` on the final layout
(views committed at 78abc44). It took 65 min 23 s and exited 0::

  PASS  gatesim      24 of 24 items passed, 1308 s
  PASS  drc          3 of 3 items passed, 1342 s
  PASS  slack        39 of 39 items passed, 1355 s
  PASS  mutants      2 of 2 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 1658 s
  PASS  clocks       16 of 16 items passed, 2714 s
  PASS  faults       2 of 2 items passed, 1133 s
  figures: bench_lost_beats=0 bench_cycles=19973 bench_latency_cycles=11 bench_message_interval_cycles=2 synth_cells=69417 die_area_um2=46737 core_area_um2=42148 cell_area_um2=13941 wire_length_um=6.547e+05 power_mw=69.198 period_ns=0.941 setup_slack_ns=0.005638 hold_slack_ns=0.006186 ...
  SIGNOFF PASS loggia_mdi_q16: 30 passed; not applicable: frozen, antenna, levels, record
  loggia_mdi_q16 passed the sign-off command and every script

``record`` had no row of the derivative to compare, and the run wrote one
(``runs/signoff.csv``, commit 0ea4cdf).

========================================  ===============================================
figure (q16-so-1)                         result
========================================  ===============================================
setup, ``func``, SS / TT / FF             +5.6 / +136.0 / +208.7 ps (``scan_in[10]``)
hold, ``func``, SS / TT / FF              +23.7 / +15.3 / +8.0 ps
hold, ``shift``, SS / TT / FF             +10.3 / +9.7 / +6.2 ps
insertion at SS, ``core_clk``,            320.0, 267.4, 304.1 ps (limits 350, 350, 420 ps)
``mac_clk``, ``cfg_clk``
skew at SS, same order                    36.6, 14.2, 3.8 ps (limit 80 ps)
scheduled offsets at SS                   12 pins within 4.2 ps of plan
``cfg_clk`` registers from ``core_clk``   -0.6 ps SS, -12.1 ps FF (limit 20 ps)
hold cells                                4,763 cells, 348.7 um², 2.47% of cell area
SLVT                                      2,825 of 82,716 cells, 3.42%
utilization                               55.82% with spares, 55.54% without
spare clusters                            77, tied and FIRM, reach 15.9 um
IR drop                                   VDD 0.70% (4.38 mV), VSS 0.66% (4.14 mV)
power, ``test=workload`` at SS            69.2 mW, 57.0 mW of it the macro estimates
DRC                                       0 violations; 104,272 markers in the 16 rules
                                          that stock blocks break, 100 of 500 windows
coverage                                  1377 of 1379 lines, 575 of 576 branches
mutants                                   29 of 30 (survivor 13), 20 of 20
Liberty check                             worst 0.70 ps (SS), 0.41 ps (FF)
abstract check                            passed (1,294 pins, routing and both corners)
scan shift                                all 16 chains, 216 to 1,458 flops
========================================  ===============================================

Path groups
-----------

Worst setup slack of each architectural group at SS, in ps. The final figures come from
``make final-timing`` on sign-off's slow-corner parasitics (the layout tool's timer, so
the whole design reads +8.7 ps where sign-off reads +5.6 ps); release 1.3's from the same
target on its 1.0625 GHz layout with signoff-12's parasitics; the placed ones from
step 1's record.

=====================================  ============  ============  ============
group                                  release 1.3,  derivative,   derivative,
                                       final         placed        final
=====================================  ============  ============  ============
injector queue check                   +52.7         +22.3         +79.3
channel entry read                     +115.5        +25.8         +115.8
compare-update loop                    +121.4        +130.6        +111.6
filter way read                        +159.9        +179.8        +163.2
line gather                            +646.9        +681.6        +652.7
``stash_ready`` into the output        +80.0         +252.4        +49.4
stash outputs                          +119.0        +166.3        +113.1
ring state                             +61.4                       +89.4
line address into the stash output     +197.8                      +164.7
=====================================  ============  ============  ============

The queue check ends at +79.3 ps, so the ring lookup stays unregistered, and rows Q2
and Q4 close on that figure. The ring state places south-west of the centre, beside the
configuration registers, as in release 1.3; the specification's floorplan section gives
the reason. No path asks for a region, and none was set.

SRAM contents at power-up
-------------------------

``make sram-init`` now takes the package, model and bench of a fix's or the derivative's
patched copies, and the grade's period. It ran on the three final netlists that it had
not seen:

=============================  ============  ======================================
netlist                        time          result
=============================  ============  ======================================
``loggia_mdi_eco1``            25 min 25 s   4 of 4 runs passed, 9 sweeps each
``loggia_mdi_1250_eco1``       24 min 17 s   4 of 4 runs passed, 9 sweeps each
``loggia_mdi_q16``             25 min 32 s   4 of 4 runs passed, 9 sweeps each
=============================  ============  ======================================

Release run
-----------

rel15-q16-1 ran ``make signoff SIGNOFF_SET=q16 SIGNOFF_FLAGS=--release`` in a fresh
clone of 0ea4cdf placed beside the project, so that the lock was compared, with
``tb/pending`` empty. It rebuilt the layout from synthesis to the same final DEF
(``754ca19e...``), and every check passed but ``faults``, which stopped when the disk
filled while the sign-off command copied the project for a planted fault (``OSError:
[Errno 28] No space left on device``)::

  ERROR faults       0 of 1 items passed, 33 s
  SIGNOFF FAIL loggia_mdi_q16 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The scratch folders of earlier runs were deleted (64 GB free), and rel15-q16-2 ran the
same command in the same clone. It took 62 min 31 s and exited 0::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        39 of 39 items passed, 1009 s
  PASS  drc          3 of 3 items passed, 1255 s
  PASS  gatesim      24 of 24 items passed, 1281 s
  PASS  ir           2 of 2 items passed, 2063 s
  PASS  clocks       16 of 16 items passed, 2545 s
  PASS  faults       2 of 2 items passed, 1128 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS loggia_mdi_q16: 31 passed; not applicable: frozen, antenna, levels
  loggia_mdi_q16 passed the sign-off command and every script

Its figures equal those of q16-so-1. The bases and fixes were not signed off at this
commit in this step: ``make signoff SIGNOFF_SET="bases fixes" SIGNOFF_FLAGS=--release``
takes about four hours and needs some 40 GB of free disk.

``make ci`` in a fresh clone of 0ea4cdf with an empty ``HOME`` (``bash .ci/run``, run
ci-15), beside rel15-q16-1, passed 14 steps with none failed in 15 min 4 s, and its
derivative's stitched DEF equals the local one.

Fix checks that stopped on Tcl errors
-------------------------------------

Two of the fix's own checks stopped with a Tcl error and no FAIL line. The routing
session's count of regular nets now names the changed nets that are special or missing
from the fix's database, and the reset-branch search names the buffer or inverter whose
input is open (commit 0af27d6)::

  FAIL route: expected 42 regular nets, found 41, because changed nets are not regular: _066070_ (special)
  FAIL fix: could not trace _020304_ to u_cfg.irq_register$_DFF_P_ because rebuffer2991/A is open

The new case ``tests/cases/fix_reset_open.tcl`` opens that input, and route cases now
match the first FAIL line of the routing log. Run fixcheck-1: ``make eco-fix-fails`` and
``make eco-fix-fails-1250`` saw all 13 cases fail as required. Since ``flow/spare_*``
are layout sources of the fixes, ``make eco-layout eco-layout-1250`` rebuilt both fixes,
with final DEFs unchanged (``a9f528c5...`` and ``56214e15...``), and ``make eco-views
eco-views-1250`` wrote their views again (commit 9ecb9ce), with only the header changed
to 0af27d671cde.

Not run or not met
------------------

- The ECO's ``shift`` hold figures at three scan-chain heads differ from sign-off's by up
  to 1.41 ps (see above); ``make eco-hold-q16`` fails on them.
- ``make sram-init-fails`` was not run on the new netlists.
- The bases and fixes were not signed off at 0ea4cdf.
- The design-rule deck ran on 100 of the die's 500 windows.
- Power, IR drop and every path through an SRAM are estimates, as in every release.
