Grade 1250: routing, ECO and sign-off at 800 ps
===============================================

The 1.25 GHz grade ``loggia_mdi_1250`` went from global route (grade-gr-2, d89c48d) to a
whole sign-off run in this step. Each run below is ``make TARGET-1250`` in
``build/flow_1250`` unless it says otherwise. Flow timing is the flow's own report at
the end of a stage (``reports/final_slack.rpt``), sign-off timing is the sign-off
command's. Utilization is that of the area report: cells, taps and macros over the core
area of 40,168.4 um².

First routed layout
-------------------

grade-route-1 routed, repaired and finished the placement of grade-gr-2 unchanged (flow
of bd986da). The routed design met timing at once, with the ECO's two hold rounds as in
release 1.1:

=======================================  ==========================
figure (grade-route-1)                   result
=======================================  ==========================
setup at SS, flow timing                 +20.9 ps
hold at FF, flow timing                  +8.2 ps
router violations                        0
``cfg_clk`` against ``core_clk``         -0.4 ps SS, -13.0 ps FF
hold cells                               6,616 cells, 511.1 um², 3.80%
utilization                              56.96%
=======================================  ==========================

grade-so-1, ``make signoff-1250`` on that layout, gave::

  figures: ... cell_area_um2=13297 ... power_mw=79.881 period_ns=0.8 setup_slack_ns=0.026014 hold_slack_ns=0.007148 ...
  SIGNOFF FAIL loggia_mdi_1250 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The two failures were expected, since no view of the grade was committed and
``runs/signoff.csv`` had no row for it. Setup was +26.0 / +136.0 / +186.0 ps and hold
+24.8 / +16.0 / +7.3 ps in ``func`` at SS / TT / FF, shift hold +9.6 / +8.0 / +7.1 ps.
IR drop was 0.75% (4.71 mV on VDD), power 79.9 mW (both estimates), mutants 28 of 30
with the survivors 3 and 13 of release 1.1, line coverage 99.85% and branch coverage
99.82%. Of the project's scripts, the clock report, area report (56.96%), scan shift
through all 16 chains, the four-state check and the abstract check passed. The Liberty
check failed::

  FAIL setup: 1 arcs differ by more than 1% or 2 ps, worst difference +5.32 ps at axil_awvalid (model 335.1 ps, flat 329.7 ps)
  FAIL hold: 1 arcs differ by more than 1% or 2 ps, worst difference +6.95 ps at axil_rready (model -113.8 ps, flat -120.7 ps)

Three faults were found on this layout besides: utilization had 0.04 points left in the
band, the grade's pins were not those of release 1.1, and its design-rule markers fell
in one rule more than release 1.1's.

Utilization
-----------

The grade had 116 um² more cell area than release 1.1 (13,297 against 13,181 um²): 43
um² of hold cells, 37 um² of logic sizing and 36 um² of repair buffers. These trials
were made on copies of grade-route-1's build:

=============================================  ==========  ===========  ======  ===========
trial                                          hold cells  cell area    setup   utilization
                                                           (um²)        (ps)
=============================================  ==========  ===========  ======  ===========
grade-route-1, as built                        6,595       13,297.3     +20.9   56.96%
``repair_timing -recover_power`` after the     6,642       13,324.4     +15.5   57.03%
placement repair (no cell changed)
hold repair on global routes pads no end       5,032       13,169.5     +20.5   56.64%
that meets its margin (taken)
the same at the clock tree too                 4,842       13,144.1     +17.8   56.58%
=============================================  ==========  ===========  ======  ===========

Hold cells are those that the final stage's clock report counts by name, cell area
excludes taps, and setup is flow timing at SS. The second and third rows also carry the
``cfg_clk`` balance below, which moves no area.

The recovery step of the placement repair resized no cell, since that repair already
sizes every cell for slack and area together. The cause was in the hold repair on the
global routes: it found 43 endpoints under its 3 ps margin, missing it by at most
2.4 ps, and inserted 1,613 hold buffers (0.6% of the area), because the layout tool's
repair also pads endpoints that meet the margin narrowly. With ``-hold_missed_only``
(``tools/layout_options.tcl``) it inserted 50, and the ECO's first round then added 75
delay cells on the extracted wires, where it had added 21. Setup and hold at FF stayed
within 0.4 ps. The same option at the clock tree saved another 25 um², but shift-mode
balancing then added 2,516 hold cells in place of 995 and setup fell by 2.7 ps, so it
was not taken.

