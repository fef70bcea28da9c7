Derivative q16: first layout through placement and global route
===============================================================

``loggia_mdi_q16`` is ``loggia_mdi`` with 16 queues and release 1.4's function in its
RTL, built by ``make TARGET-q16`` in ``build/flow_q16`` at 941 ps from the patched copies
in ``build/q16/src``. The layout scripts are release 1.3's. Only the derivative's settings
(``flow/settings_q16.tcl``: rows, sites, spare count) and its pin step
(``flow/floorplan_q16.tcl``) are its own. All timing here is at SS in ``func``, by the
flow's own timer, not by the sign-off command, with the scan flops, clock gates, 5% OCV
and the clock uncertainties of ``func.sdc`` in. Placed figures come from ``make
placed-timing-q16`` (ideal clocks, each scheduled macro at its offset, placement wires),
global-route figures from the global route stage and ``make global-route-timing-q16``
(propagated clocks), and utilization from ``make area-report-q16``.

Synthesis
---------

Commit f5a53f0, synthesis of the patched copy at 941 ps:

=========================  ===========  ==========  ==========
figure                     release 1.3  estimate    derivative
=========================  ===========  ==========  ==========
cells                      64,544       about       69,428
                                        69,000
registers                  20,603                   21,476
area with macros (um²)     19,720.3                 20,377.6
=========================  ===========  ==========  ==========

The estimate came from release 1.3's count and the sizing record's step from 8 to 16
queues; :doc:`2026-12-23-sizing` gives the correction of that record and the breakdown
of the 873 registers.

Spares and outline
------------------

The spare count was set first, from release 1.3's density of 72 clusters over 28,328 um²
of free area. The first placement (run ``q16-place-1``) used the plan's outline rounded
to the grid, 668 rows of 4,339 sites (234.306 x 180.360 um), with 77 clusters over its
30,392 um² of free area (72 x 30,392 / 28,328 = 77.2). It placed 13,347.8 um² of
standard cells, spares and taps included, at 53.91%.

The growth from placement to the end was taken from release 1.3's 1.0625 GHz layout,
which is release 1.1's flow with its spares, measured now by the same area report:

