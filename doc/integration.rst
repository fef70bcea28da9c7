Integration
===========

Loggia-MDI is delivered as one hard block, ``loggia_mdi``, for the NIC top level. Its
outline is 239.328 x 186.570 um, and it holds 11 SRAM macros. This guide tells you what
you receive, how to read each view, and what your top level must provide. The ports and
registers are specified in :doc:`interface`, and the floorplan, clocks and power grid
behind them in :doc:`specification`.

The figures in this guide were measured on the layout of release 1.1 (layout sources of
commit b320553, whole sign-off run signoff-7), from which the views were written. That
run ended SIGNOFF PASS, and every project script passed in it. Release 1.3 adds spare
cells to both grades (see `Spare cells`_). Its views come from the layout sources of
commit e3e0da7, signed off by the run signoff-12, and the figures of the sections before
`Spare cells`_ were not measured again on its layouts unless a section says so. The
README gives the figures of every configuration of release 1.7 (see `Release 1.7`_).

Hand-off views
--------------

``make handoff`` builds the views from the finished layout into ``build/handoff/``.
``make views`` then copies the LEF and the two Liberty models into ``views/``, where they
are kept in the repository. Each of these three files begins with a line that names the
commit of the layout sources that wrote it, and every whole sign-off run checks that the
committed copies equal the rebuilt ones. The GDS, the netlist and the SPEF are not kept
in the repository and are rebuilt by make.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - view
     - file in ``build/handoff/``
     - how to read it
   * - GDS
     - ``loggia_mdi.gds``
     - Top cell ``loggia_mdi``. The standard cells carry the kit's own layouts. The SRAM
       macros are empty cells named ``fakeram_256x64`` and ``fakeram7_64x256``, because
       the kit has no layout for them, and you replace them with the memories' layouts.
       The pin shapes are also drawn on their layer's drawing datatype, so that a wire
       from the top meets metal at each pin.
   * - LEF
     - ``loggia_mdi.lef``
     - Abstract of class BLOCK. Signal pins are on M4 (west and east edges) and M5
       (south edge). ``VDD`` and ``VSS`` are the M9 straps. Obstructions cover the
       whole outline on M1 to M9 (see `Keep-outs`_).
   * - Liberty
     - ``loggia_mdi_slow.lib``, ``loggia_mdi_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and at FF (0.77 V,
       0 C), written from the routed block with its extracted wires, one corner at a
       time. See `Reading the timing models`_.
   * - netlist
     - ``loggia_mdi.v``
     - Final Verilog netlist with the scan chains stitched, without fill cells and
       without supply connections.
   * - SPEF
     - ``loggia_mdi_slow.spef``, ``loggia_mdi_fast.spef``
     - Parasitics extracted from the routed wires with the kit's rules, under the
       netlist's names. Because ASAP7 has one set of extraction rules, the two files
       hold the same values and differ only in rounding and order.
   * - SDC
     - ``func.sdc``, ``shift.sdc``, ``loggia_mdi_views.sdc``
     - The block's constraints of the functional and the shift mode, as sign-off reads
       them, and the functional ones without driving cells, from which the models were
       written. The functional files give the budgets and bounds of the grade's period
       as numbers. All three source the SDC procedures of the sign-off command for their
       port budgets and read only where that command is installed.
   * - skew schedule
     - ``skew_schedule.tsv``, ``loggia_mdi_skew_slow.tsv``, ``loggia_mdi_skew_fast.tsv``
     - The plan, and the schedule as built at each corner. A built file gives the mean
       arrival at the registers of each clock, then each scheduled macro with its
       arrival, its offset from that mean, the plan and the path served, in ps. Its last
       row places the ``cfg_clk`` registers against the ``core_clk`` registers.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold arcs of the models include the 5% derates of sign-off. The delay arcs
(clock to output and the forwarded clock) do not. Derate the block's instance as you
derate your own cells.

The AXI4-Lite arcs refer to ``core_clk``, and the model holds no clock of its own on
``cfg_clk_out``. It gives that pin a rising-edge arc from ``core_clk`` instead, with a
table for 1 to 40 fF of load outside the pin. Define a generated clock on the block's
``cfg_clk_out`` pin, ``core_clk`` divided by two, and a multicycle of 2 for setup and 1
for hold between that clock and ``core_clk``, because every second ``core_clk`` edge is
an edge of ``cfg_clk_out``. These are the lines of the project's abstract check, with an
example instance name and ``core_clk`` defined on the top's port of that name::

   create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 2 \
     [get_pins u_loggia_mdi/cfg_clk_out]
   set_timing_derate -early 0.95 -cell_delay [get_cells u_loggia_mdi]
   set_timing_derate -late 1.05 -cell_delay [get_cells u_loggia_mdi]
   set_multicycle_path 2 -setup -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
   set_multicycle_path 1 -hold -end -from [get_clocks cfg_clk_out] -to [get_clocks core_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]
   set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks cfg_clk_out]

