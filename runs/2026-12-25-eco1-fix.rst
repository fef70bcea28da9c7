Metal-only fix eco1: staging drop flag and revision 0x02
========================================================

Release 1.4 adds the staging buffer's ``line_dropped`` flag, its interrupt on
``IRQ_STATUS`` bit 6 and the identifier 0x4D444902 to both grades, in the metal and via
layers of release 1.3's layouts alone. The RTL and testbench changes are patches in
``eco/eco1/``; the reference model needs none. The fix is ``eco/eco1/fix.tcl`` on each grade's release 1.3 final
database, followed by ``flow/spare_route.tcl`` (the changed nets routed, every other net
held), ``flow/spare_splice.py`` and ``flow/spare_finish.tcl``. ``make eco-layout`` and
``make eco-layout-1250`` run them. The testbench record is
``runs/2026-12-25-eco1-bench.rst``.

Base
----

make rebuilds release 1.3's final database of each grade from the committed scripts and
checks its DEF against ``eco/eco1/base.sha256``, the hashes of the DEFs that signoff-12
signed off::

  == eco1 base build/flow/final.def against release 1.3's
  build/flow/final.def: OK
  == eco1 base build/flow_1250/final.def against release 1.3's
  build/flow_1250/final.def: OK

The netlist change
------------------