``cfg_clk`` against ``core_clk``
--------------------------------

The divided clock reaches its registers through cells alone from the ``core_clk``
port buffer: the divider's mux, the divider flop (63.1 ps clock to output at SS, 33.0 ps
at FF), an inverter, the divider's buffer, the ``cfg_clk`` mux and a tree of two levels
with 459 um of wire. ``core_clk`` crosses a long trunk from its port to the root at the
centre, driven by its mux: that stage takes 43.2 ps at SS and 31.9 ps at FF, a ratio of
0.74 where the cells of the divided clock keep 0.52 to 0.58, because the wire's own delay
does not shrink at FF. The ``cfg_clk`` registers therefore lead the ``core_clk`` ones by
10 to 13 ps more at FF than at SS in every layout of the grade.

The tree stage's placement estimates put the ``core_clk`` tree 13 ps slower at SS than
extraction does (309.7 against 296.7 ps mean), the ``cfg_clk`` tree 4.8 ps slower, and
global-route estimates put it 23 ps slower, so a balance struck there moves by 6 to 8 ps
once routed. The balance is struck after extraction instead, in the routing stage,
before the ECO (``flow/route_clock_1250.tcl``): of the 27 threshold mixes of the divider
flop, the divider's buffer and the ``cfg_clk`` mux, the one whose worse corner lies
nearest zero is kept. The flavours share one footprint, so no wire changes. A slower
flavour adds more delay at SS than at FF, so this centres the offsets but cannot close
the gap between the corners, which only a wire of about 150 um in the divided clock's
path could. That was not tried.

========================  ===============  ==============
layout                    before balance   after balance
========================  ===============  ==============
grade-route-1 placement   -0.4 / -13.0     +9.2 / -9.9
final (bff9f16)           +8.6 / -6.9      +5.3 / -7.5
========================  ===============  ==============

Figures are SS / FF in ps at the routing stage; the ECO and the tap trim of the final
stage move them by under 0.5 ps. In the final layout the faster ``scan_clk`` way left
the ``cfg_clk`` registers nearer ``core_clk`` before the balance, which then moved them
by 3.3 ps at SS.

Pins
----

The LEF of grade-route-1 differed from that of release 1.1 in 2,392 lines, most of them
pin shapes: the pin placer keeps each pin in its edge region, but places it by the
netlist, which synthesis at 800 ps changes. The grade's floorplan now places every
signal pin where the abstract of release 1.1 (``views/loggia_mdi.lef``) has it
(``flow/floorplan_1250.tcl``), 1,294 pins. Both floorplans then have the same pin
shapes and positions; only the status differs (fixed against placed).

With the new pins (grade-pins-1, 59d841d) flow setup fell to +0.6 ps, and ``signoff run
--only slack,electrical`` failed::

  fail hold/shift/SS: -0.000156 ns (at least 0), scan_in[1] to u_cfg.write_data[8]$_DFFE_PP_/SI; 1 of 42435 endpoints miss, by 0.000156 ns in all
  figures: period_ns=0.8 setup_slack_ns=0.003442 hold_slack_ns=-0.000156

The head of chain 1 had 3.6 ps between its shift hold at SS and its functional bound at
SS, on the same path. In shift mode, ``scan_clk`` reached the ``core_clk`` registers at
527.1 ps, where it had reached them at 409.5 ps before the pin change (release 1.1:
425.6 ps). ``scan_clk`` is no clock in the functional mode, so the repair at the clock
tree sizes the cells on its way to the clock muxes for area alone, and it had put two
INVx1 in front of the ``core_clk`` mux at the centre (173 ps). The shift balance then
delayed ``mac_clk`` and ``cfg_clk`` by as much, with 14 delay cells on ``cfg_clk``, and
every scan-input head needed that much more hold delay. The grade's tree stage now
drives that way with a BUFx12f at the port and one midway to the two far muxes, kept out
of repair (``flow/cts_1250.tcl``, bff9f16). ``scan_clk`` reaches the ``core_clk``
registers at 357.1 ps in shift mode, ``cfg_clk`` needs 8 delay cells, and the same
sign-off check passed with setup +21.0 ps and hold +6.2 ps.