The AXI4-Lite paths share part of the block's clock tree with ``cfg_clk_out``, and your
timer cannot remove that shared pessimism across the model. The arcs of the AXI4-Lite
inputs have it taken off. The outputs keep it, because taking it off would put their
early delay after their late one. Your slack on the AXI4-Lite outputs is therefore up to
54.2 ps smaller at SS and 32.0 ps smaller at FF than the block's own.

The model writer leaves out every exception with ``-to`` or ``-through``. The reset
ports and the scan ports therefore have ordinary arcs in the models, in place of the
block's 940 ps bound on the resets and its bounds on the scan crossings, and these arcs
can be tighter than what sign-off checked. The resets are asynchronous inputs that the
block synchronizes, so drive them as such. Ports with no arc are ``test_mode``,
``scan_en`` and ``scan_clk`` (static or shift only), ``axil_awaddr[1:0]`` and
``axil_araddr[1:0]`` (not read) and ``axil_bresp`` and ``axil_rresp`` (tied to OKAY).

The clock-tree path tables of the clock pins are not the register arrival that the
budgets count from. For balancing, use the mean register arrivals of the skew files (see
`Port budgets and the mean arrival`_).

Placement and pins
------------------

Place the block unrotated (R0), with the MAC beside the west edge and the route to the
core complex leaving the east edge. The signal pins are 0.024 um wide and 0.084 um deep
at the outline. They lie on the platform's routing tracks when the block's origin is a
multiple of 2.88 um in x and 8.64 um in y. The north edge has no pins.

Positions are measured from the block's south-west corner to the centre of each pin,
along y on the west and east edges and along x on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 32

   * - edge
     - layer
     - pins
     - position (um)
   * - west
     - M4
     - ``rx0_*`` (143 pins)
     - 137.3 to 150.9
   * - west
     - M4
     - ``rx1_*`` (143 pins)
     - 98.3 to 126.3
   * - west
     - M4
     - ``rx2_*`` (143 pins)
     - 70.1 to 93.2
   * - west
     - M4
     - ``rx3_*`` (143 pins)
     - 35.5 to 49.3
   * - west
     - M4
     - ``mac_clk``, ``mac_rst_n``
     - 39.2, 35.4
   * - east
     - M4
     - ``stash_data[511:256]``
     - 128.6 to 153.0
   * - east
     - M4
     - ``stash_parity[15:8]``
     - 93.3 to 94.0
   * - east
     - M4
     - ``stash_parity[7:0]``
     - 84.7 to 87.9
   * - east
     - M4
     - ``stash_valid``, ``stash_ready``
     - 75.4, 75.5
   * - east
     - M4
     - ``stash_addr[33:0]``, ``stash_addr_parity[1:0]``
     - 54.8 to 59.9
   * - east
     - M4
     - ``stash_data[255:0]``
     - 5.5 to 30.0
   * - south
     - M5
     - ``axil_*`` and ``axil_irq`` (115 pins)
     - 2.0 to 119.4
   * - south
     - M5
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``test_mode``, ``cfg_rst_n``
     - 61.4 to 63.4
   * - south
     - M5
     - ``cfg_clk_out``
     - 79.9
   * - south
     - M5
     - ``scan_out[15:0]``
     - 100.6 to 120.1
   * - south
     - M5
     - ``scan_en``
     - 135.4
   * - south
     - M5
     - ``scan_in[3:0]``, ``scan_in[15:10]``
     - 2.4 to 3.3
   * - south
     - M5
     - ``scan_in[9:4]``
     - 236.7 to 237.2

The block's constraints drive each MAC, stash and AXI4-Lite input with a
``BUFx2_ASAP7_75t_R`` and every other input with a ``BUFx4_ASAP7_75t_R``, and put 5 fF
on each output (10 fF on the stash outputs). The models take your own drivers and loads.

Clocks
------

Drive ``core_clk`` from the chip PLL and ``mac_clk`` from the MAC. The two are
asynchronous, and the block synchronizes between them. Both must run while
``core_rst_n`` or ``mac_rst_n`` is asserted, because each of these resets clears logic in
both domains. ``scan_clk`` is needed only in shift mode.

The insertion delay below is the latest arrival at a register from the block's clock
pin, as the project's clock report measures it under the block's functional constraints.
Skew outside the schedule is 22.5, 12.4 and 3.3 ps at SS on ``core_clk``, ``mac_clk`` and
``cfg_clk``, against a limit of 80 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 16 16 18

   * - clock
     - pin
     - period
     - insertion at SS
     - insertion at FF
     - limit
   * - ``core_clk``
     - input, south
     - 941 ps
     - 302.1 ps
     - 191.5 ps
     - 350 ps
   * - ``mac_clk``
     - input, west
     - 2,560 ps
     - 235.3 ps
     - 149.5 ps
     - 350 ps
   * - ``cfg_clk``
     - none, ``core_clk`` divided by two inside
     - 1,882 ps
     - 311.6 ps
     - 181.8 ps
     - 420 ps, divider included
   * - ``cfg_clk_out``
     - output, south
     - 1,882 ps
     - 315.5 to 334.6 ps
     - 185.4 to 195.5 ps
     - none
   * - ``scan_clk``
     - input, south
     - 10 ns
     - not measured
     - not measured
     - none

