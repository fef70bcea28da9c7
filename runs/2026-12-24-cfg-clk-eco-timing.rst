cfg_clk balance and the ECO's timing
====================================

Two open items of signoff-6 were taken up together: the ``cfg_clk`` row of the
skew schedule (+71.6 ps at SS against plan 0) and the gap between the
post-route ECO's timing and sign-off's, which the ECO had covered with a
20 ps margin on the scan-input heads and a routed-delay ratio of 1.6. The
trials ran in a separate work tree on the flow's own reports; the figures of
the resulting layout are those of the whole run signoff-7.

cfg_clk against core_clk
------------------------

In signoff-6 the divider took its clock from the ``core_clk`` root net at the
centre of the die, and the divided clock went back to the ``cfg_clk`` mux near
the south edge before its tree. Commit 5af741a gives the divider a clock mux of
its own (``u_divider_clock_mux``), which selects ``core_clk`` or, in test mode,
``scan_clk``, exactly as the root mux does. This is an RTL change after freeze,
and review row C1 gives its reason. The clock-tree stage (4e8bf10) takes the
mux, the divider, its gates and buffer and the ``cfg_clk`` mux off the tree
before it is built, puts them beside the ``core_clk`` port, and after the tree
joins the mux to the output of the port buffer, so that the ``cfg_clk`` tree
is built from there. The clock path of a configuration register at SS, read at
the clock-tree stage::

     5.6 ^ core_clk (in)
    34.7 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)     port buffer, south edge
    59.3 ^ u_divider_clock_mux.u_mux/Y
   122.6 v u_cfg_divider.divided$_DFF_P_/QN
   157.7 ^ u_cfg_divider.u_buffer/Y (BUFx12_ASAP7_75t_L)
   181.7 ^ clkbuf_0__021947_/Y (BUFx24_ASAP7_75t_L)
   205.2 ^ u_cfg_clock_mux.u_mux/Y
   286.5 ^ u_cfg.read_address[7]$_DFFE_PP_/CLK        after three tree levels

