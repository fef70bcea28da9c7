Spare cells and area recovery for release 1.3
=============================================

Release 1.3 puts 72 clusters of spare cells into both grades at the same positions. This
record covers the area recovered to make room for them, the spare runs, the early trial
of the sign-off checks on a placed design with spares, the planted fault for review row
B3, the ECO's hold timing of the grade (review row L7) and the closing run. Utilization
is that of the area report: cells, taps, spares and macros over the core area of
40,168.4 um², with 57% at 22,896.0 um². Flow timing is the flow's own report at the end of
the finishing stage, sign-off timing is the sign-off command's.

Area recovery
-------------

Release 1.1 had routed at 56.97%, only 12 um² under the top of the band, and the grade at
56.67%. Both were built again without spares, on copies of the released builds:

- ``area-1``: release 1.1 takes the hold repair on the global routes that pads no endpoint
  meeting its margin, as the grade does (review row L4). The grade bars ``AO211x2`` from
  its repairs (review row L6).
- ``area-2``: as ``area-1``, and the hold repair after the tree also pads no endpoint
  meeting its margin, in both grades. In the grade that repair had inserted 3,769 hold
  buffers, 1,349 of them for endpoints that missed the 5 ps margin; now 2,244.

==============================  ==============  ==============  ==============
figure                          released        ``area-1``      ``area-2``
==============================  ==============  ==============  ==============
release 1.1 utilization         56.97%          56.33%          56.26%
release 1.1 cell area           13,450.7 um²    13,196.3 um²    13,164.5 um²
release 1.1 hold cells          6,690, 514.8    4,579, 334.9    4,373, 304.6
                                um²             um²             um²
release 1.1 setup SS / hold FF  (signoff-11)    +39.3 / +8.1    +39.6 / +8.0
(flow)                                          ps              ps
grade utilization               56.67%          56.73%          56.68%
grade cell area                 13,330.5 um²    13,355.1 um²    13,333.9 um²
grade hold cells                5,062, 382.5    5,456, 405.5    5,256, 373.5
                                um²             um²             um²
grade setup SS / hold FF        (grade-so-2)    +21.1 / +7.9    +22.6 / +7.9
(flow)                                          ps              ps
==============================  ==============  ==============  ==============

The ``AO211x2`` bar cost the grade 24.6 um². The grade stayed the tighter of the two, with
129.7 um² under the top of the band, and the count of 72 clusters (109.2 um²) follows
from that room less 20 um² (see the specification, section Spare cells). No other area
was recovered: the port buffers (1,280 ``BUFx3``, about 112 um²) set the ports' load and
drive in the models, and ``repair_timing -recover_power`` had changed no cell in the
grade.

Spare runs
----------

``spares-1`` (f0a8fb9) inserted the 72 clusters before global placement in both grades.
It was built with six threads and is not the released layout. It showed two faults:

- Legalization and hold repair put design cells into 24 to 29 of the 144 end sites of the
  clusters, which were meant to stay empty (review row K3). A one-site placement blockage
  at each end, lifted by the finishing stage before fill, cured it in ``spares-2``: no
  design cell in an end site, and fill in all 144.
- The floorplan check's reach, measured on the stitched design, found a cell 29 um from
  a cluster in the grade. Global placement had left it over the high staging macro, and
  legalization moved it out. The check now judges only the cells in the free area before
  legalization (16.3 um, 171 cells over macros and keep-outs left out).

``spares-2`` (327ac6f and the checks of bf9c1ae, eight threads) is release 1.1's layout of
release 1.3. The grade's ECO then changed (below), which gave ``spares-3`` (e3e0da7) for
the grade, while release 1.1's ECO database came out unchanged.

=================================  =====================  =====================
figure                             release 1.1            grade
                                   (``spares-2``)         (``spares-3``)
=================================  =====================  =====================
utilization with spares            56.79%                 (closing run)
utilization without spares         56.52%                 (closing run)
spare cells                        1,008, 109.2 um²       1,008, 109.2 um²
reach, final layout                16.4 um                (closing run)
setup at SS, flow timing           +6.6 ps                +12.5 ps
hold at FF, flow timing            +8.0 ps                +7.5 ps
``cfg_clk`` against ``core_clk``   +15.2 SS, -2.2 FF ps   (closing run)
=================================  =====================  =====================