The ``cfg_clk_out`` row gives the rising edge at the pin after the ``core_clk`` edge,
early to late, from the model's arc at 5 fF without derates. With the derates of
`Reading the timing models`_, the abstract check (see `Checks on the views`_) times that
edge at 301.0 to 353.2 ps at SS and 176.9 to 206.4 ps at FF.

Port budgets and the mean arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC and stash budgets count from the mean clock arrival at the block's registers.
Balance the clocks of your MAC and L2 port registers to that arrival. The skew files give
it as the models see it, counted from the edge at the block's clock pin with an ideal
slew there, and the delay of your own clock driver comes on top. The flow's clock report,
which measures the insertion delays above, includes the driving cell that the block's
constraints put on each clock port. It reads about 11 ps more at SS and 5 ps more at FF
on the same tree (a mean of 292.8 ps on ``core_clk`` at SS).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mean register arrival, skew files
     - SS
     - FF
   * - ``core_clk``
     - 282.0 ps
     - 176.9 ps
   * - ``mac_clk``
     - 219.6 ps
     - 135.8 ps
   * - ``cfg_clk``
     - 299.4 ps
     - 175.7 ps

Forwarded clock
~~~~~~~~~~~~~~~

The block divides ``core_clk`` by two and drives the result out on ``cfg_clk_out``. Clock
the AXI4-Lite master from that pin. The AXI4-Lite budgets of 850 ps each way count from
the edge at the pin, and the block's own insertion delay does not reduce them. Your clock
wire to the master, the master's clock-to-output delay and the wires to the block's
inputs must fit in 850 ps. The wires from the block's outputs and the master's setup time
must fit in 850 ps as well, since the block's outputs are valid at its pins at most
1,032 ps after the edge.

``cfg_clk_out`` keeps running through a configuration reset. It stops low two
``core_clk`` cycles after the synchronized core reset and restarts after it. In test mode
it carries ``scan_clk``.

Skew schedule
~~~~~~~~~~~~~

The schedule moves only macro clock pins, and only earlier. Port registers are never
moved. Each offset is counted from the mean arrival at the ``core_clk`` registers, and
the figures achieved are those of the skew files.

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 15 15

   * - sinks
     - plan
     - path served
     - achieved at SS
     - achieved at FF
   * - ``u_filter.u_way0_bank0``
     - -100 ps
     - way read, bank mux and tag compare into the hit register
     - -93.7 ps
     - -57.9 ps
   * - ``u_filter.u_way0_bank1``
     - -100 ps
     - as above
     - -94.9 ps
     - -59.0 ps
   * - ``u_filter.u_way1_bank0``
     - -100 ps
     - as above
     - -92.2 ps
     - -56.7 ps
   * - ``u_filter.u_way1_bank1``
     - -100 ps
     - as above
     - -91.4 ps
     - -55.9 ps
   * - ``u_filter.u_way2_bank0``
     - -100 ps
     - as above
     - -96.9 ps
     - -62.7 ps
   * - ``u_filter.u_way2_bank1``
     - -100 ps
     - as above
     - -98.7 ps
     - -64.2 ps
   * - ``u_filter.u_way3_bank0``
     - -100 ps
     - as above
     - -99.8 ps
     - -62.7 ps
   * - ``u_filter.u_way3_bank1``
     - -100 ps
     - as above
     - -101.6 ps
     - -63.7 ps
   * - ``u_arbiter.u_table``
     - -60 ps
     - entry read, forwarding mux, parity check and sequence difference into the entry
       registers
     - -59.3 ps
     - -36.3 ps
   * - ``u_stage.u_high``
     - -100 ps
     - 512-bit line read to the stash output registers at the east edge
     - -94.3 ps
     - -45.0 ps
   * - ``u_stage.u_low``
     - -100 ps
     - as above
     - -99.1 ps
     - -54.0 ps
   * - ``cfg_clk`` registers
     - 0 ps
     - ``core_clk`` to ``cfg_clk`` and back, timed at one core period
     - +17.4 ps
     - -1.2 ps

The offsets are planned at SS, where the setup targets stand. There every SRAM lies
within 20 ps of its plan: the ECO stage trims a tap that routing left more than 10 ps
off. At FF the whole tree is faster, the offsets shrink with
it, and only their bound of 150 ps applies. The ``cfg_clk`` registers land 17.4 ps after
the ``core_clk`` registers at SS and 1.2 ps before them at FF, within 20 ps of the plan of
0. The divider takes ``core_clk`` through a clock mux of its own beside the ``core_clk``
port, so the divided clock starts at the port buffer, as ``core_clk`` does, and not at
the root of the ``core_clk`` tree in the centre.

