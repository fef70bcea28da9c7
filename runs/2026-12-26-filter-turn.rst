The filter's turn of a waiting lane: bench, layouts and sign-off of release 1.6
==============================================================================

Release 1.6's mend of the mixed-length gap fill (issue 36, defect 2) was partial: the
staging grant within a pair went to the lane with more messages behind its line, but the
filter still alternated between the two lanes. This change gives the filter the same rule
within a pair (a6df000), and every configuration was laid out again from it in all layers.
The bench figures are from the testbench in Verilator, the flow figures from the flow's
final reports, and the timing from the sign-off command.

Mend
----

Within a pair, the filter takes the lookup of the lane with more messages in its two
message buffers, and alternates when both hold as many (``rtl/instrument_filter.sv``, with
the buffer counts wired from ``rtl/loggia_mdi.sv``). A lane with a lookup always holds a
message, so the rule puts a lane whose parser waits on two taken buffers ahead of a
partner with a buffer free. The pair rotation is unchanged, so each pair keeps every
second lookup. The specification's derivation of the bound counts the rule, and the
interface no longer states a shortfall.

The same rule had been tried in release 1.6's session and left out because
``+test=resets`` then failed at 800 ps: "no MAC reset in a flood that acts 0 edges after a
line of the lane left" (flood alignments 1011). The lane under test no longer lets go of
a line every 8 edges, since its partner's lookups go first while the partner's parser
waits, so a single aimed reset can miss its alignment. The testbench now aims up to three
more resets at each alignment of either family still missed (00bd450). The check that
every alignment is reached is unchanged. The derivative's testbench patch was made anew
against the new ``tb/`` (9fe1ebe), with the same changes.

Bench
-----

