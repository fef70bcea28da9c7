Testbench of the staging drop flag (eco1)
=========================================

Release 1.4 adds the staging buffer's ``line_dropped`` flag (``UNIT_ERROR`` at 0x0310),
its interrupt on ``IRQ_STATUS`` bit 6 and the identifier 0x4D444902. The testbench takes
them through ``eco/eco1/tb.patch``, which make applies to the copy in ``build/eco1/src``
after the RTL patch. It adds the run ``+test=drop_flag`` and changes one check of
``+test=config``. The reference model is unchanged. It models frames, the arbiter, the
filter and the rings but no register file, so the runs check flags and interrupts against
values that they state themselves, as they do for the other units' flags.

``+test=config`` wrote ones to 0x0310 and read zero back, as an unmapped address. On
release 1.4 that still passes, but only because a write of 1 clears a flag that is already
clear. It now uses 0x0314, which no unit decodes.

How the run makes a drop
------------------------

The run holds ``stash_ready`` low and fills the 64 slots from one lane until ``slots in
use`` reads 64, which takes two rounds because the injector holds two lines in front of the
port. Every drop after that comes from a frame of one message for queue 3. Each is
counted, and the run reads back lines dropped while full and queue 3's ``RING_DROPS``. A
drop in the injector (a disabled ring) must leave the flag clear.

Delay from the drop to ``axil_irq``
-----------------------------------

The staging buffer grants a line at the end of an odd cycle, registers the drop there, and
the flag takes it at the next edge, the one at which the line would have been written into
a slot. That edge is always a ``cfg_clk`` edge, because the buffer's phase and the divider
both start from the core reset. ``irq_register`` takes the flag at the next ``cfg_clk``
edge, 2 cycles later, and drives ``axil_irq``. In simulation without delays the divided
clock's edge comes after the ``core_clk`` registers have loaded, so ``irq_register`` takes
the flag at the edge that sets it, 2 cycles early. Both simulators show this on the RTL.

The event at the ports is the lane's read of the frame's last beat, the third ``core_clk``
edge after the ``mac_clk`` edge that follows the one at which the port takes the beat (the
edge from which the latency bound counts). In simulation ``axil_irq`` rose at the first
``cfg_clk_out`` edge at least 7 cycles after that read, so 7 or 8 cycles, in every one of
32 drops a period (12 to 48 bytes, all four lanes, both alignments, before and after a core
reset). In silicon it is 9 or 10, the figure that the interface gives under "Interrupts". Before the
run was written, 104 frames of one message each were sent with and without a free slot. For
every length, VLAN tag and alignment, the rise came exactly 3 edges before the stash
handshake that the same frame got with ``stash_ready`` high (1 edge before it in silicon).
VLAN frames of 19 bytes or more are looked up before their last beat, so their rise came 4
or 5 cycles after the read, which is why the figure is given for frames without a tag.

A clear against a drop
----------------------

A write is applied at both ``core_clk`` edges of its ``cfg_clk`` cycle. The clear alone
made ``axil_irq`` fall 4 cycles after the write's handshake in every one of 33 clears, at
the second of those edges. The drop's edge follows from its read by the figure above, and
the read of the last beat is known from the first beat's storage write, a whole number of
``mac_clk`` periods earlier, about 20 cycles ahead. The run presents the write so that the
clear's second edge falls from two ``cfg_clk`` cycles before the drop's edge to two after,
and checks afterwards that the read and the handshake came at the planned edges. At 941 ps:

===========================  ==============  ===========  ====  ==================
clear against the drop       drop taken at   clear at     flag  ``axil_irq``
===========================  ==============  ===========  ====  ==================
2 cycles before, lane 0      5869            5865         1     falls, rises at 5869
1 cycle before, lane 0       5989            5987         1     falls, rises at 5989
same edge, lane 0            6111            6111         1     stays high
same edge, lane 3            6175            6175         1     stays high
1 cycle after, lane 0        6239            6241         0     falls at 6241
2 cycles after, lane 0       6481            6485         0     falls at 6485
===========================  ==============  ===========  ====  ==================

At 800 ps the same ten trials gave the same outcomes. The neighbouring trials show both
edges where they were planned, the drop's by the rise and the clear's by the fall, so in
the middle trials the drop and the clear's second edge were the same edge. A flag set one
edge earlier, from the unregistered drop, meets the clear's first edge there instead and is
cleared by its second, which this trial also catches.

A write with some strobes set writes the other bytes back as read, so strobes 0010 or 1110
over a set flag write bit 0 back as 1 and clear it, while over a clear flag they leave it
clear. The run checks both, as the interface states for ``UNIT_ERROR``.

Results
-------

Each case of ``+test=drop_flag`` passes at 941 and 800 ps. Run against release 1.3's RTL
(the copy with ``rtl.patch`` reversed, in the simulator), each stops at its first failure:

=======================================  ===================================================================
case                                     first failure on release 1.3
=======================================  ===================================================================
identifier                               ID of release 1.4 at 0000 reads 4d444901, expected 4d444902
a drop while full                        one drop: UNIT_ERROR of the staging buffer at 0310 reads 00000000,
                                         expected 00000001
axil_irq and IRQ_ENABLE bit 6            flag for the interrupt: UNIT_ERROR ... reads 00000000, expected
                                         00000001, then axil_irq 0 after IRQ_ENABLE bit 6 is set over a set
                                         flag
write 1 to clear                         flag to clear: UNIT_ERROR ... reads 00000000, expected 00000001
timed drops                              drop of a 12-byte message on lane 0 read at 3000: axil_irq rose 0
                                         times, last at -1, expected once at 3007
partial strobes                          flag for the strobes: UNIT_ERROR ... reads 00000000, expected
                                         00000001
reads held while the flag changes        read held over a drop: the flag did not change while the read was
                                         held (axil_irq edge -1, rvalid from 3537, taken at 3627)
clears against drops                     clear 2 cfg_clk cycles before the drop, lane 0: flag 00000000,
                                         axil_irq fell 0 times ... and rose 0 times
configuration reset                      flag ahead of the configuration reset: UNIT_ERROR ... reads
                                         00000000, expected 00000001, then UNIT_ERROR of the staging buffer
                                         read in the first cycle after a configuration reset: 00000000
MAC reset                                flag ahead of the MAC reset: UNIT_ERROR ... reads 00000000, then
                                         ... read in the first cycle after a MAC reset: 00000000
core reset                               flag ahead of the core reset: UNIT_ERROR ... reads 00000000, then
                                         core reset: axil_irq fell 0 times, rose 0 times and is 0
drops after the core reset               drop of a 12-byte message on lane 0 read at 9807: axil_irq rose 0
                                         times, last at -1, expected once at 9814
reset value, and a drop in the injector  passes, as it must: the flag is clear on both releases
=======================================  ===================================================================

Edges are those at 941 ps. At 800 ps the messages are the same with other edges.

The sign-off command on the eco1 configurations (``--only design,bench`` for each grade,
then coverage and mutants at 941 ps)::

  PASS  bench        16 of 16 items passed, 480 s        (loggia_mdi_eco1, eleven runs)
  PASS  bench        16 of 16 items passed, 489 s        (loggia_mdi_1250_eco1)
  PASS  coverage     3 of 3 items passed, 556 s
  PASS  mutants      2 of 2 items passed, 674 s
        note: survivor 13 (all): .../rtl/reset_sync.sv:28: u_cfg_clock_mux.select stuck at 0
        at pin A of u_lane_mac_reset.u_test_inverter

The eleven runs take 5.8 s of simulation together at 941 ps and 6.4 s at 800 ps,
``+test=drop_flag`` well under a second of it. The coverage and mutants run used the bench
before two progress lines were reworded, which changed no check.
Coverage is 1377 of 1379 lines and 575 of 576 branches, the two lines and one branch being
``rx_parser.sv`` 393 and 394 as before. Mutants: 29 of 30 over all modules, 20 of 20 in
control logic, with one proved equivalent in each draw and two set aside by rule. The
survivor is release 1.1's, in the test-mode inverter of a reset synchronizer. The draw put
no mutant into the new logic. Fifteen mutants of it written by hand were run against
``+test=drop_flag`` at 941 ps, and fourteen failed it (the set or clear stuck, the reset
lost, the address, write or data term stuck or inverted, the clear winning, the flag set an
edge early or late, the read or interrupt term stuck or moved). The survivor is
``irq = line_dropped | drop_valid``: it raises ``axil_irq`` 2 cycles earlier in silicon,
but in simulation ``irq_register`` already takes the flag at that edge, so no run can see
it.

The planted fault ``tests/cases/eco1_clear_beats_drop.patch`` gives the clear priority over
a drop. It applies (``patch -p1 --dry-run``) to a fresh ``make eco-sources`` of a clone,
and ``+test=drop_flag`` then fails at both periods in the simulator, at 941 ps with::

  drop_flag: clear and drop at one edge, lane 0, edge 6111: flag 00000000, axil_irq 0 after 1 falls

and at 800 ps the same at edge 6335. Both eco1 configurations list it as a fault that
``bench:run/test=drop_flag`` must catch, and the sign-off command's faults check of
``loggia_mdi_eco1`` caught it there in Verilator with the same line::

  PASS  faults       1 of 1 items passed, 903 s

Not run
-------

- The bench on a netlist (``gatesim``): the fixed netlists do not exist yet. The divider is
  a flip-flop there too, so the same early rise is expected, but it was not seen.
- The 9 or 10 cycles of silicon are derived, not simulated. A run with delays would be
  needed to see them.
- The ``lock`` check, which needs the shared folder.
- A ``core_rst_n`` check that fails on release 1.3 by itself: the flag reads 0 after a core
  reset on both releases, so that case fails only at its precondition there.