Resets
------

The three resets are active low and asserted asynchronously, and each is released
through a synchronizer in its own domain. What each reset alone does to the other
domains is given in the Resets section of :doc:`interface`, and so are these minimum
lengths.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``mac_clk`` cycles, whichever is longer
   * - ``mac_rst_n``
     - 4 ``mac_clk`` cycles and 16 ``core_clk`` cycles, whichever is longer
   * - ``cfg_rst_n``
     - 8 ``cfg_clk_out`` cycles

``cfg_clk_out`` does not run during a core reset. When you assert ``cfg_rst_n`` together
with ``core_rst_n``, hold both for the longer minimum, and the configuration logic
completes its reset in the first ``cfg_clk_out`` cycles after the clock restarts. The
interface sets no order for the releases. A start from power-up goes as follows:

1. With ``core_clk`` and ``mac_clk`` running, assert all three resets.
2. Hold them for at least 16 ``core_clk`` cycles (15.1 ns). This is the longest of the
   three minimum lengths, since 4 ``mac_clk`` cycles take 10.2 ns and 8 ``cfg_clk_out``
   cycles 15.1 ns.
3. Release them.
4. Wait until ``STATUS.sweep_done`` reads 1. The clear sweep of the tables takes 256
   ``core_clk`` cycles, and the lanes discard frames until it ends.
5. Write the session bases, the filter entries and the rings, then set
   ``CONTROL.enable``.

A core reset alone clears the rings and sweeps the tables, and keeps the configuration
registers. After it, repeat steps 4 and 5 for the filter entries and the rings. A
configuration reset alone returns ``CONTROL``, the session bases and the interrupt
enables to 0, and you write them again. A MAC reset alone needs no writes. Each lane then
discards beats up to and including the next ``tlast`` and receives normally from the
following frame.

Scan
----

The design has full scan with 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. No chain crosses a clock domain, and none needs a lockup latch. The SRAMs
are not in the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - domain
     - chains
     - flops per chain
   * - ``mac_clk``
     - 0, 11, 12, 14, 15
     - 1,336
   * - ``core_clk``
     - 2 to 10, 13
     - 1,391 or 1,392
   * - ``cfg_clk``
     - 1
     - 216

To shift, drive ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at 100 MHz, the
rate at which shift mode was timed. The scan ports have 4.0 ns of input and output budget
against ``scan_clk`` in shift mode. Hold the three resets high while you shift, because
in test mode the reset synchronizers are bypassed and the reset ports reach the flops
directly. After a test, assert all three resets before functional use, since the SRAMs
hold random data and the configuration logic holds the last pattern. The core reset
starts the sweep that clears the SRAMs.

In functional use hold ``test_mode`` and ``scan_en`` low. No scan input then reaches any
state, which the equivalence check of the stitched netlist against the RTL shows. The
scan ports are still timed in functional mode. The scan inputs are timed against
``mac_clk`` with 470 ps of input delay, so they reach the ``mac_clk`` chains as ordinary
paths and the ``core_clk`` and ``cfg_clk`` chains as crossings bounded to 940 ps. The
scan outputs are timed against ``core_clk`` with 515 ps of output delay.

Power
-----

Connection points
~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps, 1.6 um wide and running from y = 5.391 um to
y = 181.179 um. There are 21 for each rail, at a pitch of 10.8 um, with ``VSS`` centred
at x = 7.4 + 10.8 k um and ``VDD`` at x = 12.8 + 10.8 k um (k = 0 to 20).

The block's IR drop was computed with the chip grid joining it at pads about 16 um wide,
centred at x = 12.5 + 25 i um and y = 12.5 + 25 j um (i = 0 to 8, j = 0 to 6), with
``VDD`` where i + j is even and ``VSS`` where it is odd. Each rail thus has a connection
every 50 um, 32 pads for ``VDD`` and 31 for ``VSS``. Each pad joins every strap of its
rail within 8 um of its centre. Join the chip grid at these points or more densely,
because the block's result holds only for them.

Keep-outs
~~~~~~~~~

The LEF obstructs the whole outline on M1 to M9. Your signal routing must go round the
block and reach its pins from outside the outline. Only the Pad layer may cross the
block, and it carries your grid down onto the M9 straps through V9 vias.

IR budget
~~~~~~~~~

The block was held to a static IR drop of 2% per rail at SS (12.6 mV at 0.63 V), counted
from the connection points above with ideal supplies there. That limit was applied at the
block level alone, and the chip's drop from its supply to those points adds to the
block's drop. Share the chip's budget out between the two levels. Allot the block a part
that covers its measured drop, and keep your grid's drop at the connection points within
the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - static IR drop at SS, signoff-7
     - ``VDD``
     - ``VSS``
   * - worst drop
     - 0.64% (4.0 mV)
     - 0.54% (3.4 mV)
   * - limit at the block level
     - 2% (12.6 mV)
     - 2% (12.6 mV)

