Integration
===========

Loggia-MDI is delivered as one hard macro, ``loggia_mdi``, for the NIC top level. This
document tells you what you receive and what the top level must provide. The ports and
registers are in :doc:`interface`, and the floorplan, clocks and power grid behind them
in :doc:`specification`.

Hand-off views
--------------

``make handoff`` builds the views from the finished layout into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - final layout, with the 11 SRAM macros referenced by name
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and the supply straps
   * - Liberty
     - one timing model per corner, slow (SS, 0.63 V, 100 C) and fast (FF), with the
       block's insertion delays on the port paths
   * - netlist
     - final Verilog netlist, scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block, per corner
   * - SDC
     - constraints of the functional mode and the shift mode
   * - skew schedule
     - the scheduled macro clock offsets, ``constraints/skew_schedule.tsv``, as in
       :doc:`specification`

Each view must come from the signed-off run. The block is accepted when these match that
run and the NIC top level has accepted the abstract.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - the four MAC receive ports, one quarter of the edge each, ``rx0`` at the north end
       to ``rx3`` at the south end; ``mac_clk``, ``mac_rst_n``
   * - east
     - the stash port, ``stash_data[511:256]`` and ``stash_parity[15:8]`` in the north
       half, ``stash_data[255:0]`` and ``stash_parity[7:0]`` in the south half
   * - south
     - AXI4-Lite, ``axil_irq``, ``core_clk``, ``core_rst_n``, ``cfg_clk_out``,
       ``cfg_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

Place the MAC next to the west edge, and route the stash port from the east edge toward
the core complex.

Clocks
------

Drive ``core_clk`` from the chip PLL and ``mac_clk`` from the MAC. The two are
asynchronous, and the block synchronizes between them. Both must run whenever
``core_rst_n`` or ``mac_rst_n`` is asserted, because each of those resets clears logic
in both domains. ``scan_clk`` is needed only for scan shift.

The block makes ``cfg_clk`` itself and drives it out on ``cfg_clk_out``. Clock the
AXI4-Lite master from that pin. The AXI4-Lite budgets in :doc:`interface` count from the
edge at the ``cfg_clk_out`` pin, so the master's clock wire from that pin, its
clock-to-output delay and the wires to the block's inputs must fit within the input
budget, and the wires from the block's outputs and the master's setup time within the
output budget.

The MAC and stash budgets count from the mean clock arrival at the block's port
registers, which the Liberty models carry as insertion delay. Balance the clock of the
MAC's and the L2's own port registers to that arrival.

Resets
------

The three resets are asynchronous and active low, and each is synchronized inside the
block. Their minimum lengths are in :doc:`interface`. A typical start is this:

1. Assert all three resets with ``core_clk`` and ``mac_clk`` running, and hold them for
   at least the longest minimum.
2. Release them, in any order.
3. Wait until ``STATUS.sweep_done`` reads 1.
4. Set the session bases, the filter entries and the rings, then set ``CONTROL.enable``.

A core reset clears the rings and the tables, so repeat steps 3 and 4 after it. A
configuration reset clears ``CONTROL``, the session bases and the interrupt enables, so
repeat step 4 for those. Reset the AXI4-Lite master's side together with ``cfg_rst_n``,
because a transfer in flight is lost.

Scan
----

In shift mode drive ``test_mode`` and ``scan_en`` high, and shift on ``scan_clk``
through the chains from ``scan_in`` to ``scan_out``. Each chain holds the flops of one
clock domain. The reset synchronizers are bypassed in test mode, so the reset ports
drive the resets directly. Hold ``test_mode`` and ``scan_en`` low in functional use. The
SRAMs are not in the chains.

Power
-----

The supply pins are ``VDD`` and ``VSS``, on the block's top straps on M9. Connect the
chip grid to them at the spacing and width that the power grid section of
:doc:`specification` gives, because the block's drop is computed with those connections.

The block's static IR-drop limit in :doc:`specification` is its own share, counted from
those connections. The chip's drop from its supply to the connections comes on top of
it, since the drops of the two levels add. The chip's budget for a cell inside the block
must therefore allow for both, and the chip grid must keep its own drop at the
connections within what is left.

Not yet delivered
-----------------

None of the views has been delivered. The layout is routed and ``make handoff`` builds
every view from it, but routing and sign-off are still in progress:

- The routed database of run ``route-3`` was built before the RTL of commit 47b05f5, so
  its views do not match the current RTL.
- No sign-off run has passed, and the static IR drop has not been computed.
- The outline is not fixed until RTL freeze, which has not been declared.
- The NIC top level has not accepted the abstract.

Open review case S2 in :doc:`design_review` can still change the lane buffering and so
the area.