=====================================  ==============  ==============
stage                                  standard cells  utilization
=====================================  ==============  ==============
stitched placement                     12,600.8 um²    54.85%
detailed placement                     12,723.9 um²    55.16%
final layout (signoff-12's DEF)        13,378.7 um²    56.79%
=====================================  ==============  ==============

That is a factor of 1.0617 from the stitched placement to the end. Applied to the first
placement it gives 14,171.8 um², and with the 9,432.4 um² of macros at 56% a core of
42,150 um². At 1.3:1 that is 234.1 x 180.1 um, which on the grid is 667 rows of 4,334
sites: a core of 234.036 x 180.090 um (1.2996:1, 42,147.5 um²) and a die of 244.836 x
190.890 um (46,736.7 um²), against release 1.3's 239.328 x 186.570 um. The derivative's
free area on it is 30,376 um², and the count stays 77.

The pins keep release 1.1's edges, layers and order, moved along each edge in proportion
to the core and put on the next free track. A comparison of the floorplan's DEF with
release 1.1's LEF found all 1,294 signal pins on their edge and in their order, at least
0.096 um apart, and moved by at most 3.6 um on the west edge, 3.65 um on the east edge
and 5.6 um on the south edge.

Runs
----

================  ========  ===================================================
run               commit    what
================  ========  ===================================================
``q16-place-1``   f5a53f0   first placement on 668 x 4,339 (settings of
                  and       dbd36fb with that outline)
                  settings
``q16-gr-1``      dbd36fb   floorplan to the repaired global route on 667 x 4,334
``q16-trial-1``   dbd36fb   the same layout routed, ECO and finish, to see where
                            the outline lands; no sign-off
``q16-early-1``   dbd36fb   ``signoff run --early`` on the stitched DEF
``q16-ir-1``      dbd36fb   sign-off's ``power`` and ``ir`` on the trial's DEF,
                            whose grid is the first grid
================  ========  ===================================================

Utilization
-----------

On the derivative's outline (runs ``q16-gr-1`` and ``q16-trial-1``):

======================  ===========  ===========  ==========  ===========  =========
stage                   with spares  without      hold cells  SLVT         reach
======================  ===========  ===========  ==========  ===========  =========
stitched placement      54.06%       53.78%       0           4.05%        16.0 um
detailed placement      54.35%       54.08%       0           5.65%        15.9 um
repaired global route   56.12%       55.84%       6,493,      3.24%        15.9 um
                                                  476.5 um²
final layout (trial)    55.81%       55.53%       4,725,      3.37%        15.9 um
                                                  344.2 um²
======================  ===========  ===========  ==========  ===========  =========

Every stage has 77 clusters (1,078 cells, 116.8 um²). The global-route stage is a trial
of its own whose hold repair pads more than the routing stage does, as in release 1.3,
where it read 57.11% against 56.79% at the end. The trial's final layout lands at
55.81%, 0.19 points under the 56% aimed at: it grew by a factor of 1.0553 from the
stitched placement, against 1.0617 for release 1.3. Its placed cells are 82,678, against
the plan's estimate of about 84,000.

Path groups
-----------

Worst slack in ps, TNS 0 wherever the slack is positive:

======================================  ===========  ==========  ===============
group                                   release 1.3  derivative  derivative
                                        placed       placed      global route,
                                                                 after repair
======================================  ===========  ==========  ===============
injector queue check                    -24.4        +22.3       +53.4
(``staged_queue`` to ``queue_drop``)
channel entry read                      +38.7        +25.8       +138.7
compare-update loop                     +114.1       +130.6      +108.4
``stash_ready`` into the output         +213.2       +252.4      +37.3
filter way read                         +156.9       +179.8      +168.2
line gather                             +671.2       +681.6      +644.5
stash outputs                           +157.1       +166.3      +77.4
scan inputs                             +215.2       +299.9      +70.9
reset ports                             +314.7       +323.3      +59.9
AXI4-Lite ports                         +731.7       +683.7      +593.2
whole design                            -24.4        -23.9       +34.2
======================================  ===========  ==========  ===============

The whole placed design misses by 23.9 ps (TNS -41.1 ps, 2 endpoints), within 5% of the
period, on a lane's FIFO word into its line parity (``u_lane3.u_fifo.beat_data[31]`` to
``u_lane3.u_buffer.line_parity[15]``). The global route stage reads -25.1 ps setup and
-0.3 ps hold before its repair and +34.2 ps and +8.6 ps after it, with 2 tracks of
overflow on 2 gcell edges of M5 and M6 that have free tracks. Release 1.3's global route
read -31.4 and +35.2 ps the same way.

The plan expected the queue check near -35 ps placed and +20 ps routed, from release
1.3's placed -24.4 ps less about 29 ps for the doubled ring state. It places at +22.3 ps
and reads +53.4 ps after the global-route repair, so no RTL change is asked for and the
ring lookup stays unregistered. Synthesis built the check differently at 16 queues. In
release 1.3 the worst placed path runs through 29 cells between the two registers, in
the derivative through 17: the decoded queue is buffered once to 63 loads ahead of an
``OA332``, and an adder cell and four XOR and XNOR gates follow it.

The injector and ring state place where release 1.3's do, south-west of the centre
beside the configuration registers, not in the east half that the plan names for the
ring state. With the queue check at +53.4 ps after the global-route repair, no region
was set for them.

Trial to the end
----------------

Run ``q16-trial-1`` took the same database through detailed routing, the two ECO rounds
and finishing, in 242 s, to check the outline before it is fixed. The router reported 0
violations. The flow's own final report gives +8.3 ps setup at SS and +8.0 ps hold at FF
(+53.3 and +5.1 ps after routing, before the ECO rounds). This is no sign-off: the
derivative's closure is the next step.

