Grade 1250: placement, clock tree and global route at 800 ps
============================================================

The 1.25 GHz grade is the RTL of release 1.1 on its outline, pins, macro
placement, power grid and chains, built by ``make TARGET-1250`` in
``build/flow_1250`` with ``core_clk`` at 800 ps. Synthesis and placement read
the same ``func.sdc`` with ``CORE_CLK_PERIOD=800``. All timing here is at SS
in ``func``, by the flow's own timer, not by the sign-off command. Placed
figures come from ``make placed-timing-1250`` (ideal clocks, each scheduled
macro at its offset, placement wires). Global-route figures come from the
global route stage (``flow/global_route.tcl``) and from ``make
global-route-timing-1250`` (propagated clocks).

Starting point
--------------

Release 1.1's own placement (from signoff-8's build) timed at 800 ps showed
what a plain period change would leave: WNS -186.8 ps and TNS -37,834 ps on
1,026 endpoints. The grade synthesized at 800 ps instead (64,585 cells,
19,734.8 um² against 64,544 and 19,720.3 um² at 941 ps) and placed with the
flow of 1.1 reached WNS -95.6 ps and TNS -883.9 ps on 18 endpoints (run
grade-place-1, commit ffefea8). Two cones held every failing endpoint:

- ``read_channel`` through the forwarding compare (``store_channel ==
  read_channel``), the 64-bit entry mux and the 32-bit sequence difference
  into ``entry_gapped``, ``entry_advance``, ``entry_late``, ``entry_back``
  and ``entry_far`` (-95.6 ps). The cells were SLVT already. The capture
  flops were RVT ``SDFHx1`` with 39.6 ps of setup.
- ``send_base`` through a ripple chain of ten ``FAx1`` carries into
  ``line_address[24..33]`` (-79.7 ps), which has no faster size.

Placement fix
-------------

Release 1.1 repairs setup only after the clock tree. The grade also repairs
setup on the legal placement (``flow/detail_place_1250.tcl``, through a hook
of the detailed placement stage), with the macros at their scheduled offsets
and 20 ps of margin for the tree's skew. These runs decided the step:

=================================================  =========  ========  ======  =========
trial on the placed database                       WNS (ps)   TNS (ps)  SLVT    area (um²)
=================================================  =========  ========  ======  =========
none                                               -95.6      -883.9    7.6%    12,675.1
threshold swaps alone (``-sequence vt_swap``)      -95.4      n/a       4.4%    12,675.1
threshold swaps with scan flops allowed            -68.8      n/a       4.7%    12,675.1
full setup repair (grade-place-2, fa70e4d)         +39.8      0         6.9%    12,630.2
=================================================  =========  ========  ======  =========

The first three rows are trials in a scratch session on the placement of
ffefea8. Threshold swaps alone moved nothing on the worst cone, since it was SLVT
already, and gave slack away elsewhere. The full repair resized 31,114 cells
(24,311 of them to another threshold), rebuilt 400 cones, removed 1,492
buffers and added 1,079, and took 45 um² off the cell area. It was taken.

A further trial let repair size and swap the scan flops as well (their
``SDF*`` cells are barred by default). Placed WNS rose to +41.2 ps, but after
the tree setup fell from +12.2 to +1.8 ps and the global-route TNS from -193.8
to -281.4 ps, so it was not taken.

Schedule
--------

The grade's schedule started as a copy of 1.1's. After the tree the
channel-table tap landed at -30.5 ps against a plan of -60 ps (29.5 ps off),
and the worst paths on global routes were the lane requests into the table's
``ce_in`` and ``addr_in`` (-36.9 ps, launched by ``u_lane0.u_parser.arb_valid``
at 345.9 ps and captured at the table clock at 220.3 ps). Trimming the tap to
plan would have taken another 30 ps from those paths, while the entry read had
+69.8 ps. The grade's table row is now -30 ps (c2507e4): the tap lands at
-27.0 ps, within 3.0 ps, and the entry read keeps +80.4 ps.

Results
-------

Commit c2507e4 (with d89c48d, which redoes detailed placement when the
schedule changes), run grade-gr-2:

================================  =================  ==================
figure                            placed             global route
================================  =================  ==================
WNS, whole design                 +35.1 ps           -33.0 ps before
                                                     repair, +14.1 ps
                                                     after (flow timing)