================================================  ==========  ==========  ==========
trial (flow's clock report on the routed layout)  core_clk    cfg_clk     cfg - core
================================================  ==========  ==========  ==========
signoff-6 (divider on the core_clk root net)      302.2 ps    373.8 ps    +71.6 ps
divider mux at the port, tree's root buffer       307.6 ps    285.3 ps    -22.3 ps
ahead of the cfg_clk mux removed
divider mux at the port, root buffer kept         310.7 ps    310.0 ps    -0.6 ps
as above, with the stitching rule below           292.8 ps    310.1 ps    +17.3 ps
================================================  ==========  ==========  ==========

Means of the register arrivals at SS. At FF the last layout gives -1.3 ps. The
stitching rule changed the placement and with it the ``core_clk`` tree, which
came out 18 ps faster; the row is met within 20 ps at both corners but with
little room at SS.

The ECO's timing against sign-off's
-----------------------------------

On the layout of signoff-6 the ten worst FF hold endpoints of each mode were
read in the flow's way and in sign-off's, one setting changed at a time, and
compared with sign-off's values of that run. In the flow's session the
constraints were read before the parasitics, both corners were loaded, and the
flow's extraction gave vias no resistance.

================================================  ===================  ==================
flow session on the signoff-6 layout              ten worst, each      five scan-input
                                                  mode (max diff)      heads, shift (diff)
================================================  ===================  ==================
as the ECO: both corners, constraints first       1.0 ps               +0.5 to +4.4 ps
fast corner only, constraints first               1.0 ps               +9.0 to +12.9 ps
fast corner only, sign-off's parasitics           0.1 ps               not read
fast corner only, parasitics first                not read             0.0 to +3.9 ps
fast only, parasitics first, sign-off's           not read             +0.7 to +1.1 ps
parasitics
both corners, parasitics first                    not read             -0.6 to +3.3 ps
================================================  ===================  ==================

Three causes came out of this:

- The port budgets count from the mean clock arrival, which the SDC helper
  takes from a register near the mean when the constraints are read. Read
  before the parasitics, it picks a register on estimated wires, and the
  scan-input heads moved by up to 13 ps with the loaded corners. This was the
  source of the "up to 11 ps worse at FF" that the old margin allowed for.
- The flow's extraction gave vias no resistance, since the technology LEF has
  none. Sign-off uses the platform's values (17.2 ohm on V1 to V3). This made
  up to 3 ps at the heads.
- Timing read in the same session after the ECO's own edits and a new
  extraction read a head 3.6 ps better than a fresh session on the saved
  result (+2.72 against -0.84 ps on a trial layout, sign-off -1.55 ps).

With both corners loaded, a divided clock can take the slow corner's latency
up to its divider at the fast corner too. On these layouts it moved none of
the ten worst endpoints and no ``cfg_clk`` path by more than 0.1 ps, so the ECO
keeps both corners in one session, which its setup check needs.

Commit b320553 reads each mode's parasitics ahead of its constraints, gives
the vias the platform's resistance in every extraction of the flow, and runs
each ECO round as a session of its own, with a third session that only
reports the ten worst FF hold endpoints of each mode. The same reading order
holds in the final stage.

Margins
-------

==================================  ==========================  ==================================
margin                              before                      after
==================================  ==========================  ==================================
hold, first round                   4 ps (20 ps on scan-input   8 ps
                                    heads)
hold, second round                  4 ps (20 ps on heads)       3 ps
setup                               5 ps on an estimate: the    2 ps for each cell added to the
                                    hold gain times 1.6         pin in the round, measured with
                                                                the cell in place
==================================  ==========================  ==================================

The second round's hold margin is the agreement with sign-off (within 2 ps)
plus 1 ps. The first round measures its cells unrouted, and the pins it mended
came out of routing 4 to 6 ps worse at FF than it measured, so it aims 5 ps
higher. The setup reserve comes from the same trials: with the cells unrouted,
setup came out up to 1.7 ps lower than measured for one or two cells, 4.8 ps
for a chain of four and 10.1 ps for five.

Scan-input heads on gated branches
----------------------------------

With the new RTL the placement changed, and two chains began on
``skid_low_data`` flops behind a clock gate, whose clock lands 59 ps after the
mean at FF. Their shift-mode hold needed about 75 ps of delay, while the
one-period bound on the same path in ``func`` left about 140 ps at SS, and a
delay cell costs about 2.3 times at SS what it gains at FF. Every ECO setting
left one of them between -1.6 and -0.8 ps of hold, or took setup below zero.
Commit 06a0f5d makes every chain start on a flop of an ungated clock branch;
after it the ECO's first round mended all 14 pins it found, and the second
found none.

The new ECO alone on the layout of signoff-6, without the stitching rule,
left setup at -12.0 ps by the flow's timing (``scan_in[13]`` to
``ring_base[6][25]``, three cells whose measured setup of +24.0 ps did not
survive legalization and routing), so the ECO change is not taken without the
stitching rule.

Paths between the two clocks
----------------------------

The common point of ``core_clk`` and ``cfg_clk`` moves from the root net at the
centre back to the port buffer, so more of each path's clock is open to the
OCV derate. The worst paths between the clocks, timed as sign-off times them
(one corner loaded, sign-off's parasitics of each layout), in ps:

=============================  =============  =============
path and check                 signoff-6      this layout
=============================  =============  =============
core to cfg, setup, SS         +285.2         +245.5
core to cfg, setup, FF         +613.1         +574.8
core to cfg, hold, SS          +91.8          +136.6
core to cfg, hold, FF          +29.2          +66.6
cfg to core, setup, SS         +73.1          +89.0
cfg to core, setup, FF         +459.8         +490.8
cfg to core, hold, SS          +167.7         +118.9
cfg to core, hold, FF          +79.5          +34.4
=============================  =============  =============

The worst ``cfg_clk`` to ``core_clk`` hold at FF falls to +34.4 ps
(``u_injector.u_rings.bus_data[5]``), since the configuration registers no
longer launch 42 ps after the core registers at FF; every figure keeps a wide
margin.