Liberty check
-------------

The hand-off takes off the AXI4-Lite input arcs the clock pessimism that they share with
``cfg_clk_out``, and it took the amount of the worst path with the removal. The model
writer's arc follows the worst path without it, which can end on another leaf of the
``cfg_clk`` tree. For ``axil_awvalid`` the worst path with the removal ended at
``u_cfg.write_address[8]`` (38.6 ps removed). The hand-off now takes the worst slack with
the removal less the worst slack without it (``arc_pessimism`` in
``scripts/view_ports.tcl``, 17b0881). On the layout of the utilization trial, the old
model gave +4.53 ps at ``axil_awvalid`` and failed, and the new one passed with -0.06 ps
worst. Release 1.1's models came out the same to the last digit, since there the worst
path is the same either way.

Design rules
------------

The deck ran on the same 92 of the die's 456 windows as for release 1.1. grade-so-1's
markers fell in 17 rules, signoff-10's in 16. The extra rule was GATE.ACTIVE.S.4, with one
marker at (63.919, 135.027), where an ``AND2x2`` (mirrored) abuts an ``AO211x2`` of the
kit. An earlier layout of release 1.1 showed that rule too (one marker), but the released
one does not. The final layout is judged below.

Final layout and whole run
--------------------------

grade-so-2 ran ``make signoff-one-1250 SIGNOFF_FLAGS=--record`` at 9efe46d, whose layout
sources are those of bff9f16, with the views of that layout committed. It took 44
minutes::

  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  slack        39 of 39 items passed, 792 s
  PASS  drc          3 of 3 items passed, 1255 s
  PASS  ir           2 of 2 items passed, 1498 s
  figures: bench_lost_beats=0 bench_cycles=20992 bench_latency_cycles=11 bench_message_interval_cycles=2 synth_cells=64574 die_area_um2=44651 core_area_um2=40168 cell_area_um2=13182 wire_length_um=6.1392e+05 power_mw=79.844 period_ns=0.8 setup_slack_ns=0.021023 hold_slack_ns=0.006237 timed_endpoints=86119 exceptions=17 excepted_endpoints=1314 max_delays_ns=0.8
  SIGNOFF PASS loggia_mdi_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
  loggia_mdi_1250 passed the sign-off command and every script

The record check was not applicable because the run wrote ``runs/signoff.csv``.

=========================================  ================  ================  ================
figure (sign-off)                          SS                TT                FF
=========================================  ================  ================  ================
setup, ``func``                            +21.0 ps          +137.6 ps         +188.4 ps
hold, ``func``                             +19.7 ps          +13.8 ps          +6.2 ps
setup, ``shift``                           +5,524.0 ps       +5,661.3 ps       +5,735.3 ps
hold, ``shift``                            +9.3 ps           +9.4 ps           +6.2 ps
recovery, ``func``                         +63.7 ps          +168.2 ps         +222.0 ps
=========================================  ================  ================  ================

The worst setup path at SS runs from ``u_injector.decided_slot[1]`` to
``u_stage.staged_slot[0]``, the injector's queue check. By the flow's path groups at SS
on this layout, the channel entry read has +32.3 ps, the compare-update loop +62.7 ps
(over the 20 ps below which its capture flops were to be balanced, so they were not),
the filter way read +103.6 ps, the line gather +505.5 ps and ``stash_ready`` +50.3 ps.

The project's scripts in the same run: the Liberty check passed at both corners (worst
arc difference +0.62 ps), the abstract check passed (top setup +13.0 ps at
``stash_ready`` at SS, hold +18.6 ps at FF), the clock report passed all checks at SS and
FF (``core_clk`` 312.5 ps insertion and 24.4 ps skew at SS, every SRAM tap within 8.4 ps
of plan, ``cfg_clk`` +5.4 ps at SS and -7.5 ps at FF), the area report gave 56.67%
utilization, hold cells 2.87% and SLVT 6.41%, scan shift passed through all 16 chains
and the four-state check passed. IR drop was 0.75% on VDD and 0.63% on VSS, power
79.8 mW (both estimates). Coverage and mutants at 800 ps equal those at 941 ps: lines
99.85%, branches 99.82%, mutants 28 of 30 with the survivors 3 and 13, control 20 of 20.
No survivor is new.

