Shift-mode hold, the ECO stage and the cfg_clk tap
==================================================

These trial runs took the RTL of commit f54290b (the layout of signoff-3)
through the flow again, in a build folder of their own, to settle the one
timing miss of signoff-3 and the ``cfg_clk`` balance. Each was judged with
the flow's own reports and with ``signoff run --only`` on its layout.

Shift-mode hold of the scan inputs
----------------------------------

signoff-3 failed hold in ``shift`` on the paths from the scan inputs to the
SI pin of a chain's first flop::

  fail hold/shift/SS: -0.029 ns, scan_in[0] to u_lane3.u_fifo.g_stamp[3].word[48]$_DFF_P_/SI; 6 endpoints
  fail hold/shift/FF: -0.014 ns, 9 endpoints

The failing heads were all flops of a MAC-domain chain. Read on the routed
layout, the path is short (the port buffer, one input buffer and the SI pin,
about 55 ps at SS), and the capture flop is not late on its tree: its
middle arrival is 17 ps ahead of the mean. The miss is the derate between
the early arrival of the reference pin that the port's minimum delay counts
from (413.9 ps) and the late arrival of the capture flop (471.3 ps), plus the
hold time and uncertainty, so about 80 ps of path is needed at SS.

The same path is a crossing in ``func`` (a core_clk port budget into a
mac_clk flop), bounded by ``set_max_delay -ignore_clock_latency`` to one core
period. The 470 ps input budget counts from the core_clk reference pin
(334 ps), so only about 105 ps was left for the path::

  Startpoint: scan_in[15] (input port clocked by core_clk)
   470.0  804.0 ^ input external delay
    29.3  833.2 ^ scan_port_buffer_scan_in_1519245/Y (BUFx2_ASAP7_75t_R)
    21.2  854.5 ^ input6483/Y (BUFx6f_ASAP7_75t_SL)
   940.0  940.0   max_delay
    49.7   slack (MET)

That is why two ``HB4xp67`` cells at each port cost 234 ps of setup in
signoff-2's fix: one path timed in two modes with opposite needs.

Attempts, in order:

1. A post-route ECO (``flow/eco.tcl``) that adds delay cells next to each
   failing SI pin, held to the setup slack the pin keeps in ``func``. On the
   signoff-3 layout it mended four of the five heads at SS (+9 to +17 ps)
   and left the functional bound with 5.5 to 14.7 ps. After the flow was run
   again, one head needed 45 ps against a functional slack of 49.7 ps and
   stayed at -7.4 ps: the bound, not the repair, decides these paths.
2. The scan inputs of the MAC chains are now bounded to one ``mac_clk``
   period (2,560 ps) in ``func``. They carry no data in that mode: the
   equivalence check of the stitched netlist against the RTL, with
   ``scan_en`` held at 0 (``make equiv``), proves that no scan input reaches
   any state. The bound keeps the crossing timed, as sign-off requires of
   every crossing, and names exactly these paths (scan inputs into the
   ``mac_clk`` registers, which are only the SI pins of the MAC chain heads).
   With it, the hold repair before routing mends these paths, and the ECO
   stage mends five further shift-mode misses of a few picoseconds (the
   ``cfg_clk`` and MAC registers behind ``axil_*`` and ``rx3_*`` inputs).

=========================  ======================  ======================
figure                     signoff-3 (264b7b5)     trial eco-1 (f54290b)
=========================  ======================  ======================
shift hold at SS           -28.9 ps, 6 endpoints   passes
shift hold at TT           not listed              passes
shift hold at FF           -14.0 ps, 9 endpoints   passes
func setup at SS (flow)    +46.3 ps (signoff-2)    +42.3 ps
func hold at FF (flow)     passes                  +6.8 ps
ECO delay cells            none                    5
=========================  ======================  ======================

The trial figures come from ``signoff run --only
slack,clocks,electrical,constrained,exceptions,sdc`` on trial eco-1: slack
and electrical passed every item; slack failed only on the pending row for
this miss, which nothing failed under any more and which was removed.

The ECO stage
-------------

``flow/eco.tcl`` runs between ``route`` and ``finish`` on the routed
database, with its own checkpoint (``eco.odb``, ``eco.def``,
``eco.spef``), so ``make signoff`` rebuilds it from committed files. It
times both modes in one session (``shift`` on the slow and fast scenes,
``func`` on two more scenes with the same libraries and the routed
parasitics), lists every register pin whose hold slack is under 4 ps at
either corner of either mode, and puts delay cells next to that pin while
the setup slack the pin keeps in both modes stays above 5 ps. New cells are
legalized with every other cell locked, the changed nets lose their wires
and are routed again incrementally, and the result is extracted. Its report
is ``build/flow/reports/eco.rpt``. A pin that its budget cannot mend is left
as it is and shows in the report and in sign-off.

cfg_clk against core_clk
------------------------

The ``cfg_clk`` registers landed 90.9 ps after the ``core_clk`` registers at SS
in signoff-3. The clock path of a configuration register at SS, read on the
routed layout::

     5.9 ^ core_clk (in)
    36.2 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)    port buffer, south edge
    91.3 ^ u_core_clock_mux.u_mux/Y                     root, centre
   125.4 ^ clock_tap_trunk/Y (BUFx24_ASAP7_75t_L)
   204.6 v u_cfg_divider.divided$_DFF_P_/QN
   252.3 ^ u_cfg_divider.u_buffer/Y (BUFx12_ASAP7_75t_L)
   309.7 ^ clkbuf_0__021718_/Y (BUFx24_ASAP7_75t_L)    way back south
   339.1 ^ u_cfg_clock_mux.u_mux/Y
   422.4 ^ u_cfg.bus_word[7]$_DFFE_PP_/CLK

The divider must take its clock after the core_clk mux, so that test mode
clocks it from ``scan_clk`` like every other scan flop. Three trials at the
clock-tree stage (flow estimates at SS):

==========================================  ============  ============  ==========
trial                                       core_clk      cfg_clk       cfg - core
==========================================  ============  ============  ==========
signoff-3 flow (divider on the SRAM trunk)  314.3 ps      408.3 ps      +94.0 ps
mux and divider beside the port, root       347.1 ps      304.1 ps      -43.1 ps
buffer driving the way to the centre
as above, smaller port buffer, divider      381.2 ps      322.5 ps      -58.7 ps
on the root buffer's output
divider on the root net at the centre       316.0 ps      381.6 ps      +65.6 ps
==========================================  ============  ============  ==========

Moving the mux to the south edge balances the two clocks, but the extra root
buffer puts core_clk at 347 ps against the 350 ps insertion limit (and the
second variant over it), so it was not taken. The divider now hangs on the
core_clk root net itself, the earliest point after the mux. On the routed
trial eco-1 the clock report of the flow gives +50.0 ps at SS and +28.1 ps
at FF. What limits it: the divider's clock-to-output, its inverter and
buffer (about 125 ps), the way back to the ``cfg_clk`` mux near the south
edge and the mux (about 85 ps), and the two-level ``cfg_clk`` tree, against
the 220 ps of the core_clk tree below the mux. The skew schedule lists the
balance as a row of its own (plan 0 ps), which the clock report measures, and
the ``cfg_clk_balance`` row stays in ``signoff/pending`` with this figure.