TNS                               0                  0 after repair
fast-corner hold                  n/a                +8.7 ps after repair
overflow                          n/a                1 track on 1 gcell
                                                     edge of M6, with
                                                     free tracks
cell area, utilization            12,625.8 um²,      13,441.3 um²,
                                  54.91%             56.94%
================================  =================  ==================

After the tree, at SS: ``core_clk`` insertion 309.7 ps mean (295.2 to 322.0,
skew 26.8 ps), ``mac_clk`` 239.3 ps (skew 11.4 ps), ``cfg_clk`` 301.1 ps (skew
2.8 ps), and ``cfg_clk`` against ``core_clk`` -8.6 ps at SS and -19.1 ps at
FF. Filter taps land at -68.4 to -101.5 ps (plan -100), the table at -27.0 ps
(plan -30) and the staging taps at -22.6 and -56.1 ps (plan -100); the ECO of
the routed database trims the taps, as it does for 1.1. Hold buffers are
2.35% of cell area and SLVT 5.15% of cells after the tree.

Path groups at SS, worst slack in ps (TNS 0 wherever the slack is positive):

==================================  ==========  =========  ==========  ===========
group                               1.1 placed  grade      grade       grade global
                                    at 800 ps   placed,    placed      route, after
                                                no repair              repair
==================================  ==========  =========  ==========  ===========
injector queue check                -145.6      -0.6       +77.6       +18.8
(``staged_queue`` to ``queue_drop``)
channel entry read                  -139.6      -78.2      +76.6       +80.4
compare-update loop                 -78.7       +111.0     +91.8       +51.7
``stash_ready`` into the output     +133.2      +165.1     +154.5      +39.2
filter way read                     +64.4       +136.3     +90.3       +85.4
line gather                         +530.0      +528.5     +528.9      +496.7
stash outputs                       +139.3      +124.4     +106.5      +55.8
scan inputs                         +220.7      +231.5     +167.3      +67.0
reset ports                         +289.4      +314.3     +329.6      +46.9
whole design                        -186.8      -95.6      +35.1       +13.6
==================================  ==========  =========  ==========  ===========

The worst path after the global-route repair is ``decided_slot[3]`` to
``u_stage.slot_free[49]`` (+13.6 ps). The early sign-off run on the placed
database (``signoff run signoff/loggia_mdi_1250.toml --early
build/flow_1250/detail_place.def``) gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passed (5 checks), and
``max_delays_ns=0.8``.

No group needs an RTL change to reach 800 ps at this stage.

Closure plan by group
---------------------

- Utilization binds first. It is 56.94% after the global-route repair, 0.06
  points (about 25 um²) under the area report's 57%, and detailed routing,
  hold repair and the ECO add to it (1.1 went from 56.30% at global route to
  56.67% final). A trial with 10 ps in place of 20 ps of margin in the
  placement repair (on d89c48d, not taken) saved no area (12,629.4 um²
  placed, 56.95% after the global-route repair) and lost slack (global
  route -42.3 ps before repair, +10.0 ps after), so the margin is not what
  grows the area. From placement to the repaired global route the grade adds
  815 um²: about 600 um² at the clock-tree stage (the tree, its repair and
  308 um² of hold buffers) and about 220 um² in the global-route repair.
  Recover area on paths with slack (``repair_timing -recover_power`` on the
  grade, sizing down) and look for hold buffers that a better-balanced tree
  would save.
- Injector queue check, compare-update loop and stash outputs lose 30 to 60
  ps from placement to global route. Keep their cones in the placement
  repair's margin, and judge them again after detailed routing.
- Compare-update loop: +51.7 ps with the tree. Its capture flops were 66 ps
  early against the launch in signoff-5; balance the loop's flops on one
  branch if detailed routing takes the slack below 20 ps.
- Channel entry read and the table's inputs: the -30 ps row holds both.
  Trim the tap to plan in the ECO, as for 1.1.
- Filter way read, line gather, scan inputs, reset ports and AXI4-Lite: no
  action; the ports keep their release 1.1 room under the 800 ps bound.
- Hold at FF: +8.7 ps after the global-route repair. The two ECO rounds of
  1.1 apply unchanged.

Not run
-------

No detailed routing, ECO, finishing, views or whole sign-off of the grade.
No equivalence check of the grade's netlists: its placement repair rebuilt
cones of logic, so the next step must prove the repaired netlist against the
RTL. The grade's scan chains were stitched as in 1.1 but not simulated.