The total power in that run was 68.1 mW, with each ``sram_256x64`` taken as 2.0 mW and
each ``sram_64x256`` as 3.0 mW. These macro powers are estimates, and so is the drop.

Checks on the views
-------------------

``make liberty-check`` compares every port's setup, hold and clock-to-output arcs, and
the forwarded clock, in each model with flat timing of the routed block under the same
constraints, and fails on a difference above 1% or 2 ps. ``make abstract-check`` places
the block from its LEF in an empty die, puts top pins on the edges given above, routes
every signal pin on M2 to M7, and feeds the supply pins from a top grid. It then times
each model with the top's own registers standing in for the MAC, the L2 stash and the
AXI4-Lite master, balanced to the mean arrivals, and requires setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - check
     - result
   * - arcs of the model against flat timing
     - 2,561 a corner, the same in both
   * - setup arcs, worst difference
     - -0.06 ps at SS and -0.12 ps at FF (``mac_rst_n``)
   * - hold arcs, worst difference
     - -0.01 ps at SS and at FF
   * - clock-to-output arcs, worst difference
     - +0.58 ps at SS (``axil_rdata[3]``) and +0.40 ps at FF (``axil_rdata[11]``)
   * - forwarded clock, difference
     - 0.00 ps at SS and at FF
   * - pins on their edge and on the top's tracks
     - 1,294 pin shapes
   * - routing in the top
     - 1,300 nets routed, no DRC violation, no open, no top wire inside the block
   * - supply straps reached from the top grid
     - 42 of 42
   * - worst setup slack at SS (AXI4-Lite, MAC, stash)
     - +533.0, +1,297.6, +104.4 ps
   * - worst hold slack at FF (AXI4-Lite, MAC, stash)
     - +18.9, +18.9, +28.9 ps

The 1.25 GHz grade
------------------

A second speed grade, ``loggia_mdi_1250``, runs the same RTL with ``core_clk`` at 800 ps
and ``cfg_clk`` at 1,600 ps. ``mac_clk`` and ``scan_clk`` are unchanged. The grade keeps
the outline, the pins, the macro placement, the power grid and its connection points of
release 1.1, so a top level can take either grade with one floorplan: the grade's LEF
equals that of release 1.1 apart from its header line. Every section above applies to
the grade, with the figures of this section in place of those of release 1.1.

To take the grade, read its views in place of release 1.1's. ``make handoff-1250`` builds
them into ``build/handoff_1250/``, and ``views/`` keeps its LEF and Liberty models. Their
header names the commit of the grade's layout sources.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - release 1.1
     - grade 1250
   * - LEF
     - ``loggia_mdi.lef``
     - ``loggia_mdi_1250.lef``, the same pins, straps and obstructions
   * - Liberty
     - ``loggia_mdi_slow.lib``, ``loggia_mdi_fast.lib``
     - ``loggia_mdi_1250_slow.lib``, ``loggia_mdi_1250_fast.lib``
   * - GDS, netlist, SPEF
     - ``loggia_mdi.gds``, ``loggia_mdi.v``, ``loggia_mdi_slow.spef`` and so on
     - ``loggia_mdi_1250.gds``, ``loggia_mdi_1250.v``, ``loggia_mdi_1250_slow.spef`` and
       so on
   * - SDC
     - ``func.sdc`` with the budgets at 941 ps
     - ``func.sdc`` with the budgets at 800 ps; ``shift.sdc`` is the same
   * - skew schedule
     - ``skew_schedule.tsv``
     - ``skew_schedule_1250.tsv`` and the grade's built files

What differs is timing. The budgets of the grade keep their share of their own clock's
period, and the ports with no stated budget keep the on-block room of release 1.1 under
the one-period bound.

.. list-table::
   :header-rows: 1

   * - budget
     - release 1.1 (941 ps)
     - grade 1250 (800 ps)
   * - MAC inputs (``mac_clk``, 2560 ps)
     - 1020 ps
     - 1020 ps
   * - stash outputs, ``stash_ready``
     - 515 ps, 470 ps
     - 440 ps, 400 ps
   * - AXI4-Lite, each way from ``cfg_clk_out``
     - 850 ps
     - 720 ps
   * - resets and scan inputs, scan outputs
     - 470 ps, 515 ps
     - 330 ps, 375 ps
   * - every ``set_max_delay`` bound
     - 940 ps
     - 800 ps