Its design-rule markers fell in 15 rules (101,800 markers), GATE.ACTIVE.S.4 among them
with one marker, at an ``AND2x2`` abutting an ``AO211x2``. This ``AO211x2`` is the only
one in the layout: the placement repair put it in while rebuilding a cone, and release
1.1 has none. A trial on a copy with ``AO211x2`` barred from the grade's repairs (not
taken) had no ``AO211x2``, flow setup +24.5 ps, FF hold +7.6 ps and 13,206.8 um² of cell
area. The drc check alone on that copy (``signoff run --only drc``, 7 minutes) found
102,383 markers in 14 rules, all among release 1.1's 16, and none of GATE.ACTIVE.S.4.
The copy has not been through a whole sign-off, which did not fit in this step's time
beside the closing run, so the fix is not taken and the extra rule stays open.

ECO timing against sign-off
---------------------------

The ECO's report of the final layout lists its ten worst hold endpoints at FF from
+7.96 ps (``u_lane2.u_buffer.g_place[0].message_bytes[273]`` SI). Sign-off's five worst,
in both modes, are ``u_lane2.u_buffer.g_place[0].stamp_value[47]``, ``[45]``, ``[5]``,
``[31]`` and ``[3]`` SI at +6.2 to +6.6 ps. A session set up as the ECO's report round
reads ``stamp_value[47]`` SI at +8.51 ps, on ``eco.odb`` and on ``final.odb`` alike, so
the two timers differ by 2.3 ps there, over the 1 ps that review row E1 holds release
1.1 to. On that path sign-off's capture clock reaches the flop 3.9 ps later (208.0
against 204.1 ps) and its launch 1.0 ps later, mostly on the tree's leaf nets
(``clkbuf_leaf_1__021778_`` 46.5 against 44.1 ps), and it removes 0.6 ps more
pessimism. The cause in the extraction of those nets was not traced (review row L7).

CI
--

A fresh clone of 9efe46d with an empty ``HOME`` ran ``bash .ci/run`` in 13 min 42 s,
beside grade-so-2 on the same machine, and ended ``9 passed, 0 failed``. Its steps, in
seconds from the start of each group: the function checks of both configurations side
by side (518), the flows through stitching with their floorplan and flow checks side by
side (39 and 41), the equivalence proof of release 1.1's stitched netlist beside the
grade's detailed placement (19 and 19), the proof of the grade's netlist after its
placement repair (19), and the early sign-off of both placed databases (219 and 222).

Not run
-------

No whole sign-off ran on the copy without ``AO211x2``. The ``sram-init`` run of the
final netlist from all-ones and random SRAM contents was not made for the grade. The
``cfg_clk`` gap between the corners was not narrowed with a wire. Coverage and mutants at
800 ps ran only with the default seed, as the sign-off command runs them.

Closing run
-----------

signoff-11 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 64bf5a0 beside
the project's own folder, so that the lock check compared the locked files, with
``tb/pending`` empty. It built both layouts side by side, then ran the sign-off command
and the project's scripts on each configuration in turn, and took 87 minutes. Both
layouts, every DEF from synthesis to the final one and the committed views came out
byte for byte as in the local builds of grade-so-2 and signoff-10. Its last lines for
each configuration::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=13181 ... power_mw=68.055 period_ns=0.941 setup_slack_ns=0.038289 hold_slack_ns=0.00783 ...
  SIGNOFF PASS loggia_mdi: 30 passed; not applicable: frozen, antenna, levels, faults
  loggia_mdi passed the sign-off command and every script

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... cell_area_um2=13182 ... power_mw=79.844 period_ns=0.8 setup_slack_ns=0.021023 hold_slack_ns=0.006237 ...
  SIGNOFF PASS loggia_mdi_1250: 30 passed; not applicable: frozen, antenna, levels, faults
  loggia_mdi_1250 passed the sign-off command and every script

  loggia_mdi passed
  loggia_mdi_1250 passed
  2 passed, 0 failed

Both runs were release runs. Release 1.1's figures equal signoff-8's, and its scripts
gave the results of signoff-10 (Liberty check worst +0.58 ps, abstract check top setup
+104.4 ps and hold +18.9 ps, clock report, 56.67%, all 16 chains, four-state check).
The grade's figures and scripts equal grade-so-2's. Release 1.2 is commit 64bf5a0.
