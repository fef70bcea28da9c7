Scan-input setup margin at 1.0625 GHz, release 1.2 against 1.3
==============================================================

The ``func`` setup margin of ``loggia_mdi`` at SS fell from +38.3 ps in release 1.2
(signoff-11) to +9.6 ps in release 1.3 (signoff-12). In both layouts the worst path runs
from a scan input into the SI pin of the first flop of a chain. This record breaks the
release 1.3 path down and compares it with the same start point, the same endpoint and
the worst scan-input path in release 1.2's layout. No change was made.

The cause is the ``shift`` hold of the ``cfg_clk`` chain's first flop, which the same
path must meet. The spare cells moved the placement, the chain now starts at another
``cfg_clk`` flop whose ``scan_clk`` arrives 13 ps later against the scan inputs' budget,
and the post-route ECO mended the larger hold shortfall with four delay cells instead of
three, 23.9 ps more delay in ``func``.

Sources and method
------------------

Release 1.3 is signoff-12's build of 3fa90ee, whose final DEF equals the main build's.
The 1.0625 GHz layout of release 1.2 is signoff-11's build of 64bf5a0. Its finishing
stamps match that commit's files and a period of 941 ps, and the DEF hash that sign-off
recorded in ``report.json`` (setup +0.038289 ns, verdict PASS, release run) is that of
the build's ``final.def``. No make log of signoff-11 was found beside the build, so this
rests on the stamps, the sign-off report and the signoff-11 record, which found the
layout byte for byte equal to release 1.1's rebuild. ``constraints/func.sdc``,
``constraints/shift.sdc``, ``flow/corners.tcl`` and the skew schedule are identical at
the two commits.

Figures marked as measured come from a layout-tool session on each build, with the
commit's own ``flow/settings.tcl``, ``flow/common.tcl``, ``flow/corners.tcl``, both
corners' libraries, the DEF and the SPEF that the same build wrote (the layout tool's own
extraction), then the SDC, with clocks propagated. Paths were read with ``report_checks
-from/-to -path_delay max -scenes slow -fields {cap slew input_pins} -digits 1``, which
gives the wire to each input pin apart from the cell. The same sessions timed
``shift`` hold at both corners, and ``route.def`` with ``route.spef``, the layout that
the post-route ECO starts from. A third set read sign-off's ``SS.spef`` to tie the
figures to sign-off. Figures marked as read come from the sign-off reports and the
flow's reports of each build. The session scripts and logs stayed in the build folder.

How the path is timed
---------------------

In ``func`` a scan input has a 470 ps budget against ``mac_clk``, counted from the
register at the mean ``mac_clk`` arrival (252 to 256 ps at SS). Into a ``core_clk`` or
``cfg_clk`` chain the path is a crossing bounded by ``set_max_delay
-ignore_clock_latency 940``, so the capture clock does not enter. The data must arrive
940 ps less the SI setup time after the launch edge, which leaves about 190 ps for the
port buffer, the input buffer, the wire and any delay cell. The skew schedule has no row
for ``mac_clk`` or the scan ports, and its ``cfg_clk`` row (0 ps) sets the ``cfg_clk``
clock arrival that this bound ignores.

In ``shift`` the same path is timed for hold against ``scan_clk``, with a 0 ps minimum
budget counted from the mean ``scan_clk`` arrival. The delay that this hold needs is the
delay that ``func`` setup pays for.

Cause
-----

The chains are stitched by location after global placement. With the spare clusters the
``cfg_clk`` chain on ``scan_in[1]`` starts at ``u_cfg.awready_register`` instead of
``u_cfg.write_address[13]``. Both flops lie 72 to 74 um from the west edge and 9 um from
the south edge, 1.5 um apart, so the wire from the port is about as long.

In ``shift`` the ``cfg_clk`` registers take ``scan_clk`` through the ten delay cells
that the shift balance step puts ahead of their clock mux, so they clock later than the
mean that the scan inputs' minimum budget counts from. Before the ECO the head's clock
arrived 94.6 ps after that reference at SS in release 1.2 and 107.7 ps in 1.3 (36.7 and
46.6 ps at FF). A ``core_clk`` head, ``ring_size[2][11]`` in release 1.2, arrives 62.3 ps
after it. Of the 13.1 ps, 6.4 ps is at the mux input (the ``scan_clk`` input buffer
drives 17.7 against 15.5 fF and is 4.8 ps slower), and the rest is the mux, the
``cfg_clk`` tree and 0.4 ps of reference. The flow's own estimate at the shift balance
step already put the ``cfg_clk`` registers 11.2 ps after ``core_clk`` in release 1.3
against 4.4 ps in 1.2, with ten delay cells in both. The head's hold before the ECO fell
from -53.4 ps (SS) and -20.5 ps (FF) to -63.6 and -29.8 ps.