The clocks of the grade, from the clock report and the skew files of its layout (layout
sources of commit bff9f16, whole sign-off run grade-so-2, which ended SIGNOFF PASS with
every project script passing):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.1, SS
     - release 1.1, FF
     - grade 1250, SS
     - grade 1250, FF
   * - ``core_clk`` insertion, skew
     - 302.1, 22.5 ps
     - 191.5, 21.8 ps
     - 312.5, 24.4 ps
     - 197.4, 18.7 ps
   * - ``mac_clk`` insertion, skew
     - 235.3, 12.4 ps
     - 149.5, 15.3 ps
     - 241.9, 15.0 ps
     - 151.1, 14.5 ps
   * - ``cfg_clk`` insertion, skew
     - 311.6, 3.3 ps
     - 181.8, 2.6 ps
     - 307.3, 2.1 ps
     - 181.2, 2.4 ps
   * - mean register arrival in the skew files, ``core_clk``, ``mac_clk``, ``cfg_clk``
     - 282.0, 219.6, 299.4 ps
     - 176.9, 135.8, 175.7 ps
     - 288.9, 225.6, 294.4 ps
     - 182.3, 140.7, 174.9 ps
   * - ``cfg_clk`` registers against ``core_clk`` (plan 0)
     - +17.4 ps
     - -1.2 ps
     - +5.5 ps
     - -7.4 ps

The grade's schedule differs from release 1.1's in one row. The channel table's tap is
planned at -30 ps in place of -60 ps, because the lane requests into the table's address
and enable pins are the grade's tighter paths at that macro. Achieved at SS, the eight
filter taps lie at -94.6 to -99.0 ps, the table at -38.4 ps and the two staging taps at
-97.8 and -94.6 ps, each within 20 ps of its plan. At FF the offsets shrink as in release
1.1 (filter taps -59.0 to -63.6 ps, table -27.2 ps, staging taps -50.9 and -57.9 ps).

The scan ports and the chains' lengths are those of ``loggia_mdi``, but chains are
stitched after placement, so each grade's flops lie in their own order, and the domains of
chains 13 and 14 follow the placement. In release 1.8 both grades have the same domain in
each chain (13 a ``core_clk`` chain, 14 a ``mac_clk`` chain), which release 1.7 had the
other way round in the grade. Generate patterns from the netlist of the grade that you
take.

The grade's SRAM powers in the IR budget are 2.36 and 3.53 mW, scaled from those of
release 1.1 with the clock.

The checks on the grade's views in grade-so-2 passed as those of release 1.1 did. The
Liberty models agree with flat timing within 0.62 ps on every arc. In the stand-in top,
the abstract routed with no violation, and the models timed as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - ``cfg_clk_out`` edge after ``core_clk``, derates included
     - 295.5 to 347.6 ps
     - 176.2 to 205.8 ps
   * - worst setup slack (AXI4-Lite, MAC, stash)
     - +256.1, +1,286.9, +13.0 ps
     - not judged
   * - worst hold slack (AXI4-Lite, MAC, stash)
     - not judged
     - +18.6, +24.2, +32.0 ps

Spare cells
-----------

From release 1.3 both grades carry 72 clusters of spare cells, at the same positions in
both, for a later fix made in the metal and via layers alone. Their mix, ties and
placement are given in :doc:`specification`. For the top level they change little:

- The LEF is unchanged apart from its header, because the spares lie inside the
  outline under the same obstructions.
- The netlist, the GDS and the SPEF hold the spare instances, named ``spare_*``. Every
  input is tied to the cluster's own tie cell and every output is open, so they add no
  path and no timing arc to the models. Each spare flop is a sink of the ``core_clk``
  tree, 72 sinks among about 13,700.
- The spares take 109.2 um² of cell area, 0.27 points of utilization. Their leakage is
  part of the block's power, and they do not switch.
- A functional equivalence check of the netlist against the RTL sees the spares as
  logic that the RTL lacks. Their outputs drive nothing, so they change no output.
- A metal-only fix keeps the base layers, pins and outline of release 1.3. The LEF and
  the pins stay as they are, and the models and the SPEF are written again from the
  fixed layout.

Metal-only fix of release 1.4
-----------------------------

Release 1.4 is a metal-only fix of release 1.3 in both grades. It adds the staging
buffer's ``line_dropped`` flag, its interrupt on ``IRQ_STATUS`` bit 6, and the metal
revision 0x02 in the identifier (:doc:`interface`). For the chip:

- The base layers of release 1.3 stay: the same cells in the same places, fill
  included, and the same pins, outline and clock tree. Only the metal and via shapes of
  42 nets (1.0625 GHz) and 39 nets (1.25 GHz) change: wires on M2 to M7, vias V1 to V6,
  and M1 only under the vias that land on cell pins. A chip that has
  base masks of release 1.3 takes release 1.4 with new metal and via masks alone.
- The LEF has the same pins, shapes and obstructions as release 1.1's. Only the order
  of the pins in the file differs: the supply pins come first, since the fixed layout
  is read back from its DEF.
- The netlist, the GDS, the SPEF and the Liberty models of both corners are written
  again from the fixed layouts, with the file names ``loggia_mdi_eco1`` and
  ``loggia_mdi_1250_eco1``. Only the clock-to-output arcs of ``axil_rdata`` change, by
  at most 1.8 ps at SS and 0.7 ps at FF at 1.0625 GHz and 3.9 and 1.5 ps in the 1.25 GHz
  grade, from the read terms and the new wires beside them. The skew schedule and the
  SDC are those of release 1.3.
