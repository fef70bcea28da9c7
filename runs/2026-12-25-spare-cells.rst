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
utilization with spares            56.79%                 56.90%
utilization without spares         56.52%                 56.63%
spare cells                        1,008, 109.2 um²       1,008, 109.2 um²
reach, final layout                16.4 um                16.6 um
setup at SS, flow timing           +6.6 ps                +12.5 ps
hold at FF, flow timing            +8.0 ps                +7.5 ps
``cfg_clk`` against ``core_clk``   +15.2 SS, -2.2 FF ps   -5.2 SS, -13.5 FF ps
=================================  =====================  =====================

The area report counts the clusters by the unit whose cells fill most of the 20 um
around each (release 1.1's layout of ``spares-2``): receive lanes 51 clusters for 72.6%
of the standard-cell area, staging and stash 11 for 11.9%, injector and rings 4 for
6.2%, filter 4 for 1.8%, arbiter 1 for 3.8% and configuration 1 for 1.4%. In the grade
the arbiter has none, and its cells lie within 20 um of clusters counted to the lanes.
The clusters are spread by free area, so this follows the logic only as far as the
placement density does.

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

With the spares and the change, on ``spares-3`` (sign-off of record-1250 and of
signoff-12, ECO report of the same layout), the ECO's ten worst FF hold endpoints in
``func`` agree with sign-off's within 0.06 ps (``message_bytes[303]`` SI: +7.95 against
+7.92 ps). In ``shift`` sign-off's ten worst, the FIFO beat registers of lane 1, read
0.29 to 0.34 ps better in the ECO (``beat_data[1]``: +3.71 against +3.39 ps). The ECO's
own worst, ``u_lane3.u_fifo.beat_stamp[17]`` at +3.48 ps, reads +9.40 ps in sign-off.
That path runs through ``OA331x1``, whose arc the layout tool's timer reads 6.4 ps
slower than sign-off's on the same SPEF. It is a timer difference that leaves the ECO
pessimistic, and it is listed open. After three attempts (the ECO's own session on
sign-off's SPEF, the extraction step for both grades, the step for the grade alone) the
best figure is the one above.

Closing run
-----------

signoff-12 ran ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 3fa90ee,
placed beside the project so that the lock was compared, with ``tb/pending`` empty. It
took 2 h 5 min and exited 0::

  SIGNOFF PASS loggia_mdi: 31 passed; not applicable: frozen, antenna, levels
  loggia_mdi passed the sign-off command and every script
  SIGNOFF PASS loggia_mdi_1250: 31 passed; not applicable: frozen, antenna, levels
  loggia_mdi_1250 passed the sign-off command and every script

Both final DEFs equal the local builds (md5). The faults check caught the planted fault
in both configurations (824 s and 826 s), and the record check passed on the renewed
``runs/signoff.csv``. The design-rule deck ran on 92 of 456 windows. Release 1.1's
markers fell in 15 rules, the grade's in 16, all among the 16 of release 1.1's released
layout (signoff-11), so GATE.ACTIVE.S.4 is gone (review rows L6 and K3).

=================================  =====================  =====================
figure (signoff-12)                1.0625 GHz             1.25 GHz
=================================  =====================  =====================
setup, ``func`` SS / TT / FF       +9.6 / +139.8 /        +19.6 / +147.0 /
                                   +213.3 ps              +194.1 ps
hold, ``func`` SS / TT / FF        +21.4 / +15.2 / +6.7   +24.2 / +17.1 / +7.9
                                   ps                     ps
hold, ``shift`` SS / TT / FF       +15.7 / +8.8 / +6.4    +16.2 / +12.1 / +3.4
                                   ps                     ps
IR drop                            0.64%                  0.75%
power                              68.1 mW                80.0 mW
DRC markers, rules                 101,608, 15            101,156, 16
Liberty check, worst difference    0.66 ps                0.62 ps
=================================  =====================  =====================

Release 1.1's worst ``func`` setup path is a scan input into an SI pin, as in
signoff-8. Its setup margin fell from +38.3 ps in release 1.2 to +9.6 ps, as the spares
and the lighter hold repair moved the placement. The grade's shift hold at FF is +3.4
ps, on FIFO beat registers of lane 1.

``make sram-init`` ran on both layouts afterwards (local builds, byte-identical to
signoff-12's)::

  PASS sram_init: workload from random (180 s), 9 sweeps checked, 25686 SRAM reads
  exit 0 after 1408 s

The grade's passed the same four runs in 1,436 s.

Not run or not checked
----------------------

- The B3 fault ran with the default seed only.
- The whole-cluster move of a spare is caught by none of the project's checks; the next
  job's ``frozen`` check covers it.
- The early trial of release 1.1 ran on ``spares-1``'s placed design, before the end-site
  blockages; the grade's on ``spares-2``'s.
- The NIC top level has not accepted the abstract of either grade.