``tb/run.sh``'s build of each tree, then every run at both periods and the seed sweeps of
``+test=saturation`` (which holds ``fill_mixed``, 36 overlaps at each seed) and
``+test=resets``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - 6493c9b (partial mend)
     - 9fe1ebe, 8 queues
     - 9fe1ebe, 16 queues
   * - the 11 runs (12 on 16 queues), default seed, 941 and 800 ps
     - all passed (release 1.6's bench)
     - 22 of 22 passed
     - 24 of 24 passed
   * - ``fill_mixed``, seed 4, 941 ps
     - 1 of 36 overlaps lost frames (pair 1 filling, lane 2 lost P, B 75 beats behind:
       lanes 2 and 3 aborted 2 and 1 frames)
     - 0 of 36
     - 0 of 36
   * - ``fill_mixed``, seeds 1 to 17 at 941 and 800 ps
     - not run
     - 0 of 36 at every seed and period
     - seeds 1 to 6: 0 of 36 at every seed and period
   * - ``+test=resets``, seeds 1 to 17 at 941 and 800 ps
     - seeds 1 to 6 passed at both periods
     - passed at every seed and period, with 2 to 7 aimed resets in a flood
     - seeds 1 to 6 passed at both periods
   * - ``+test=resets`` with the filter's rule and without the added aims (a6df000)
     - n/a
     - failed at 800 ps with the default seed, and with seeds 2, 3, 4 and 6 at 941 ps
       and seed 4 at 800 ps
     - not run

A probe of the partial mend's testbench with 64 more overlaps in ``fill_mixed``, at
spacings 73 to 76 and with the start delayed by 11, 22, 33 and 44 core cycles, lost none
with the default seed and 2 of 100 with seed 4. The loss therefore depends on the seed's
traffic and not only on the MAC clock's phase, and sign-off's bench, which runs the
default seed, does not reach the case that the partial mend missed. The probe was not
kept.

Layouts
-------

``make handoff``, ``handoff-1250`` and ``handoff-q16`` at a6df000, two at a time beside
other runs, 12 to 15 minutes each from synthesis. The flow's final reports, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - synthesized cells
     - 65,166
     - 65,340
     - 69,748
   * - setup at SS, the flow's timer
     - +22.4 (c186af4: +36.5)
     - +23.2
     - +8.2 (c186af4: +9.7)
   * - hold at FF, the flow's timer
     - +8.0 (c186af4: +8.1)
     - +7.3
     - +6.8 (c186af4: +7.8)

The LEFs of all three equal release 1.5's apart from the header line, and the views in
``views/`` were written from these layouts (507db94).

Sign-off
--------

A whole run of the grade on the layout of c186af4 (so17-1250-old, ``make signoff-one-1250
SIGNOFF_FLAGS=--record`` at 6493c9b) was started first and stopped after 53 minutes, once
the new RTL had passed the bench, because its layout was no longer the one delivered. Up
to then 23 checks had passed and none failed, among them DRC (103,568 stock markers),
bench, coverage and mutants; the project scripts had not begun.

A first whole run of the base on the new layouts was stopped at its ``rebuilt`` check,
which failed because ``views/`` still held c186af4's views and the handoff header read
"with uncommitted changes" (a patch's backup file in ``rtl/``). The file was removed, the
views written and committed (507db94), and the run started again.

The base's whole run so17-base (``make signoff-one SIGNOFF_FLAGS=--record`` at 507db94,
layout sources of a6df000) ended SIGNOFF PASS, and every project script passed in it, in
104 minutes, with CI run ci-17 and two ``sram-init`` runs beside it:

::

  PASS  slack        39 of 39 items passed, 1721 s
  PASS  faults       2 of 2 items passed, 2526 s
  figures: ... power_mw=68.21 period_ns=0.941 setup_slack_ns=0.022168 hold_slack_ns=0.005275 ...
  SIGNOFF PASS loggia_mdi: 30 passed; not applicable: frozen, antenna, levels, record

Setup is +22.2 ps (``func`` SS, ``scan_in[1]`` to ``u_cfg.write_strobe[0]``), hold +6.8 ps
in ``func`` FF and +5.3 ps in ``shift`` FF, against +37.3, +6.2 and +6.2 ps in so16-base.
Coverage is 1415 of 1417 lines and 588 of 590 branches. The mutants are 29 of 30 (survivor
13) and 20 of 20: the control survivor of so16-base, the revoke of a provisional pass
against a corrupted entry, is caught by the bench case of f902d6c. IR drop is 0.64% on
VDD (4.01 mV) and 0.54% on VSS, power 68.2 mW, and the DRC passed with 102,364 markers in
15 stock rules. The Liberty check's worst difference is 0.57 ps, and the abstract check
passed. The clock report: insertion at SS 313.8, 250.6 and 304.7 ps (``core_clk``,
``mac_clk``, ``cfg_clk``), skew 31.0, 12.1 and 2.4 ps, the 11 SRAM taps within 9.3 ps of
plan, and the ``cfg_clk`` row +3.6 ps at SS and -2.9 ps at FF. The area report:
utilization 56.85%, hold buffers 2.59% of cell area (4,891 cells), SLVT 1.90% of cells.

CI (ci-17, a fresh clone of 39f1dd2 with an empty ``HOME``) passed 13 steps of 13 in 31
min 35 s. ``make sram-init``, ``sram-init-1250`` and ``sram-init-q16`` on the new
netlists passed all four runs each (config and workload, from all-ones and from random
SRAM words).

The grade's whole run so17-1250 (``make signoff-one-1250 SIGNOFF_FLAGS=--record``,
started at 39f1dd2, layout sources of a6df000) ended SIGNOFF PASS, and every project
script passed in it, in 109 minutes:

::

  PASS  slack        39 of 39 items passed, 987 s
  PASS  faults       2 of 2 items passed, 2486 s
  figures: ... power_mw=80.016 period_ns=0.8 setup_slack_ns=0.030541 hold_slack_ns=0.005677 ...
  SIGNOFF PASS loggia_mdi_1250: 30 passed; not applicable: frozen, antenna, levels, record