- Software tells the releases apart by ``ID`` (0x4D444901 or 0x4D444902). A driver
  that polled "lines dropped while full" can enable ``IRQ_ENABLE`` bit 6 instead and
  clear the flag by writing 1 to bit 0 of 0x0310. On release 1.3 those writes are
  ignored and the register reads 0.
- Used spare cells keep their ``spare_*`` names. The fixed netlist holds a register
  under the name ``spare_27_flop`` (1.0625 GHz) or ``spare_25_flop`` (1.25 GHz) where the
  RTL has ``u_stage.line_dropped``. A formal check of the netlist against the RTL must
  pair the two by function, or be told the pair.
- The flag's flop is in a ``core_clk`` scan chain, which grows by one flop and changes
  its inversion count. A test program of release 1.3 must take the new chain length.

The 16-queue derivative
-----------------------

``loggia_mdi_q16`` is a derivative with 16 receive rings for a host that pins 16 cores,
built as a new layout in all layers at 1.0625 GHz (:doc:`specification`, section on the
derivative). Its views are those of ``loggia_mdi`` under the name ``loggia_mdi_q16``:
``make handoff-q16`` writes them into ``build/handoff_q16/``, and ``views/`` keeps
``loggia_mdi_q16.lef``, ``loggia_mdi_q16_slow.lib`` and ``loggia_mdi_q16_fast.lib``,
whose header names the commit of its layout sources. Ports, budgets, clocks,
modes, pin layers and the reading of each view are as for ``loggia_mdi``. What differs
from release 1.4 for the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - ``loggia_mdi``, release 1.4
     - ``loggia_mdi_q16``
   * - outline
     - 239.328 x 186.570 um, 44,651 um²
     - 244.836 x 190.890 um, 46,737 um²
   * - core
     - 651 rows of 4,232 sites
     - 667 rows of 4,334 sites
   * - pins
     - release 1.1's positions
     - release 1.1's edges, layers and order, each moved along its edge in proportion
       to the core and put on the next free track: at most 3.6 um on the west edge,
       3.65 um on the east edge and 5.6 um on the south edge
   * - macros
     - 11, in two rows
     - the same macros, rows and orientations, found from the new outline
   * - ``ID`` (0x0000)
     - 0x4D444902
     - 0x4D445101 (bits 31:8 0x4D4451, metal revision 0x01)
   * - queues
     - ``NUM_QUEUES`` = 8, ring registers 0x1100 to 0x11FF
     - ``NUM_QUEUES`` = 16, ring registers 0x1100 to 0x12FF (queue q at
       0x1100 + 0x20 x q), 0x1300 and up unmapped; a line for queue 8 to 15 goes to
       its ring, 16 to 31 is an invalid queue
   * - power at SS, workload
     - 68.1 mW (release 1.3)
     - 69.2 mW (57.0 mW of it the SRAM estimates)
   * - static IR drop
     - 0.64% (release 1.3)
     - 0.70% on VDD (4.38 mV), 0.66% on VSS
   * - power connection points
     - on a 25 um checkerboard
     - the same pitch over the larger die, 376 points as before
   * - scan
     - 16 chains, one domain each
     - 16 chains, one domain each, of other lengths (21,950 flops, up to 1,670 a chain)
   * - clocks at SS, insertion on ``core_clk``, ``mac_clk``, ``cfg_clk``
     - 311.5, 237.8, 315.4 ps (release 1.3)
     - 320.0, 267.4, 304.1 ps; ``cfg_clk`` registers -0.6 ps (SS) and -12.1 ps (FF)
       from ``core_clk``

A top level that planned for ``loggia_mdi`` must leave room for the larger outline and
take the pins from the derivative's LEF. Software sees queues 8 to 15 as live rings and
tells the derivative apart by ``ID`` bits 31:8. The derivative was signed off by run
q16-so-1, and its views passed the Liberty check (worst difference 0.70 ps) and the
abstract check in the same run.

Release 1.8
-----------

Release 1.8 lays out both grades and the derivative again, in all layers, from the RTL of
release 1.7 with one mend for error lines held behind a waiting one, which
:doc:`interface` states under Frame errors. The outline, pins, macros and their
placement, power grid, clocks, budgets and scan ports of each configuration stay as in
release 1.5, and the LEF pins are the same. The base layers change, so a chip takes
release 1.8 with a full mask set. The views in ``views/`` are written from the new
layouts, with the header commit 184f406e5abe. What the chip and its software see
differently from release 1.7:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.8
   * - an error line for a ring whose free entry holds a waiting error line
     - dropped and counted in ``RING_DROPS`` when its lane placed no message line in the
       ring since its last error line for it, else held: it keeps its staging slot,
       takes no injector decision until the wait ends, and then goes ahead of every
       other line for that ring. A ring that holds lines counts as full for its other
       lines, and at most three lines are held for a ring
   * - staging slots in use
     - include the held lines, up to three for each stopped ring
   * - scan chains
     - 1,391 or 1,392 flops in each ``core_clk`` chain of both grades; chain 13 is a
       ``core_clk`` chain and 14 a ``mac_clk`` chain in both (see `Scan`_). The
       derivative has 21,950 flops in its chains
   * - ``ID`` (0x0000)
     - unchanged from release 1.7, so software cannot tell the releases apart by it