The fix found every join point by tracing from named registers, and every address decode
by its truth table over the 14 ``u_cfg.bus_word`` registers (326 nets of the 1.0625 GHz
netlist and 318 of the grade's are decided by the address alone):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - found
     - 1.0625 GHz
     - 1.25 GHz
   * - read data bus bits 0, 1, 6 (hold and merge checked, both follow it)
     - ``_066095_``, ``_066070_``, ``_066422_``
     - ``_066052_``, ``_066046_``, ``_066394_``
   * - ``irq_register`` D (delayed reset and enables in its cone)
     - ``net5376``
     - ``_054631_``
   * - decode 0x0000, reused
     - ``_056165_`` and ``~_056166_``
     - ``_047329_`` and ``~_047330_``
   * - decode 0x000C, reused
     - ``_056161_`` and ``~_056162_``
     - ``~_047271_``
   * - decode 0x0310 from bits 7:2, 9:8 and 15:10
     - ``_042237_``, ``_041119_``, ``_041371_`` and 3 gates
     - ``_047265_``, ``_025363_``, ``~net9534`` and 2 gates
   * - core reset, at ``drop_valid``
     - ``net5066``
     - ``net5321``
   * - delayed configuration reset, at ``irq_register``
     - ``net2995``
     - ``net3207``

Each gate was put on the free spare of its kind nearest the mean of its inputs' drivers
and its home (the flag's, the read data's or the interrupt's register). The distance is
from that point to the spare:

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 26 12

   * - term
     - 1.0625 GHz spare
     - um
     - 1.25 GHz spare
     - um
   * - line_dropped
     - ``spare_27_flop`` (SDFHx1)
     - 11.9
     - ``spare_25_flop`` (SDFHx1)
     - 7.8
   * - error_select_1
     - ``spare_27_nand_1`` (NAND2x1)
     - 3.0
     - ``spare_25_nand_1`` (NAND2x1)
     - 6.9
   * - error_select_2_neg
     - ``spare_27_inv_2`` (INVx2)
     - 6.4
     - (none)
     - 
   * - error_select_2b
     - ``spare_27_nor_1`` (NOR2x1)
     - 2.2
     - (none)
     - 
   * - write_one_1
     - ``spare_27_nor_0`` (NOR2x1)
     - 4.4
     - ``spare_25_nor_0`` (NOR2x1)
     - 5.6
   * - clear_1
     - ``spare_27_nand_0`` (NAND2x1)
     - 5.6
     - ``spare_25_nand_0`` (NAND2x1)
     - 4.3
   * - keep_1_neg
     - ``spare_27_inv_1`` (INVx1)
     - 8.7
     - ``spare_25_inv_2`` (INVx2)
     - 6.5
   * - keep_1b
     - ``spare_31_nor_0`` (NOR2x1)
     - 16.9
     - ``spare_29_nor_0`` (NOR2x1)
     - 15.9
   * - line_dropped_next
     - ``spare_31_oa22`` (OA22x2)
     - 8.7
     - ``spare_29_oa22`` (OA22x2)
     - 5.5
   * - line_dropped_pos
     - ``spare_25_inv_2`` (INVx2)
     - 16.9
     - ``spare_25_inv_1`` (INVx1)
     - 9.5
   * - read_0
     - ``spare_27_ao22`` (AO22x1)
     - 6.7
     - ``spare_27_ao22`` (AO22x1)
     - 9.2
   * - read_1
     - ``spare_27_oa22`` (OA22x2)
     - 5.5
     - ``spare_27_oa22`` (OA22x2)
     - 3.6
   * - status_flag_1
     - ``spare_25_nor_1`` (NOR2x1)
     - 18.5
     - ``spare_27_nor_1`` (NOR2x1)
     - 8.0
   * - read_6
     - ``spare_25_ao22`` (AO22x1)
     - 12.1
     - ``spare_25_ao22`` (AO22x1)
     - 18.4
   * - enabled_flag_1
     - ``spare_29_nor_0`` (NOR2x1)
     - 10.4
     - ``spare_29_nor_1`` (NOR2x1)
     - 12.3
   * - irq_next
     - ``spare_29_ao22`` (AO22x1)
     - 6.0
     - ``spare_29_ao22`` (AO22x1)
     - 9.5
   * - error_select_2
     - (none)
     - 
     - ``spare_25_nor_1`` (NOR2x1)
     - 7.3

The used spares by cluster are 25 (3), 27 (9), 29 (2) and 31 (2) at 1.0625 GHz, and 25
(8), 27 (3) and 29 (4) in the grade. The used spares of the 1.0625 GHz fix lie 55 to
82 um from the south edge and 72 to 96 um from the west edge, between the
configuration registers and the staging buffer's ``drop_valid``.

The changed nets are the 16 and 15 new ``eco_*`` nets, the old nets that lost or gained a
pin, and the tie nets of the used clusters: 42 at 1.0625 GHz (26 of them in the base)
and 39 in the grade (24). None is a clock net, which the fix checks.

Scan
----

The flop is stitched between two ``core_clk`` registers within 2 um of it: between
``u_filter.counters[27]`` and ``u_filter.counters[30]`` at 1.0625 GHz, and between
``u_injector.u_rings.ring_head[2][12]`` and ``ring_head[2][13]`` in the grade. Its scan
enable is the next register's. The hops meet shift hold at FF without spare buffers
(see the timing table).

Routing
-------

In a session started from the fix's DEF, every other net became special wiring of its own
shapes: 80,728 nets and 1,572,880 shapes at 1.0625 GHz, 80,015 and 1,588,546 in the
grade. The shapes of clock nets on M4 and above (27,091 and 30,543) were widened by one
spacing on each side, so that a new wire keeps twice the spacing from a clock wire, as the
tree's own rule does. The router then routed the changed nets alone, 736 and 781 um, in
about 5 s, and the splice put their wiring into the fixed DEF::

  router violations: 0 of changed nets, 42498 between held shapes alone
  router violations: 0 of changed nets, 45969 between held shapes alone

The violations between held shapes are those of the widened clock shapes with their
neighbours, which exist only in the routing session. A first routing without the widening
raised the grade's ``cfg_clk`` insertion by 1.4 ps at SS (302.4 against 301.0 ps) and its
``cfg_clk`` row by 1.0 ps, through the coupling of new wires beside the ``cfg_clk``
tree (a root net of the tree gained 1.5 fF). With the widening both grades' clock reports
lie within 0.1 ps of release 1.3's.

Wire of the changed nets by layer, from ``reports/layers.rpt`` of signoff-13 (before: the
same nets in release 1.3's DEF):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - 1.0625 GHz before
     - after
     - 1.25 GHz before
     - after
   * - M2
     - 72.5 um
     - 20.5 um
     - 64.5 um
     - 18.2 um
   * - M3
     - 130.4 um
     - 18.4 um
     - 96.8 um
     - 23.5 um
   * - M4
     - 63.4 um
     - 113.6 um
     - 44.7 um
     - 132.7 um
   * - M5
     - 70.7 um
     - 312.7 um
     - 90.5 um
     - 337.3 um
   * - M6
     - 25.6 um
     - 173.1 um
     - 9.4 um
     - 129.1 um
   * - M7
     - 29.8 um
     - 98.5 um
     - 60.1 um
     - 140.2 um
   * - VIA12
     - 260
     - 271
     - 205
     - 218
   * - VIA23
     - 225
     - 238
     - 189
     - 211
   * - VIA34
     - 87
     - 220
     - 79
     - 198
   * - VIA45
     - 19
     - 220
     - 34
     - 219
   * - VIA56
     - 12
     - 98
     - 17
     - 122
   * - VIA67
     - 6
     - 50
     - 8
     - 43

The via rows are counts. The routes climb to M5 to M7, because the held wiring fills M2 to
M4 near the cells. Sign-off's ``frozen`` check found the base layers unchanged in both
grades.

Sign-off figures
----------------

The closing run signoff-13 was ``make signoff SIGNOFF_SET=fixes SIGNOFF_FLAGS=--release``
in a fresh clone of fa459df beside the project, with ``tb/pending`` empty (2 h 2 min)::

  SIGNOFF PASS loggia_mdi_eco1: 32 passed; not applicable: antenna, levels
  loggia_mdi_eco1 passed the sign-off command and every script
  SIGNOFF PASS loggia_mdi_1250_eco1: 32 passed; not applicable: antenna, levels
  loggia_mdi_1250_eco1 passed the sign-off command and every script

The ``frozen`` check, from the 1.0625 GHz report (the grade's differs only in its count)::

  PASS  frozen       6 of 6 items passed
        ports 0 changes, clock_tree 0 changes, base_layers 0 changes, pins 0 changes,
        pin_order 0 changes, outline 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1.0625 GHz, 1.3
     - 1.0625 GHz, fix
     - 1.25 GHz, 1.3
     - 1.25 GHz, fix
   * - ``nets_rerouted``
     - 
     - 42
     - 
     - 39
   * - setup ``func`` SS, ps
     - +9.6
     - +9.6
     - +19.6
     - +19.6
   * - hold ``func`` FF, ps
     - +6.7
     - +6.7
     - +7.9
     - +7.9
   * - hold ``shift`` SS / FF, ps
     - +15.7 / +6.4
     - +16.2 / +6.7
     - +16.2 / +3.4
     - +16.2 / +3.4
   * - insertion SS ``core_clk``, ``mac_clk``, ``cfg_clk``, ps
     - 311.5, 237.8, 315.4
     - 311.6, 237.8, 315.4
     - 328.2, 250.9, 301.0
     - 328.2, 250.9, 301.0
   * - ``cfg_clk`` row SS / FF, ps
     - +15.2 / -2.2
     - +15.2 / -2.2
     - -5.2 / -13.5
     - -5.2 / -13.6
   * - utilization
     - 56.79%
     - 56.79%
     - 56.90%
     - 56.90%
   * - DRC markers in stock rules
     - 101,608
     - 101,708
     - 101,156
     - 101,220
   * - IR drop
     - 0.64%
     - 0.64%
     - 0.75%
     - 0.75%
   * - power at SS, mW
     - 68.1
     - 68.1
     - 80.0
     - 80.0
   * - Liberty check, worst
     - 0.66 ps
     - 0.66 ps
     - 0.62 ps
     - 0.63 ps

The DRC sample passed in both grades. It found 100 and 64 more markers than release 1.3 in
the stock rules, which it does not judge. Which windows hold the new wires was not
checked. The
release 1.3 figures are signoff-12's.


Timing
------

Worst slack of each group on sign-off's SPEFs of signoff-13 (``make eco-timing`` with
those SPEFs; release 1.3 on signoff-12's), in ps:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - group, mode, check
     - 1.0625 GHz, 1.3
     - 1.0625 GHz, fix
     - 1.25 GHz, 1.3
     - 1.25 GHz, fix
   * - read data and interrupt registers, ``func``, setup SS
     - +225.8
     - +129.1
     - +187.2
     - +133.3
   * - the same, hold FF
     - +65.5
     - +65.6
     - +55.1
     - +55.1
   * - into the flag, setup SS
     -
     - +190.8
     -
     - +113.5
   * - into the flag, hold FF
     -
     - +56.6
     -
     - +72.2
   * - out of the flag, setup SS
     -
     - +368.0
     -
     - +235.1
   * - out of the flag, hold FF
     -
     - +76.1
     -
     - +62.7
   * - into the flag's scan input, ``shift``, hold FF
     -
     - +32.7
     -
     - +30.5
   * - whole design, ``func``, setup SS
     - +10.5
     - +10.5
     - +18.8
     - +18.8
   * - whole design, ``func``, hold FF
     - +6.7
     - +6.7
     - +7.9
     - +7.9
   * - whole design, ``shift``, hold FF
     - +6.6
     - +6.5
     - +3.5
     - +3.5

The worst setup path into the flag starts at the bus word register of address bit 4 and
runs through the 0x0310 decode, the clear and the keep term. The read and interrupt
registers lose 97 and 54 ps of setup, on the paths from the rings' registers through the
read data bus and the new AO22 into ``reg_write_data[6]``, and keep more than 129 ps.
These figures are the layout tool's timer on sign-off's SPEFs; sign-off's own worst
slacks are in the table above, and its SS setup path (+9.6 and +19.6 ps) is release
1.3's.

Equivalence
-----------

Sign-off's ``equiv`` (against the patched synthesis) and ``rtl`` (against the patched RTL)
passed on both fixed grades, 6 of 6 items each. The proof of the fixed netlist against the
patched RTL ended with no answer three times: with the base's synthesis stages as hints
(282 s), with the patched synthesis's stages (276 s), and with a copy of the fixed netlist
whose spare flop was renamed given as a middle design and a 1,500 s budget. Each time the
spare flop had no partner among the RTL's registers. The equivalence script now gives the
used spare flop the synthesized name of the register it implements in its copy of the
netlist, from the fix's ``registers.txt``, and with the patched synthesis's stages both
grades are proved equal in 15 s. A copy with the ``read_0`` term on an OA22 is found
different (``make eco-equiv-fails``, 256 s). Release 1.3's final netlist, proved the same
way against release 1.3's RTL for comparison, is equal in 12 s.

Checks of the fix seen to fail
------------------------------

The first five cases below came with release 1.4. The other seven were added after the
release, with no change to the fix's scripts or layouts, so that every check of the fix
has been seen to fail once.

Every check of the fix now has a faulty case of its own, and ``make eco-fix-fails`` and
``make eco-fix-fails-1250`` require each case to fail with its own message. A fix case is
sourced by ``eco/eco1/fix.tcl`` before the checks, on the base's database, and the first
FAIL line of its log must match the case's expect line, which is an extended regular
expression because the names of spares and nets differ between the grades. The route
case is sourced the same way, but there the fix must pass and write its database to the
case's folder, and the routing session that follows on that folder must stop with the
error of its count. The splice cases are as before.

The faults are put into the database in memory and are never saved, so the fixed
layouts are not touched. No file under ``flow/``, ``rtl/``, ``constraints/`` or
``eco/eco1/`` changed, and the views keep their header line.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Check
     - Case
     - Fault
     - FAIL line, 1.0625 GHz (1.25 GHz where it differs)
   * - read data bus polarity
     - ``fix_hold_inverted.tcl``
     - The AO32 of the read-data hold of ``axil_rdata[0]`` becomes an AOI32.
     - ``FAIL fix: read bus bit 0: u_cfg.axil_rdata\[0\]$_DFFE_PP_/D does not follow _066095_``
       (``_066052_``)
   * - read data bus loads
     - ``fix_bus_extra_load.tcl``
     - A spare inverter of cluster 70 takes bus bit 6 as its input.
     - ``FAIL fix: read bus bit 6: _066422_ also feeds spare_70_inv_1`` (``_066394_``)
   * - register names
     - ``fix_register_renamed.tcl``
     - ``u_cfg.u_reset_delay.stage2`` is renamed.
     - ``FAIL fix: expected one register u_cfg.u_reset_delay.stage2``
   * - clock domain
     - ``fix_flop_clock.tcl``
     - The 72 spare flops are clocked from the output of ``u_cfg_clock_mux.u_mux``.
     - ``FAIL fix: spare_27_flop is not clocked by core_clk`` (``spare_25_flop``)
   * - scan hop
     - ``fix_scan_unstitched.tcl``
     - The scan inputs of all 20,595 registers outside the spares are disconnected.
     - ``FAIL fix: no core_clk scan hop within 40 um of spare_27_flop`` (``spare_25_flop``)
   * - decodes
     - ``fix_decode_spare_nor.tcl``
     - The 144 spares of the two NAND2 roles have a ``NOR2x1_ASAP7_75t_R`` master.
     - ``FAIL fix: decode error_select on eco_error_select_2b is not address 0x0310``
       (``eco_error_select_2``)
   * - interrupt cone
     - ``fix_enable_cut.tcl``
     - The inverter that brings ``irq_enable[0]`` into the fan-in of ``irq_register``
       takes ``irq_enable[1]`` instead.
     - ``FAIL fix: irq_register's D does not take the delayed reset and the enables``
   * - reset branch search
     - ``fix_reset_cut.tcl``
     - The first cell after ``stage2`` on the way to ``irq_register`` takes the output of
       ``stage1`` instead.
     - ``FAIL fix: no copy of _020304_ reaches u_cfg.irq_register$_DFF_P_``
   * - clock nets among the changed nets
     - ``fix_irq_clock_net.tcl``
     - The D net of ``irq_register``, which the fix changes, is typed CLOCK.
     - ``FAIL fix: 1 clock nets among the changed nets``
   * - routing session's count of regular nets
     - ``route_net_special.tcl``
     - The net of read data bus bit 1, which the fix changes, is marked special. The fix
       passes and writes its database.
     - ``Error: spare_route.tcl, 81 expected 42 regular nets, found 41`` (39 and 38)
   * - splice, unrouted net
     - ``splice_net_unrouted.sh``
     - The router's DEF loses the wiring of ``eco_read_0``.
     - ``FAIL splice: eco_read_0 was not routed``
   * - splice, router violation
     - ``splice_violation.sh``
     - The router's report gains a short of ``eco_read_0`` to VSS.
     - ``FAIL splice: 1 router violations of changed nets in build/eco1/cases/route_drc.rpt``
       (``cases_1250``)

Each case was run in both grades. ``make eco-fix-fails`` took 25 s and
``make eco-fix-fails-1250`` 22 s, and both ended without error. The rules were also seen
to fail on a fix case that changes nothing ("the faulty case passed"), on a case whose
expect line names another message ("fault not found"), and on a route case that changes
nothing, where the routing session routed all 42 nets.

The routing session's count stops the session with a Tcl error, whose line carries no
FAIL prefix, so the route rule matches the error's text. Giving it a FAIL line would
change ``flow/spare_route.tcl`` and with it the views' header.

A first version of the interrupt and reset cases opened the input of the cell that they
cut. The reset branch search then stopped with a Tcl error (``invalid command name
"NULL"``) at the open input instead of its FAIL line, because ``signal_copy`` follows the
input net of every buffer and inverter without testing it. The session still failed, but
without the message of its check. The cases now move the input to another net.
``flow/spare_fix.tcl`` was left as it is, since it is a layout source of the views.

The cases ran on a copy of the project's built layouts, whose content stamps were
checked equal to their inputs first, so no stage was rebuilt, and ``make eco-layout`` and
``make eco-layout-1250`` then had nothing to do: the final DEFs' SHA-256 stayed
``a9f528c5...`` (1.0625 GHz) and ``56214e15...`` (1.25 GHz).

The second case first stopped with a Tcl error, because the load check read the output
net of a load whose output is open. The check now counts such a load as one that does not
lead into the hold or the merge.

A first version tapped both resets at their roots. The 1.0625 GHz model then had the
clock-to-output of ``axil_arready``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_rvalid`` and ``axil_irq`` up to 15.6 ps slower at SS, because the delayed
configuration reset's root also gates those outputs. The fix now taps the branch that
``drop_valid`` and ``irq_register`` already use, and those arcs are as in release 1.3.

Not run or not met
------------------

- The base configurations were not signed off again in this session. signoff-12 signed
  them off at 3fa90ee, and make rebuilt both bases with DEFs equal to signoff-12's. Since
  then only the project's scripts changed for them: the scan trace prints the chain that
  holds a used spare flop, and the four-state bench expects the package's identifier
  (it passed on release 1.3's RTL).
- ``make sram-init`` was not run on the fixed layouts.
- The delay from a drop to ``axil_irq`` in silicon (9 or 10 ``core_clk`` cycles after the
  read of the frame's last beat) is derived from the structure. Simulation without
  delays shows 7 or 8, because the divided clock's registers take a ``core_clk``
  register's new value at the edge that loads it, and the bench checks that figure.
  This holds for every ``core_clk`` to ``cfg_clk`` transfer in the design.
- The hand mutant ``irq = line_dropped | drop_valid`` survives for the same reason.
- The routing session's count of regular nets stops with a Tcl error without a FAIL
  prefix, and the reset branch search stops with a Tcl error, not its own FAIL line, on a
  buffer or inverter with an open input. Both sessions fail, but a case of an open input
  in the reset branch or the interrupt cone is not covered with its own message.
- The proof of the fixed netlist needs the spare flop paired with the RTL register by
  name in the copy that the equivalence script makes; without it the tool found no
  partner three times and gave no answer.
- The new wires add coupling capacitance to their neighbours in the extraction: 1,702
  nets of the grade's slow SPEF differ from release 1.3's, by at most 5.4 fF on the
  changed nets and 1.5 fF on a clock net (``clknet_0_net7659``). The clock report stays
  within 1 ps of release 1.3's.
- The NIC top level has not taken the views of release 1.4.