IR drop on the first grid
-------------------------

The power grid follows release 1.3's rules on the new outline. Sign-off's ``power`` and
``ir`` checks cannot run on a placed DEF (extraction finds no routed net), so run
``q16-ir-1`` ran them on the trial's final DEF, whose grid is the first grid as built by
the grid stage (``signoff run signoff/loggia_mdi_q16.toml --only power,ir``):

==========================  ===========================  ==============
figure                      derivative                   release 1.3
==========================  ===========================  ==============
IR drop, VDD                0.695%, 4.38 mV at way 1     0.64%
                            bank 0
IR drop, VSS                0.657%, 4.14 mV at way 0
                            bank 1
power, ``test=workload``    69.2 mW (57.0 mW of it the   68.1 mW
at SS                       macro estimates)
==========================  ===========================  ==============

Both checks passed, against the 2% limit. The 376 connection points of the toml's
``[power]`` were written again for the larger die by ``flow/power_sources.tcl``, on the
same 25 um checkerboard.

Checks
------

- ``make check-flow-q16``, ``check-floorplan-q16`` and their ``-fails`` targets: every
  check passed on the stitched design (outline 1.300, 11 macros in their rows with their
  keep-outs, taps on 1,685 row segments, 1,296 ports on their sides, 21,468 scan flops in
  16 chains each within one domain, 77 spare clusters, reach 16.0 um, M2 to M7), and
  every faulty case failed with each of its faults. The moved-spare case had to move
  every cluster within 25 um of cluster 33: with 77 clusters, moving cluster 33 alone
  left no cell out of reach on the derivative.
- ``make scan-sim-q16``: a pattern through each of the 16 chains of the stitched netlist,
  all passed.
- ``make equiv-q16``: the placed netlist equal to the patched RTL, proved in 13 s;
  ``make equiv-fails-q16`` found the swapped gate different (141 s).
- ``make xcheck-q16``: the four-state reset check on the derivative's RTL passed, and
  read the identifier 0x4D445101 after each reset.
- Run ``q16-early-1`` (``signoff run signoff/loggia_mdi_q16.toml --early
  build/flow_q16/stitch.def``): SIGNOFF PARTIAL with lock, placement, exceptions,
  constrained and sdc passed (5 checks), 89,611 timed endpoints, 17 exceptions.

Released configurations
-----------------------

The derivative adds files of its own (``q16/``, ``flow/*_q16.tcl``,
``constraints/skew_schedule_q16.tsv``) and changes no layout source of the released
configurations, whose views keep their header lines. Run ``rebuild-1`` checked that
make still rebuilds them: in a fresh clone of 7258aaf, ``make eco-sources`` and ``make
-j 2 eco-layout eco-layout-1250`` rebuilt both grades' release 1.3 bases, whose DEFs
passed the check against ``eco/eco1/base.sha256``, and both fixes, whose DEFs equal
signoff-13's (``a9f528c5...`` and ``56214e15...``), in 619 s.

CI
--

``make ci`` in a fresh clone of a463034 with an empty ``HOME`` (``bash .ci/run``) passed
14 steps in 12 min 55 s, the derivative's lock, design and bench (518 s), its flow
through placement with the flow and floorplan checks (48 s), the proof of its stitched
netlist (13 s) and its early sign-off (180 s) among them. Its synthesis netlist and
stitched DEF equal the local build's.

Not run
-------

- No whole sign-off run. The trial's final layout was not judged by sign-off beyond
  ``power`` and ``ir``, and no views were written.
- Sign-off's ``power`` and ``ir`` could not run on the placed DEF (extraction found no
  routed net), so the first grid was judged on the trial's routed DEF.
- The die-area goal is not in the derivative's limits yet; it is to be taken from this
  outline.
- No region or placement constraint was tried for the ring state.
