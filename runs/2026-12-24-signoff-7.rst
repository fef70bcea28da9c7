Whole sign-off runs of release 1.1
==================================

signoff-7 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 8dc6d33 with an empty ``build/``: the divider's own clock mux (5af741a),
the divider beside the ``core_clk`` port (4e8bf10), chains that start on
ungated flops (06a0f5d), the ECO timed as sign-off times (b320553), the views
of that layout (672274a) and the bench cases of mutants 21 and 97 (36fead0).
The clone rebuilt everything in 58 minutes, and ``make signoff`` exited 0::

  SIGNOFF PASS loggia_mdi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every project script passed: liberty-check (worst arc difference 0.58 ps),
abstract-check (top setup +104.4 ps at SS on the stash port, hold +18.9 ps at
FF), clock-report at SS and FF (all 7 checks each, the ``cfg_clk`` row
included), area-report, scan-sim (16 chains at their stitched lengths) and
xcheck. It is the first whole run in which both the sign-off command and the
project's scripts pass.

signoff-8 repeated the run in a fresh clone of commit 18b6b75, which differs
from 8dc6d33 only in the text of the ``cfg_clk`` row of the skew schedule and
in the views written from it. It rebuilt the same layout (the ECO reports,
clock reports and all 17 recorded figures are identical), ended with the same
verdict, every project script passed, ``make signoff`` exited 0, and it wrote
``runs/signoff.csv``. Release 1.1 is that commit. The figures below hold for
both runs.

Figures
-------

======================  ========  ========  ========
figure                  SS        TT        FF
======================  ========  ========  ========
func setup slack (ps)   +38.3     +159.6    +227.7
func setup, functional  +49.2     +184.7    +246.4
paths only (ps)
func hold slack (ps)    +27.0     +17.0     +8.0
shift setup slack (ps)  +5,505.6  +5,654.1  +5,731.2
shift hold slack (ps)   +10.1     +7.8      +8.0
======================  ========  ========  ========

The worst ``func`` setup path at every corner is still a scan input into an
SI pin (``scan_in[2]`` to ``ring_size[2][11]`` at SS). The worst functional
path at SS is ``staged_queue[3]`` to ``queue_drop`` in the injector.

=======================================  ==============  ==============
clock report                             SS              FF
=======================================  ==============  ==============
``core_clk`` insertion, mean, skew       302.1, 292.8,   191.5, 181.8,
                                         22.5 ps         21.8 ps
``mac_clk`` insertion, mean, skew        235.3, 230.2,   149.5, 140.6,
                                         12.4 ps         15.3 ps
``cfg_clk`` insertion, mean, skew        311.6, 310.1,   181.8, 180.5,
                                         3.3 ps          2.6 ps
``cfg_clk`` against ``core_clk``         +17.3 ps        -1.3 ps
filter taps (plan -100 ps)               -91.5 to        -56.0 to
                                         -101.7 ps       -64.3 ps
channel-table tap (plan -60 ps)          -59.4 ps        -36.3 ps
staging taps (plan -100 ps)              -94.4, -99.2    -45.0, -54.0
=======================================  ==============  ==============

Utilization is 56.67%, hold buffers 3.51% of cell area (6,222 cells), SLVT
2.44% of 77,429 placed cells, 64,533 synthesized cells. Power is 68.1 mW and
the IR drop 0.64% (4.0 mV on VDD); both rest on the SRAMs' typical-only models
and stated power, and so do the slacks of paths through an SRAM, so these are
estimates. DRC ran on 92 of the die's 456 windows, and 99,824 markers in 16
rules that stock blocks also break were not judged. The kit has no LVS deck:
the GDS's metal and vias were traced to the cells' pins, and no device was
extracted.

The mutants check caught 28 of 30 (93.3%) and 20 of 20 control mutants. Its
survivors are 13 and 3, review rows V3 and V4; 21 and 97 are now caught.

ECO timing against sign-off
---------------------------

The ECO's report session and sign-off, ten worst FF hold endpoints, in ps
(``-`` where the endpoint is not in the ECO's ten)::

  shift                                                  sign-off  ECO
  u_lane2.u_buffer.out_message[200]$_DFF_P_/SI             +8.0    +8.9
  u_cfg.write_address_held$_DFF_P_/D                       +8.1    +8.5
  u_cfg.read_address_held$_DFF_P_/D                        +8.4    +9.1
  u_lane2.u_buffer.out_stamp[9]$_DFF_P_/SI                 +8.7     -
  u_lane1.u_fifo.in_data[59]$_DFF_P_/D                     +8.7     -
  u_lane0.u_fifo.g_stamp[2].word[6]$_DFF_P_/SI             +8.7    +9.2
  u_lane2.u_buffer.out_message[231]$_DFF_P_/SI             +8.7     -
  u_lane2.u_fifo.g_stamp[2].word[22]$_DFF_P_/SI            +8.7    +8.6
  u_lane2.u_buffer.g_place[1].message_bytes[359]$_DFFE_PP_/SI  +8.9  -
  u_lane1.u_parser.packet_stamp[39]$_DFF_P_/D              +8.9    +8.8

Every endpoint of the ECO's two lists of ten lies within 1.0 ps of sign-off's
value for it (-1.0 to +0.9 ps), and the ``func`` list shows the same. The
earlier ECO read the scan-input heads up to 11 ps apart.

Release run
-----------

``signoff run signoff/loggia_mdi.toml --release`` then ran in the clone of
signoff-8 at 18b6b75, with nothing in ``signoff/pending``, and took 39
minutes. Its last lines::

  PASS  record       19 of 19 items passed, 0 s
  figures: bench_lost_beats=0 bench_cycles=18838 bench_latency_cycles=11 bench_message_interval_cycles=2 synth_cells=64533 die_area_um2=44651 core_area_um2=40168 cell_area_um2=13181 wire_length_um=5.999e+05 power_mw=68.055 period_ns=0.941 setup_slack_ns=0.038289 hold_slack_ns=0.00783 timed_endpoints=86119 exceptions=17 excepted_endpoints=1314 max_delays_ns=0.94
  SIGNOFF PASS loggia_mdi: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check compared all 19 figures with ``runs/signoff.csv`` of
signoff-8. The lock check found no locked copy beside the clone and was not
applicable; the limits file in ``signoff/`` is the locked one.
