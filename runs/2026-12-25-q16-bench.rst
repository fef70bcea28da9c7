Testbench of the 16-queue derivative
====================================

``loggia_mdi_q16`` has 16 receive rings, queue registers from 0x1100 to 0x12FF and the
identifier 0x4D445101 (see the specification, "The 16-queue derivative"). The testbench
takes them through ``q16/tb.patch``, which make applies to the copy in ``build/q16/src``
after the patches of fix eco1. It adds the run ``+test=queues16``, changes one check of
``+test=errors`` and one of ``+test=drop_flag``, and makes every run check the package.
The sources are those of commit f5a53f0 with this patch and the new run in
``design_q16.json``.

The reference model is unchanged. The specification changes only the bound of the
valid queues, from 8 to 16, and the model takes that bound from the package's
``NUM_QUEUES`` (its ring arrays, its drop rule and its invalid-queue test). It has no
register file, so the identifier is checked against a value typed into the testbench, as
the other registers are.

Why the cases name the queues
-----------------------------

The testbench and the model size every queue case by the package's ``NUM_QUEUES``. Built
on release 1.4's RTL they shrink to 8 queues and pass, and a line for queue 12 is dropped
as invalid by the RTL and by the model alike. The patch therefore types in 16 queues and
the identifier as the testbench's own constants. Every run first compares them with the
package and fails on a package of another release. The new cases use the typed values
and literal addresses, and check the lines, ring registers and counters themselves, apart
from the model, which still checks every group as before.

Before the patch, the derivative failed two runs of the bench that it inherited from
release 1.4::

  FAIL  bench        14 of 16 items passed, 404 s
        fail run/test=errors: BENCH FAIL, after: errors: tdata parity
        fail run/test=drop_flag: BENCH FAIL, after: BENCH ERROR ... drop_flag: ID of release 1.4
        at 0000 reads 4d445101, expected 4d444902 (mask ffffffff)

``+test=errors`` kept the error lines of a revoked packet in an 8-bit mask. At 16 queues
the error lines for queues 8 to 15 fell outside it and were reported as "error line
twice or for queue 8". The mask now has 16 bits, so the frame-error cases check an error
line in each of the 16 rings. ``+test=drop_flag`` expected release 1.4's identifier and
now expects the derivative's.

The run +test=queues16
----------------------

=============================================  ============================================================
case                                           what it checks
=============================================  ============================================================
identifier                                     ``ID`` reads 0x4D445101
registers of queues 8 to 15, queue 15 at       a distinct ``RING_BASE_LOW`` and ``RING_SIZE`` in each of the
0x12E0                                         16 blocks, all read back. Then every register of queue 15 at
                                               0x12E0 to 0x12F8 is written and read back (bit 4 of
                                               ``RING_CONTROL`` write only, ``RING_TAIL`` read only,
                                               ``RING_DROPS`` cleared by a write)
0x1300 and above unmapped                      writes of ones to 0x1300 to 0x131C and 0x13E0 read back 0,
                                               and queue 0's base, size and control and queue 15's base
                                               keep their values. A 4-bit queue index would map 0x1300 to
                                               queue 0
lines for queues 8 to 15                       one packet with two messages for each of queues 8 to 15: two
                                               lines in each ring at its base and base + 1, ``RING_TAIL`` 2,
                                               no ``RING_DROPS``, no line counted as invalid
queue 15 live, queues 16 to 31 invalid         one packet for queues 15, 16, 31, 17, 15, 24 and 23: two
                                               lines reach queue 15 and the injector counts 5 lines with an
                                               invalid queue. No queue counts a drop
queue 12 on a full ring                        a ring of 4 lines takes 3 of 4 lines, then drops one more
                                               line. ``RING_DROPS`` of queue 12 reads 1, then 2, and 0 after
                                               a write
back-to-back lines across a full ring          6 lines for queue 12 wait in the staging buffer behind a
                                               stalled stash port. When the port opens, the line that fills
                                               a ring of 4 and the next line are decided back to back. 3
                                               lines at base to base + 2, ``RING_DROPS`` 3
=============================================  ============================================================

In the last case the run reads ``slots in use`` before the port opens and fails when
fewer than 4 of the 6 lines wait there, since then the ring would fill before the port
opens. It reads 4, because the injector holds two lines in front of the stalled port.
This is the case of review row Q2. With the ring lookup unregistered it passes, and it
guards a later lookup register without the bypass of the advancing tail. A scratch copy
of the RTL whose lookup took each ring's tail one cycle late failed it with::

  back to back: line 3 of queue 12 stashed at 2510c0002, expected 2510c0003
  back to back: 4 lines reached queue 12, expected 3

That copy also failed ``+test=rings``, ``+test=errors`` and ``+test=workload``, so at
present this case is one of several guards. No case writes ``RING_HEAD`` in the decision
cycle, which Q2 asks for only with a registered lookup.

Failures on release 1.4
-----------------------

The bench with the patch was built on release 1.4's RTL (``build/eco1/src`` of ``make
eco-sources``, with ``q16/tb.patch`` applied to its testbench) under a design description
of its own in ``build/``, and run by the sign-off command's bench check. Every one of the
12 runs failed. Nine runs failed only at the package check, which shows that without it
they would pass there. The first failure of each new or changed case:

=============================================  ============================================================
run, case                                      first failure on release 1.4
=============================================  ============================================================
every run, the package check                   the package gives 8 queues and ID 4d444902, the derivative
                                               has 16 queues and ID 4d445101
queues16, identifier                           ID of the derivative at 0000 reads 4d444902, expected
                                               4d445101 (mask ffffffff)
queues16, registers of queues 8 to 15          RING_BASE_LOW of queue 8 at 1200 reads 00000000, expected
                                               59080088, and for queue 15: RING_BASE_LOW of queue 15 at 12e0
                                               reads 00000000, expected ffffffff
queues16, 0x1300 and above unmapped            RING_BASE_LOW of queue 15 after writes at 0x1300 at 12e0
                                               reads 00000000, expected 1300000f (0x1300 itself reads 0 on
                                               both releases)
queues16, lines for queues 8 to 15             queues 8 to 15: 0 lines reached queue 8, expected 2
queues16, queue 15 live, queues 16 to 31       queues 15 to 31: 0 lines reached queue 15, expected 2
invalid
queues16, queue 12 on a full ring              queue 12 filling its ring: 0 lines reached queue 12, expected
                                               3, then RING_DROPS of queue 12 at 1298 reads 00000000,
                                               expected 00000001
queues16, back-to-back lines across a full     back to back: 0 lines wait in the staging buffer, so the ring
ring                                           of queue 12 fills before the port opens
errors, frame error with the other copy        other copy during: error lines in rings 0000000011111111,
before, during and after                       expected 1111111111111111
drop_flag, identifier                          ID of the derivative at 0000 reads 4d444902, expected
                                               4d445101 (mask ffffffff)
=============================================  ============================================================

The sign-off command on that build::

  FAIL  bench        0 of 12 items passed, 484 s

Results at 941 ps
-----------------

After ``make q16-sources``::

  signoff run signoff/loggia_mdi_q16.toml --only lock,design,bench --out build/signoff/q16_bench
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        17 of 17 items passed, 480 s
        note: no run toggles the clock scan_clk
  figures: bench_lost_beats=0 bench_cycles=19973 bench_latency_cycles=11 bench_message_interval_cycles=2
  SIGNOFF PARTIAL loggia_mdi_q16 (not signed off): 3 passed

The 12 runs take 7.0 s of simulation together, ``+test=queues16`` 0.4 s of it (11.3 us
simulated).

::

  signoff run signoff/loggia_mdi_q16.toml --only coverage,mutants --out build/signoff/q16_cov
  PASS  coverage     3 of 3 items passed, 545 s
  PASS  mutants      2 of 2 items passed, 619 s
        note: all: set aside by rule, without proof, and redrawn: 3, 5, 19. Each changes only a
        RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 13 (all): .../rtl/reset_sync.sv:28: u_cfg_clock_mux.select stuck at 0
        at pin A of u_lane_mac_reset.u_test_inverter

=========================  ===============  ==================
figure                     release 1.4      ``loggia_mdi_q16``
=========================  ===============  ==================
lines covered              1377 of 1379     1377 of 1379
branches covered           575 of 576       575 of 576
mutants, all modules       29 of 30         29 of 30
mutants, control logic     20 of 20         20 of 20
survivor                   13               13
=========================  ===============  ==================

The two lines and the branch not covered are ``rx_parser.sv`` 393 and 394, as in
release 1.4. The survivor is release 1.1's, in the test-mode inverter of a reset
synchronizer. Mutants 26 and 93 were proved equivalent. The draw put five mutants into
``ring_table.sv``, two of them in the new queues: queue 15's ``write_size`` stuck at 1
(caught by ``+test=errors``) and queue 10's ``write_base_low`` inverted (caught by
``+test=saturation``). The check names the first run that fails. Run alone against every
mutant of the draw, ``+test=queues16`` also fails on both of them, first at::

  queues 8 to 15: line 1 of queue 15 stashed at 2510f0000, expected 2510f0001
  RING_BASE_LOW of queue 10 at 1240 reads 0000010f, expected 5b0a00aa (mask ffffffff)

Planted faults
--------------

The configuration lists two planted faults. The sign-off command planted each in a copy
of the project, ran the bench there and saw the named run fail, after the bench of the
clean copy had passed::

  signoff run signoff/loggia_mdi_q16.toml --only faults --out build/signoff/q16_faults
  PASS  faults       2 of 2 items passed, 1011 s

``tests/cases/q16_clear_beats_drop.patch`` was caught by ``+test=drop_flag``::

  drop_flag: clear and drop at one edge, lane 0, edge 6639: flag 00000000, axil_irq 0 after 1 falls

and ``tests/cases/lane_holds_lines_after_mac_reset.patch``, rebuilt by ``make
q16-sources``, by ``+test=resets``::

  resets: lane 2: no line of the lane at the stash port within 64 edges, so the MAC reset
  in a slow packet at -1 is not timed

The check needed no other stage. Neither fault touches the queues, so neither tests the
new run, whose own evidence is the table of failures on release 1.4 and the two mutants
above.

Not run
-------

- The bench at 800 ps, since the derivative is built at 1.0625 GHz only.
- The bench on a netlist (``gatesim``).
- A case with a ``RING_HEAD`` write in the decision cycle (review row Q2), which is needed
  only if the ring lookup is registered.
- The ``lock`` check of the run on release 1.4's RTL, whose configuration in ``build/`` is
  not locked.