The clusters sit by the logic of each unit about as its share of cell area, which the
area report counts (``spares-2``, release 1.1): receive lanes 49 clusters for 72.3% of
the standard-cell area, staging and stash 11 for 11.9%, injector and rings 5 for 6.2%,
filter 4 for 1.9%, arbiter 2 for 3.8%, configuration 1 for 1.4%.

Early trial
-----------

Before closure the sign-off checks that need no routing were run on the placed design
with spares (``-D stage=detail_place``, ``--only equiv,rtl,structure,constrained,
crossings,gatesim``), release 1.1 on ``spares-1`` and the grade on ``spares-2``::

  PASS  structure    7 of 7 items passed, 25 s
          note: constant outputs that are listed: 4
          note: unread inputs that are listed: 4
  PASS  equiv        6 of 6 items passed, 59 s
  PASS  crossings    6 of 6 items passed, 122 s
  PASS  rtl          6 of 6 items passed, 304 s
  PASS  gatesim      20 of 20 items passed, 451 s
  ERROR constrained  0 of 1 items passed, 5 s
          error run: extraction found no routed net

The grade gave the same lines (gatesim 566 s). The structure check did not flag the
spares' tied inputs or open outputs, since these are no ports, so no ``[[allow]]`` entry
was added; the four listed of each kind are the AXI4-Lite ones of release 1.1. The
``constrained`` check extracts the routed wires and cannot run on a placed design, which
is a property of the check and not of the spares. ``signoff run --early`` on the same
placed designs judged the constraints without wires and passed in both grades (lock,
placement, constrained, exceptions and sdc, 5 passed, SIGNOFF PARTIAL). The spare flops
raised no unclocked register there.

Planted fault (B3)
------------------

Both configurations plant ``tests/cases/lane_holds_lines_after_mac_reset.patch``, which
makes every receive lane hold its lines after a MAC reset alone while its port keeps
receiving. A first version that stopped the lane for good was caught first by another
case (``resets: pair 0 after a MAC reset at 0: channel 70 entry reads ...``), so it would
not have tested the branch. With the patch as planted, the faults check alone
(``--only faults``) passed in both configurations (660 s and 736 s), caught by
``bench:run/test=resets``, whose first error is the branch that had never failed::

  BENCH ERROR 78011000000 resets: lane 2: no line of the lane at the stash port within 64 edges, so the MAC reset in a slow packet at -1 is not timed

The grade's run gave the same message at 74372000000. Only the default seed was run.

ECO hold timing of the grade (L7)
---------------------------------

The ECO's hold timing of the grade differed from sign-off's by up to 2.7 ps at FF. Read
on the same database, the ECO's session gave the worst path 8.51 ps with its own
parasitics and 6.28 ps with sign-off's ``FF.spef``, against sign-off's 6.24 ps. So the
timing session was not the cause: libraries, derates, clock propagation and CRPR agree
within 0.06 ps on one SPEF. Both sides use the same rules file, model and via
resistances, and sign-off also uses one SPEF for all corners. The difference is in how
the wire is cut. On the worst path's clock wire the layout tool cuts 1,560 ohm into
pieces of about 49 ohm with the capacitance spread evenly, while sign-off's extractor
keeps a 933 ohm segment whole with 7.74 fF at its far node. The Elmore delay to the leaf
buffer is 20.2 ps against 17.5 ps, and the leaf stage 46.5 ps against 44.1 ps.

Each ECO round of the grade now reads OpenROAD's extraction of the DEF it starts from
(``flow/extract.tcl``). On the grade rebuilt without spares the ECO's ten worst FF hold
endpoints agreed with sign-off's within 0.06 ps in ``func`` and 0.49 ps in ``shift``,
where a ``scan_in`` port path differs by its budget's reference pin. Release 1.1 keeps
the layout tool's extraction. Rebuilt with the sign-off extraction its ECO moved the
staging taps onto the root net, the ``cfg_clk`` row by -9 ps at FF and sign-off's shift
hold from 7.83 to 3.26 ps, because on ``OA331x1`` the layout tool's timer reads 18.7
against 12.3 ps with one SPEF. Its own extraction agrees within 1.5 ps there.

On ``spares-2`` the grade's ECO, still on its own extraction, read FF hold +8.0 ps, and
sign-off (``--only slack``) read +2.56 ps, which showed the gap with spares too before
the change was taken.