The shift balance step's hold repair had mended the head in both releases, with an
``HB4xp67`` after the input buffer in 1.2 and the input buffer swapped to ``HB3xp67`` in
1.3. In both, the routing checkpoint has the plain path again, after the routing
stage's repairs in ``func``, which removed 72 and 44 buffers and resized others. The hold
repairs that release 1.3 changed, after the tree and on the global routes, time ``func``,
where these paths have their hold cut, so they put nothing on this path. They reach it
only through the placement.

The post-route ECO then mended the head with delay cells beside the SI pin, sized from
the larger of the SS shortfall and twice the FF shortfall against its 8 ps margin, 61.4 ps
in release 1.2 and 75.6 ps in 1.3. That took three cells in 1.2 and four in 1.3, 94.0
against 117.9 ps of ``func`` delay at SS. The ECO kept the fourth cell on its own estimate
of +17.4 ps setup before the new cells were routed. Routed, the path has +6.6 ps
(measured) and +9.6 ps (sign-off). In release 1.3 the FF shortfall set the need, so SS
kept a surplus. Sign-off's ``shift`` hold at the head is +35.7 ps at SS and +18.7 ps at
FF, against +20.8 and +16.7 ps in release 1.2.

The port path also changed a little. In release 1.3 the input buffer was upsized to
``BUFx6f`` and moved 28 um from the port at the clock-tree stage, where release 1.2's
stayed beside the port, so the port buffer drives a longer wire (38.4 against 27.5 ps).
Before the ECO the two heads were within 4 ps of each other (+122.3 ps in 1.3, +126.2 ps
in 1.2). Against the same start point in release 1.2, the 33.0 ps lost is 23.9 ps of
delay cells, 8.3 ps of buffers, 1.5 ps of setup time and 1.3 ps of reference arrival,
less 2.0 ps of wire.

Only this head lost margin. The next scan input in release 1.3 has +42.5 ps at sign-off
(``scan_in[9]``), and in release 1.2 the ``cfg_clk`` head stood third at +41.9 ps, behind
``scan_in[2]`` at +38.3 ps. In release 1.2's layout ``u_cfg.awready_register`` SI is fed
by ``u_cfg.arready_register`` in the chain, a ``cfg_clk`` path with +1,720.6 ps
(measured) and +1,722.6 ps (sign-off) and no delay cell. In release 1.3,
``ring_size[2][11]`` SI is fed by ``u_lane3.u_fifo.beat_data[31]`` (+736.9 ps measured),
and ``scan_in[2]`` heads its chain at ``ring_size[1][15]`` with +53.0 ps.

Paths before and after
----------------------

Delays in ps at SS in ``func``, measured on each build's own SPEF unless marked. The
cells are ``ASAP7_75t``, and wire is the sum of the pin-to-pin net delays.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2, same start point
     - 1.2, worst scan input
     - 1.3, worst scan input
   * - start point
     - ``scan_in[1]``
     - ``scan_in[2]``
     - ``scan_in[1]``
   * - endpoint
     - ``u_cfg.write_address[13]$_DFFE_PP_/SI``, head of chain 1 (``cfg_clk``)
     - ``u_injector.u_rings.ring_size[2][11]$_SDFF_PP0_/SI``, head of chain 2
       (``core_clk``)
     - ``u_cfg.awready_register$_DFF_P_/SI``, head of chain 1 (``cfg_clk``)
   * - reference arrival, mean ``mac_clk``
     - 254.6
     - 254.5
     - 255.9
   * - input delay
     - 470.0
     - 470.0
     - 470.0
   * - port buffer, ``BUFx2_R``
     - 27.5
     - 27.0
     - 38.4
   * - input buffer
     - 23.8, ``BUFx3_SL``
     - 46.9, ``BUFx2_L``
     - 21.2, ``BUFx6f_SL``
   * - hold padding, ECO delay cells
     - 94.0 (``HB1xp67_R`` 36.0 and 39.1, ``BUFx4f_SL`` 18.9)
     - 72.1 (``HB1xp67_R`` 53.8, ``BUFx4f_SL`` 18.3)
     - 117.9 (``HB1xp67_R`` 27.7, 31.8 and 39.6, ``BUFx4f_SL`` 18.8)
   * - wire
     - 6.0
     - 8.7
     - 4.0
   * - data arrival
     - 875.9
     - 879.1
     - 907.3
   * - bound
     - 940.0
     - 940.0
     - 940.0
   * - SI setup time
     - 24.5
     - 21.2
     - 26.0
   * - capture clock arrival
     - not counted
     - not counted
     - not counted
   * - slack
     - +39.6
     - +39.7
     - +6.6
   * - slack on sign-off's SPEF
     - +42.9
     - +39.3
     - +10.5
   * - slack, sign-off report (read)
     - +41.9
     - +38.3
     - +9.6
   * - slack before the ECO, on ``route.def``
     - +126.2
     - +94.0
     - +122.3
   * - ``shift`` hold before the ECO, SS and FF
     - -53.4, -20.5
     - -2.3, -10.4
     - -63.6, -29.8
   * - ``shift`` hold, sign-off report (read), SS and FF
     - +20.8, +16.7
     - +47.7, +14.0
     - +35.7, +18.7