Release 1.7
-----------

Release 1.7 lays out both grades and the derivative again, in all layers, from the RTL
with the four mends of release 1.6 and a fifth for error lines owed to a full ring, all
of which :doc:`interface` states as rules. The outline, pins, macros and their
placement, power grid, clocks, budgets and scan ports of each configuration stay as in
release 1.5, and the LEF pins are the same. The base layers change, so a chip takes
release 1.7 with a full mask set, and the metal-only fix of release 1.4 does not apply
to it. The views in ``views/`` are written from the new layouts, with the header commit
ba9120ea61ff. What the chip and its software see:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.7
   * - a channel's first packets
     - the commit that makes an entry valid marks the other lane's open provisional
       pass behind it, and every sequence between, as missing, so a sequence that
       neither copy carried shows in the window and the gap flag, and a late copy of it
       passes as a fill
   * - filter lookup and staging grant within a pair
     - the lane with more messages in its two message buffers goes first, so a gap fill
       inside the bound that :doc:`interface` gives under Gap fills loses no frame,
       whatever the message lengths
   * - error lines
     - never dropped by a full staging buffer. An error line waits in its lane for a
       slot, which stalls that lane. One that finds its ring full is written to the
       ring's free entry at the tail and placed by the next head write that moves the
       head, and it holds no slot and takes no injector decision meanwhile. A write of the
       ring's base or size, or a control write that disables it, ends the wait without
       placing the line; a control write that keeps it enabled does not. A later one
       for that ring is dropped and counted in ``RING_DROPS`` when its lane has placed no
       message line there since, and otherwise keeps its slot and is held, taking no
       injector decision until the wait ends. The held lines then go ahead of every other
       line for that ring. "Lines dropped while full" never counts them
   * - a register write taken just before ``core_rst_n`` and ``cfg_rst_n`` fall together
     - never applied, so every register holds its reset value and every channel entry
       the sweep's
   * - ``ID`` (0x0000)
     - 0x4D444902 in both grades and 0x4D445101 in the derivative, as in releases 1.4
       to 1.6, so software cannot tell release 1.7 apart by it
   * - spare cells
     - 72 clusters in both grades and 77 in the derivative, all unused

Not delivered or not checked
----------------------------

- Most figures come from the clock report and the checks on the views in the whole
  sign-off run signoff-7 of this layout, which ended SIGNOFF PASS.
- No NIC top level exists in this repository, and the NIC top level has not accepted the
  abstract. The abstract check stands in for the first steps of that acceptance and does
  not claim it. Its top grid is a stand-in on the Pad layer over the block's M9 straps,
  not the NIC's grid, and its top pins and stand-in registers are not the NIC's.
- The SRAM timing views are typical only. Sign-off uses them at both corners with a 10%
  derate, which makes every path through an SRAM, and the benefit of each scheduled
  offset, an estimate. The SRAM powers, and with them the IR drop, are estimates too.
- The GDS holds no layout for the SRAMs, and the design-rule check took them as black
  boxes.
- Timing models exist only for the functional mode at SS and FF. Shift mode has no model.
  No capture mode is constrained, and capture on ``scan_clk`` is not timed.
- The models leave out the exceptions with ``-to`` or ``-through``, and keep the shared
  pessimism on the AXI4-Lite outputs (see `Reading the timing models`_).
- The scheduled offsets meet their plan at SS. At FF only their bound of 150 ps is held,
  except the ``cfg_clk`` row, which is met at both corners.
- The design-rule deck ran on 92 of the die's 456 windows, and markers in 16 rules that
  stock blocks also break were not judged. The kit has no LVS deck: the GDS's metal and
  vias were traced to the cells' pins, and no device was extracted.
- The grade's figures in the section on it come from its whole run grade-so-2 of
  release 1.2, which ended SIGNOFF PASS. In release 1.3 (signoff-12) the grade's
  design-rule markers fall in the 16 rules of release 1.1's released layout, and
  GATE.ACTIVE.S.4 no longer appears.
- The spare cells of release 1.3 serve the metal-only fix eco1 of release 1.4. The
  derivative's 77 clusters are checked by the floorplan check, the area report and its
  whole sign-off run, and no fix has used them yet.
- The kit has no antenna rules. The LEF carries no antenna data, and no antenna check
  was run.