Setup is +30.5 ps (``func`` SS, ``u_arbiter.store_channel[7]`` to
``u_arbiter.entry_back``), hold +7.9 ps in ``func`` FF and +5.7 ps in ``shift`` FF.
Coverage is 1415 of 1417 lines and 588 of 590 branches. The mutants are 28 of 30 and 20
of 20, with survivors 13 and 25; survivor 25 is new: "rtl/rx_fifo.sv:167:
u_lane0.u_fifo.mac_reset_n inverted in 'if (!mac_reset_n) begin', in the logic of
u_lane2.u_fifo.abort_owed", so that lane 2 never holds an owed abort outside its reset.
IR drop is 0.75% on VDD (4.71 mV) and 0.63% on VSS, power 80.0 mW, and the DRC passed
with 103,663 markers in 16 stock rules. The Liberty check's worst difference is 0.68 ps,
and the abstract check passed. The clock report: insertion at SS 328.6, 242.6 and 311.1
ps, skew 33.2, 12.5 and 2.4 ps, the SRAM taps within 15.3 ps of plan (the arbiter's
table, -45.3 ps for -30), and the ``cfg_clk`` row -3.3 ps at SS and -10.5 ps at FF. The
area report: utilization 56.95%, hold buffers 2.41% of cell area (4,568 cells), SLVT
5.58% of cells.

Survivor 25 got a better test after the run (aa49bc7). The mutation, written into a copy
of the RTL (lane 2's ``abort_owed`` held at 0 outside its reset and loaded from the abort
logic inside it), passed every run at 800 ps, and at 941 ps every run but
``+test=saturation``, which stopped on an assertion of the RTL in lane 2's parser
(``rtl/rx_parser.sv`` line 609). ``+test=lanes`` ran the FIFO case behind a 24-message
packet only on lanes 0 and 3; run on lanes 1 and 2 as well, it fails on the copy at 800 ps
("lanes: lane 2: 8 frames lost and 6 counted as aborted") and passes on the RTL at both
periods, on 8 and on 16 queues. At 941 ps the copy still passes ``+test=lanes``; so17-base
did not draw this mutation. The runs of so17-base and so17-1250 had the testbench without
these cases.
At 941 ps two more FIFO cases on every lane catch the same copy: a packet of 20 messages
with 8 short frames behind it, and one of 22 messages with 6, whose FIFO is full when the
frames behind are lost. On the copy ``+test=lanes`` then fails at 941 ps ("lanes: lane 2:
3 frames lost and 2 counted as aborted") and at 800 ps, and on the RTL it passes at both
periods on 8 and on 16 queues, in up to 37 us of its 60 us watchdog. These cases were found by a
probe of lane 2 over packets of 20 to 30 messages with 4 to 14 frames behind them, on the
copy at 941 ps.

The derivative's whole run so17-q16 (``make signoff-one-q16 SIGNOFF_FLAGS=--record``,
started at 0ec2e6e, layout sources of a6df000) ended SIGNOFF PASS, and every project
script passed in it, in about 154 minutes:

::

  figures: ... power_mw=69.284 period_ns=0.941 setup_slack_ns=0.010574 hold_slack_ns=0.001706 ...
  SIGNOFF PASS loggia_mdi_q16: 30 passed; not applicable: frozen, antenna, levels, record

Setup is +10.6 ps (``func`` SS), hold +8.0 ps in ``func`` FF and +1.7 ps in ``shift`` FF.
Coverage is 1415 of 1417 lines and 588 of 590 branches, the mutants 28 of 30 (survivors 3
and 13) and 20 of 20. IR drop is 0.70% on VDD (4.38 mV) and 0.66% on VSS, and the DRC
passed with 105,351 markers in 15 stock rules. The Liberty check's worst difference is
0.75 ps, and the abstract check passed. The clock report: insertion at SS 321.1, 259.1
and 306.3 ps, skew 36.7, 14.3 and 3.2 ps, the SRAM taps within 8.4 ps of plan, and the
``cfg_clk`` row -0.1 ps at SS and -11.2 ps at FF. The area report: utilization 56.20%,
hold buffers 2.94% of cell area (5,764 cells), SLVT 2.73% of cells. The run had the
testbench without the FIFO cases of aa49bc7 and 0666acd.