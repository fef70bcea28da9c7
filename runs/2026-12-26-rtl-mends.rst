Four RTL mends and release 1.6: bench, layout and sign-off
=========================================================

Four RTL defects were mended in one change, and every configuration was laid out
again from the mended RTL in all layers: ``loggia_mdi``, ``loggia_mdi_1250`` and
``loggia_mdi_q16``. Release 1.4's staging drop flag moved from the fix's patches into
``rtl/`` (3ce92c8), so the bases carry it in all layers and the metal-only fix
``eco1`` left the build. Its patches, script and configurations stay in ``eco/`` and
``signoff/`` and run at commit 7cd0fa1. The bench figures are from ``tb/run.sh`` in
Verilator, the flow figures from the area and clock reports, and the timing from the
sign-off command.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - mend
     - bench case, seen on the RTL before the mend
   * - a sequence between two provisional passes lost without a mark
     - the commit that makes an entry valid marks the partner lane's open provisional
       pass behind it and every sequence between (gap flag when one lies between, a far
       jump's marks at 24 or more); a provisional revoke inside a valid entry's window
       marks its sequence and sets the gap flag (``rtl/line_arbiter.sv``, the reference
       model and the protocol models)
     - ``provisional_start`` in ``+test=arbitration``: 8 cases, 56 errors, for example
       "sequence s + 1 has no line and is not marked, entry 0c00000041638904" and "s + 1
       has no other copy and did not pass"
   * - a gap fill of 9 mixed-length messages losing frames at full rate
     - within a pair the staging grant goes to the lane with more messages held behind
       its line; the pairs alternate as before (``rtl/stage_buffer.sv``)
     - ``fill_mixed`` in ``+test=saturation``: 4 of 36 overlaps lost frames at 941 ps
       with 8 queues and 5 of 36 with 16 (B 73 and 74 beats behind); none at 800 ps
   * - error lines lost to a full staging buffer or a full ring
     - an error line waits in its lane while no slot is free and goes ahead of its
       partner's line; one that finds its ring full keeps its slot and goes to the end
       of the staging order (``rtl/stage_buffer.sv``, ``rtl/line_injector.sv``, the
       reference model)
     - ``error_lines`` in ``+test=errors``: the host kept messages 0 to 21 twice and 22
       lines of the failed copy (full staging buffer), messages 0 to 9 twice and 10
       lines (full ring)
   * - a register write applied in the core after ``core_rst_n`` and ``cfg_rst_n``
       together
     - the core takes ``reg_write`` only while the configuration logic's outputs are
       enabled, through two core flops (``rtl/loggia_mdi.sv``, ``rtl/cfg_regs.sv``)
     - ``reset_write`` in ``+test=resets``: "RING_BASE_LOW of queue 1 reads baaa81df,
       expected 0" and "channel 0 entry reads 0800000000000000" with the resets 0 or 1
       core cycles after the write was taken

Sign-off's bench takes twelve runs at most, and the derivative already has twelve, so
each case runs inside the existing run of its subject, with that run's watchdog raised.

The protocol models were run on both rules (``make model``). On the old commit rule the
message model's guarantee, which now covers every sequence between the lowest with a
clean copy and the highest applied and checks the window bit, fails after 1,482,393
states (counterexample M3 of the protocol models). On the mended rule it finds no error
in 14,452,882 states (252 s), and the pipeline model none in 8,567,944 (215 s). The
models' five mutants are all caught.

The four-state reset check with packets on the ports passes on the RTL before the mend
too, because the core units test the unknown ``reg_write`` only in ``if`` statements.
The same power-up sequence with packets on the synthesized netlist (``make
xcheck-netlist``, new) failed on the netlist of 3ce92c8, with ``stash_valid`` unknown
from 2583.9 ns on and none of 24 lines stashed, and passes on the mended netlists of all
three configurations (about 10 s with synthesis). It is among sign-off's project scripts.

Bench after the mends
---------------------

At 594fb39, which holds the mended RTL and reference model:

==========================  ===============  ===============  ===============
run                         941 ps, 8 queues  800 ps, 8 queues  941 ps, 16 queues
==========================  ===============  ===============  ===============
runs passed                 11 of 11          11 of 11          12 of 12
latency (core cycles)       11                11
lost beats at full rate     0                 0
message interval (cycles)   2.000
time of all runs            14.0 s            15.3 s
==========================  ===============  ===============  ===============

Layouts
-------

Each layout run is ``make gds``, ``gds-1250`` and ``gds-q16`` side by side, 11 to 16
minutes from synthesis, followed by sign-off's ``--only slack,electrical`` on each.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - run
     - commit
     - outcome
   * - warm-1
     - 3ce92c8
     - the base with only the drop flag folded in: setup +37.2 ps, hold +3.9 ps,
       utilization 56.62%, so the flow closes on this machine
   * - mends-t1
     - 527b320
     - base: ``port_buffers`` failed, "1 ports meet logic with no buffer or pad
       between: core_rst_n" (repair on the global routes had moved an AND2 onto the
       port net); 1.25 GHz grade: setup -22.9 ps on 133 endpoints, all on
       ``u_injector.decided_slot`` to ``u_stage.slot_free``, a ripple of 16 AO331
       cells behind the decode of the returned slot; derivative: passed
   * - mends-t2
     - 594fb39
     - the staging buffer takes a returned slot before it searches the registered free
       slots, and the route stage keeps the input ports' buffers through its repairs:
       setup +20.0, +42.6 and +7.4 ps, hold +6.8, +7.3 and +3.0 ps (base, grade,
       derivative), both checks passed on all three. But the pin placer, which follows
       the netlist, had moved 1,196 of the base's 1,296 pins within their edges
   * - mends-t3
     - 504a40a
     - every floorplan places release 1.1's pins from a fixed copy of its abstract; the
       base LEF equals release 1.5's apart from its header line. Grade: setup +24.0 ps,
       hold +2.3 ps; derivative: setup +5.4 ps, hold +6.5 ps. The base's clock report
       failed its ``cfg_clk`` row: "cfg_clk registers +24.9 ps from core_clk, plan +0
       ps ... more than 20.0 ps from plan" at SS (+3.3 ps at FF), so its whole sign-off,
       started on this layout, was stopped
   * - mends-t4
     - c186af4
     - the grade's ``cfg_clk`` balance on the routed wires (threshold swaps of the
       divider, its buffer and the ``cfg_clk`` mux) serves the base too; the derivative,
       whose row lies within the limit, keeps its layout