The ``shift`` hold of the ``cfg_clk`` head at SS before the ECO, measured on
``route.def``:

=========================================  ==============  ==============
figure                                     1.2             1.3
=========================================  ==============  ==============
reference, mean ``scan_clk`` arrival       372.4 ps        372.0 ps
data path to the SI pin                    56.9 ps         61.5 ps
``scan_clk`` at the ``cfg_clk`` mux input  348.1 ps        354.5 ps
capture clock at the head                  467.0 ps        479.7 ps
capture clock after the reference          94.6 ps         107.7 ps
uncertainty and hold time                  8.0 + 7.7 ps    8.0 + 9.4 ps
slack                                      -53.4 ps        -63.6 ps
ECO delay needed, cells (ECO report)       61.4 ps, 3      75.6 ps, 4
ECO's setup estimate after (ECO report)    +47.6 ps        +17.4 ps
=========================================  ==============  ==============

Report lines
------------

signoff-12, ``signoff/loggia_mdi/timing/func/SS/setup.rpt`` (the ``mac_clk`` reference
path left out)::

                              0.4700    0.7241 ^ input external delay
     1    3.7887    0.0343    0.0376    0.7645 ^ scan_port_buffer_scan_in_115360/Y (BUFx2_ASAP7_75t_R)
     1    4.1689    0.0136    0.0226    0.7871 ^ input6680/Y (BUFx6f_ASAP7_75t_SL)
     1    0.3813    0.0151    0.0286    0.8158 ^ eco_hold_215371/Y (HB1xp67_ASAP7_75t_R)
     1    0.6720    0.0211    0.0310    0.8468 ^ eco_hold_315372/Y (HB1xp67_ASAP7_75t_R)
     1    1.1751    0.0319    0.0386    0.8854 ^ eco_hold_415373/Y (HB1xp67_ASAP7_75t_R)
     1    0.7372    0.0085    0.0187    0.9041 ^ eco_hold_515374/Y (BUFx4f_ASAP7_75t_SL)
                              0.9400    0.9400   max_delay
                                        0.0096   slack (MET)

signoff-11, the same file of its build::

  Startpoint: scan_in[2] (input port clocked by mac_clk)
  Endpoint: u_injector.u_rings.ring_size[2][11]$_SDFF_PP0_
                                          0.0383   slack (MET)
  Startpoint: scan_in[1] (input port clocked by mac_clk)
  Endpoint: u_cfg.write_address[13]$_DFFE_PP_
                                          0.0419   slack (MET)

Round 1 of the ECO, ``flow/reports/eco.rpt`` of signoff-11's and signoff-12's builds::

  shift u_cfg.write_address\[13\]$_DFFE_PP_/SI: -53.38 -20.47, 126.16 -> 17.95 15.20, 47.58, HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx4f_ASAP7_75t_SL
  shift u_cfg.awready_register$_DFF_P_/SI: -63.60 -29.82, 122.30 -> 31.31 15.86, 17.39, HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx4f_ASAP7_75t_SL

``flow/reports/shift_balance.rpt`` of the same builds::

  core_clk registers 425.6 ps
  cfg_clk registers 430.0 ps after 10 delay cells

  core_clk registers 425.8 ps
  cfg_clk registers 437.0 ps after 10 delay cells

Not checked
-----------

- Which repair moved and upsized the input buffer at the clock-tree stage of release 1.3,
  and which removed the shift balance step's delay on this path at routing, was not
  traced. Only the checkpoints (``cts``, ``shift_balance``, ``route``) were compared.
- Why the ECO's +17.4 ps estimate routed to +6.6 ps was not examined. ``flow/eco.tcl``
  allows 2 ps a cell for routing, 8 ps for four.
- On these ``func`` paths the layout tool puts no delay on the port itself, where
  sign-off puts 2.8 to 3.3 ps. On its own extraction it reads release 1.3's path 3.9 ps
  worse than on sign-off's SPEF, and on sign-off's SPEF 0.9 to 1.0 ps better than
  sign-off. Neither difference was traced.
- ``func`` setup at TT and FF was not timed, and no flow or sign-off run was made.
