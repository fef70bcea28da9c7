First sign-off
==============

The first whole sign-off ran on route-3 (``2026-12-23-route.rst``), with
``signoff run signoff/loggia_mdi.toml --record``. Functional mode passed
setup and hold at every corner. These items failed in the layout's part:

::

  FAIL  slack   hold/shift/SS: -0.18861 ns, u_cfg.bus_word[2] to u_injector.u_rings.bus_address[2];
                1239 of 36716 endpoints miss
                output_hold/shift/SS: -0.072893 ns, u_cfg.axil_rdata[25] to axil_rdata[25]
                removal/shift/SS: -0.089816 ns, core_rst_n to u_core_reset.stage2/RESETN
  FAIL  drc     rule/M6.W.2: 717 of 'Max. vertical width of M6 : 640nm' at (69.12, 48.40) ...
                rule/V7.M7.EN.1: 74 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
  FAIL  electrical  slew/func/SS: 11 pins over; worst rebuffer708/A 0.3908 ns (at most 0.32)

Shift hold
----------

In shift mode each clock mux passes ``scan_clk``. The ``mac_clk`` and
``cfg_clk`` muxes stand near the south edge, beside the port, while the
``core_clk`` mux is at the centre, where the tree builder put its root. So
the ``cfg_clk`` registers took ``scan_clk`` 277 ps before the ``core_clk``
registers, and every path from the configuration registers into
the core side failed hold. The same early launch failed the AXI4-Lite outputs'
hold, and the late core registers put the reset synchronizers' removal
check behind the mean arrival that the port budget counts from.

A new stage, ``flow/shift_balance.tcl``, measures the mean arrival of
``scan_clk`` at the registers of each tree and adds delay cells before the
scan inputs of the ``mac_clk`` and ``cfg_clk`` muxes until they meet the
``core_clk`` registers. Functional paths do not pass these cells.

.. list-table::
   :header-rows: 1

   * - registers, shift mode, SS
     - before (ps)
     - after (ps)
   * - ``core_clk``
     - 444.6
     - 444.6
   * - ``mac_clk``
     - 356.8
     - 446.5 (3 cells)
   * - ``cfg_clk``
     - 167.1
     - 435.6 (11 cells)

Grid vias
---------

The grid dropped the M8 straps straight onto the M5 straps, so each stack
left M6 and M7 pads as tall as the M8 strap (0.8 or 1.6 um), over the deck's
0.64 um limit, and V7 cuts without M7 enclosure on two sides. The grid now
has M7 straps (0.544 um, under the M9 straps at 10.8 um) and joins only
neighbouring layers: M5 to M6, M6 to M7 and M7 to M8 at a cut pitch of
0.078 um, and M8 to M9 at 0.114 um.

Slew
----

The 11 pins were loads of one inverter in the ``scan_en`` tree, which met
its slew on estimated wires and missed on extracted ones. Repair at global
route now keeps 20% of each slew limit and 10% of each capacitance limit in
hand.

Not judged in this run
----------------------

The bench had not landed when the run started, so ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power`` and ``ir`` could not run, and the static
IR drop with the pad model of ``[power]`` is still unmeasured there. The
clock-domain crossings have no ``[[crossing]]`` entries yet (5,004 unlisted).

route-4: the layout after these fixes
-------------------------------------

The RTL moved on meanwhile (b06d504), so the layout was rebuilt from
synthesis. Two more changes went in. The whole run also found the divider
flop's clock pin at 66 ps of slew at TT, because the root net carried the
divider and ten SRAM taps. A ``BUFx24`` trunk beside the root now serves the
divider and the SRAM taps, and the root net keeps two loads. Shift mode also
gets a hold repair in ``flow/shift_balance.tcl`` (1,031 buffers), in which
the reset ports' buffer trees are kept as they are, since their functional
bound leaves no room for delay.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3
     - route-4
   * - WNS / TNS at SS, ``func`` (ps)
     - +25.4 / 0
     - +11.0 / 0
   * - hold at SS / FF, ``func`` (ps)
     - +18.6 / +5.8
     - +25.0 / +5.7
   * - ``core_clk`` insertion mean, latest, skew (ps)
     - 327.2, 338.9, 27.1
     - 303.6, 316.1, 23.6
   * - ``cfg_clk`` insertion, after ``core_clk`` (ps)
     - 385.9, +58.7
     - 404.5, +100.8
   * - SRAM offsets within 20 ps of plan
     - 11 of 11
     - 10 of 11
   * - hold buffers, SLVT cells
     - 3.52%, 2.98%
     - 3.95%, 4.14%

The trunk costs ``cfg_clk`` 42 ps against ``core_clk`` and leaves the
high staging SRAM, 150 um from the root at the north-east corner, at -48.7 ps
against -100 ps. The path it serves has 580 ps of slack.

A run with ``--only slack,electrical,clocks,drc,routing`` on route-4 passed
``electrical``, ``clocks`` (the divider's pin now meets 60 ps), ``drc`` and
``routing``, and ``func`` setup at +38.0 ps. Shift mode still fails::

  removal/shift/SS: -0.13568 ns, cfg_rst_n to u_cfg_reset.stage2/RESETN; 8 of 8 endpoints miss
  hold/shift/SS: -0.083585 ns, scan_in[13] to u_lane3.u_fifo.g_entry[5].word[60]/SI; 5 of 36716 endpoints miss

The removal misses need a shift-mode rule for the reset ports, since delay on
them would break their functional bound. An earlier run with ``--only`` on
the layout before the trunk, stopped once its ``ir`` had reported, passed
``structure`` (with the two ``[[allow]]`` entries), ``grid``, ``power`` and
``ir``, at 0.55% drop on VDD (3.47 mV) and
0.51% on VSS (3.20 mV), with the pad model of ``[power]`` (points along the
M9 straps under 16 um pads, one a rail every 50 um) and the macro powers of
the limits.