Sign-off
--------

The base's whole run so16-base (``make signoff-one SIGNOFF_FLAGS=--record`` at 99bfec5,
layout sources of c186af4) ended SIGNOFF PASS, and every project script passed in it, in
89 min 51 s beside the CI run ci-16:

::

  PASS  slack        39 of 39 items passed, 1045 s
  PASS  faults       2 of 2 items passed, 2087 s
  figures: ... power_mw=68.142 period_ns=0.941 setup_slack_ns=0.037264 hold_slack_ns=0.006178 ...
  SIGNOFF PASS loggia_mdi: 30 passed; not applicable: frozen, antenna, levels, record

Coverage is 1413 of 1415 lines and 586 of 588 branches, and the mutants 29 of 30 and 19
of 20. The control survivor is new: ``u_arbiter.entry_provisional`` stuck at 0 in
``revoke_error`` (``rtl/line_arbiter.sv``), which no bench case reaches, since none
revokes a provisional pass against a corrupted entry. The Liberty check's worst
difference is 0.61 ps, and the abstract check passed. The grade's and the derivative's
layouts passed sign-off's slack and electrical checks (quick3 on mends-t3, whose DEFs the
rebuild at c186af4 reproduced), and ``make eco-hold-q16`` against quick3 found the
derivative's ECO within 0.09 ps of sign-off in ``func`` and up to 1.44 ps better in
``shift``, on the receive FIFOs' input registers. The derivative's whole run so16-q16 (``make signoff-one-q16
SIGNOFF_FLAGS=--record`` at fb64c60) ended SIGNOFF PASS, 30 passed, with every project
script passed, in 109 min 21 s: setup +5.4 ps, hold +8.0 ps (``func`` FF) and +6.5 ps
(``shift`` FF), power 69.4 mW, IR drop 0.70%, DRC 0 violations (105,423 stock markers),
mutants 28 of 30 (survivors 3 and 13) and 19 of 20 (the same control survivor), Liberty
check worst 0.71 ps, abstract check passed. The bench case that catches the control
survivor (f902d6c, in ``+test=errors``) came after both runs: it passes on the RTL and
fails on the mutant ("channel 59 entry reads 0000000000000000, expected
1400000000000049 as written"). The grade's whole run was not made in this session. CI (ci-16, a fresh clone of 77a14d1 with an empty ``HOME``)
passed 13 steps of 13 in 27 min 7 s.

What is not met
---------------

Defect 2 is mended only in part. ``fill_mixed`` passes with the bench's default seed at
both periods and on both queue counts, but with other seeds one alignment still loses
frames at 941 ps: both pairs in step with B 75 beats behind, 1 of 36 overlaps with seed 5
on 8 queues, and 1 of 36 with each of seeds 4, 5 and 6 on 16 queues. A sweep over 8
offsets of the other pair and 3 seeds lost 1 of 432 overlaps (3 of 432 before the
mend); 800 ps lost none before or after. The cause is the filter's own lag: after the
last fill lookup the backlogged lane waits one pair turn for its next lookup, while its
line register holds that message, and the specification's derivation does not count
this lag. The same rule within the pair at the filter cleared every sweep, but made
``+test=resets`` fail at 800 ps (seeds 1 and 4) on "no MAC reset in a flood that acts 1
edges after a line of the lane left", whose stimulus assumes one line every 8 edges per
lane, so it was not taken.

Other weaknesses found: a corrupt first header still open on one lane is taken as a
real packet by the other lane's first commit and can mark up to 23 sequences missing
with a false gap flag (the interface states it); an error line that waited for room can
land after later lines of its own lane, and if that lane passes the same sequence again
the host's rule discards the good copy's lines in that ring (the interface states it);
an error line waiting for a staging slot can lose the freed slot to the other pair while
traffic continues. The identifier stays 0x4D444902 (0x4D445101 in the derivative), so
software cannot tell release 1.6 from release 1.4 or 1.5 by it.
