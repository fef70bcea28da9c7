Testbench at both clock periods
===============================

The 1.25 GHz grade runs the frozen RTL of release 1.1 with ``core_clk`` at 800 ps. The
sign-off command runs each testbench run with ``+period_ns=`` of the design description
added last, 0.941 for release 1.1 and 0.8 for the grade. The testbench of release 1.1
failed two runs at 0.8, and its saturation run measured the MAC instead of the filter.
The testbench now derives from the period every stimulus that depends on it. The RTL, the
reference model and ``sim/`` are unchanged, and so is every check and bound.

Results
-------

Last lines of the ten runs, the release 1.1 testbench (before) and the testbench that
serves both periods (after), with ``tb/run.sh`` and ``PERIOD_NS=0.8 tb/run.sh``:

=============  ==============================  ==============================  ==============================  ==============================
run            941 ps before                   941 ps after                    800 ps before                   800 ps after
=============  ==============================  ==============================  ==============================  ==============================
workload       PASS, lost_beats 0, 18838       PASS, lost_beats 0, 18838       FAIL, lost_beats 0, 20702       PASS, lost_beats 0, 20992
latency        PASS, latency_cycles 11, 13717  PASS, latency_cycles 11, 13717  PASS, latency_cycles 11, 15241  PASS, latency_cycles 11, 15241
saturation     PASS, interval 2.000, 8483      PASS, interval 2.000, 8483      PASS, interval 2.195, 9367      PASS, interval 2.000, 9391
arbitration    PASS, 16493                     PASS, 16493                     PASS, 18457                     PASS, 18457
filter         PASS, 6983                      PASS, 6983                      PASS, 7381                      PASS, 7381
rings          PASS, 11937                     PASS, 11937                     PASS, 12341                     PASS, 12341
errors         PASS, 10951                     PASS, 10951                     PASS, 11803                     PASS, 11803
config         PASS, 16757                     PASS, 16757                     PASS, 17557                     PASS, 17557
resets         PASS, 84900                     PASS, 84900                     FAIL, 90528                     PASS, 97389
lanes          PASS, 24983                     PASS, 24983                     PASS, 27283                     PASS, 27531
ten runs       37.4 s                          6.2 s                           37.7 s                          6.7 s
=============  ==============================  ==============================  ==============================  ==============================

The numbers after the figures are ``FIGURE cycles``, and the interval is
``message_interval_cycles``. Run times exclude the Verilator build and were taken on a
shared machine, where the same runs varied by about 10%.

At 941 ps the full logs of all ten runs were compared with those of the release 1.1
testbench. Every line is the same, FIGURE lines and counts included, except four new lines
that state what a case reached::

  workload: in an overlap each lane of a pair gets a lookup every 7.53 ns, so the bound is 9 messages
  saturation: frames of 5 to 6 messages offer 568.8 million messages a second, the filter takes 531.3 million
  resets: MAC resets from 28 edges before a lane read a sequence to 1 after a lane read a frame's last beat
  resets: alignments reached in a flood 1111 and in a slow packet 1111, for -1, 0, 1 and 2 edges

Sign-off runs
-------------

The sign-off command on release 1.1's configuration, design, bench, coverage and
mutants::

  PASS  bench        15 of 15 items passed, 802 s
  PASS  coverage     3 of 3 items passed, 806 s
  PASS  mutants      2 of 2 items passed, 1424 s
        note: survivor 3 (all): rtl/msg_buffer.sv:141: u_lane0.u_buffer.open_seen stuck at 0
        note: survivor 13 (all): rtl/reset_sync.sv:28: u_cfg_clock_mux.select stuck at 0 at pin A of u_lane_mac_reset.u_test_inverter
  figures: bench_lost_beats=0 bench_cycles=18838 bench_latency_cycles=11 bench_message_interval_cycles=2
  SIGNOFF PARTIAL loggia_mdi (not signed off): 4 passed; ...

Mutants are caught as before, 28 of 30 over all modules and 20 of 20 in control logic,
with the same survivors. Coverage is 1369 of 1371 lines and 570 of 571 branches. The
grade's configuration, run for design and bench only, passed all ten runs at 800 ps::

  PASS  bench        15 of 15 items passed, 355 s
  figures: bench_lost_beats=0 bench_cycles=20992 bench_latency_cycles=11 bench_message_interval_cycles=2

What each case reached
----------------------

=====================================  ===============================  ===============================
case                                   941 ps                           800 ps
=====================================  ===============================  ===============================
gap fill inside the bound              9 messages, 0 beats lost         14 messages, 0 beats lost
gap fill beyond the bound              36 messages: 5 and 5 frames      56 messages: 1 and 1 frames
                                       aborted, 9 revokes, 6 packets    aborted, 1 revoke, no packet
                                       lost                             lost
saturation, frames                     5 to 6 messages, 568.8 million   8 to 9 messages, 676.0 million
                                       a second offered                 a second offered
saturation, lanes aborting frames      16 to 21 frames each             20 to 22 frames each
MAC reset sweep                        34 cases, 28 edges before a      41 cases, 32 edges before a
                                       sequence to 1 after a last beat  sequence to 1 after a last beat
core reset sweep                       12 cases, 0 to 35 core cycles    12 cases, 0 to 41 core cycles
MAC resets in a flood, alignments      -1, 0, 1, 2 from the 8 offsets   -1, 0, 1 from the 8 offsets, 2
                                                                        from one aimed reset
short frames behind 8, 18, 24          1, 7, 11 frames aborted, the     1, 7, 8 frames aborted (behind
messages (lanes)                       24-message packet revoked        12, 26, 35 messages), the
                                                                        35-message packet revoked
=====================================  ===============================  ===============================

Causes and changes
------------------

Workload. The gap fill inside the bound used the specification's 9 messages, and the fill
beyond it four times that, 36. At 800 ps each lane of the pair gets a lookup every 6.40 ns
instead of 7.53 ns, the bound is 14 messages, and 36 messages stayed inside it::

  BENCH ERROR 16406000000 workload: beyond the bound: no frame aborted, so the case stayed inside the bound
  workload: beyond the bound, lanes 0 and 1 aborted 0 and 0 frames, 0 copies revoked with 0 error lines, 0 packets lost, 0 revokes

The testbench now derives the bound as the specification does (section "The 1.25 GHz
grade"), in integer picoseconds: 112 bytes of room over a growth of 25 times the period
less 12 bytes for each message, 9 at 941 ps and 14 at 800 ps. Both fills use it.

Saturation. Four ports at 5 to 6 twelve-byte messages a frame offer 568 million messages
a second, below the 625 million that the filter takes at 800 ps, so the interval of 2.195
measured the ports. The frame length is now the shortest, from 5 to 6 up, at which each
port offers at least 5% more than its quarter of the filter's rate, which gives 8 to 9
messages at 800 ps. ``+fewest`` and ``+most`` still override it. At 7 to 8 messages (645
million, 3% above) the interval was 2.000 as well.

Resets. The eight fixed offsets of the MAC resets in a flood are core cycles after a fixed
number of ``mac_clk`` cycles, so where they fall against the lane's staging grants depends
on the period. At 800 ps they missed two alignments::

  BENCH ERROR 71934000000 resets: no MAC reset in a flood that acts -1 edges after a line of the lane left
  BENCH ERROR 71934000000 resets: no MAC reset in a flood that acts 0 edges after a line of the lane left

Part of the cause was the three busy lanes, whose frames of 6 to 8 messages offer 157
million messages a second each, just above their quarter of the filter at 800 ps, so the
staging buffer was not kept busy and the lane under test was not served every 8 edges.
Their frames are now lengthened by the same rule as the saturation run (7 to 9 messages at
800 ps). The eight offsets then give -1, 0 and 1, and for each alignment that they miss
one more reset is aimed at the lane's lines, as the slow-packet cases already were. The
MAC and core reset sweeps were counted in core cycles and covered 17% less of a frame at
800 ps, so they now span the same time at either period. The MAC sweep runs on until a
reset acts after a lane has read its frame's last beat, which takes 41 cases at 800 ps.

Lanes. The FIFO cases at 800 ps lost no frame behind a slow packet of 8 messages on lanes
0 and 3, and the 24-message packet was not aborted. The busy lanes now take the
lengthened frames, and the slow packet is sized so that the lane's backlog lasts as long
as at 941 ps: the lane falls behind by 8 core cycles less 3.84 ns for each message, which
gives 12, 26 and 35 messages at 800 ps.

Run time. The ten runs took about 37.5 s at either period, close to the 40 s that the
sign-off command allows. Almost all of it went to waits on a condition with a local ticket
in the register and operation queues, which the simulator evaluated at every step. Those
waits now wait on each change of the count, and the ten runs take 6 to 7 s with the same
logs at both periods.

Review of the change
--------------------

A review of the changed testbench found one major and four minor points. Each is fixed
below, and at 941 ps the logs of all ten runs are still the same as those of the release
1.1 testbench, FIGURE lines and counts included, except one new line in ``workload``::

  workload: beyond the bound, pair 1 carries one feed of 12-byte messages, 85% of its share of the filter

Fill beyond the bound at 800 ps. The fill reached too little at 800 ps, so the checks on
revokes, error lines and the window saw no loss there::

  workload: beyond the bound, lanes 0 and 1 aborted 1 and 1 frames, 0 copies revoked with 0 error lines, 0 packets lost, 1 revokes

The bound assumes that the other pair keeps asking for its half of the filter. Pair 1
carried one feed of 12-byte messages, which offers 85% of that half at 941 ps (headers
included) but only 72% at 800 ps, so pair 0 got the spare lookups and each overlap ended
early. Where one feed offers under 80%, each lane of pair 1 now carries a feed of its own
during the fill, of the shortest message that one lookup every 8 core cycles still takes
(25 times the period in bytes, 20 bytes at 800 ps), so the pair offers 92% of its half and
neither of its lanes falls behind. At 941 ps the stimulus is unchanged. The case now also
fails unless both lanes of pair 0 abort a frame, a revoked copy sends error lines and a
packet is lost. The traffic task no longer expects the gap bit on a lane's first packet
when no fill is asked for. That expectation was masked or never met in the earlier uses,
so no count changes, but the own feeds of pair 1 showed it.

================  ===========================================  ===========================================
seed              800 ps before                                800 ps after
================  ===========================================  ===========================================
1                 1 and 1 aborted, 0 revoked copies, 0 error   7 and 5 aborted, 10 revoked copies, 69
                  lines, 0 lost                                error lines, 5 lost
2                 0 and 1, 1, 8, 1                             5 and 3, 7, 36, 3
3                 2 and 2, 2, 16, 1                            1 and 1, 1, 8, 1
4                 1 and 2, 1, 8, 1                             3 and 4, 7, 49, 4
5                 1 and 3, 2, 16, 1                            6 and 5, 9, 66, 5
6                 1 and 1, 2, 9, 1                             6 and 4, 9, 69, 4
7                 1 and 1, 2, 9, 1                             5 and 5, 7, 37, 3
8                 0 and 1, 0, 0, 0                             2 and 2, 3, 18, 1
================  ===========================================  ===========================================

At 941 ps seeds 1 to 8 give 1 to 7 frames aborted on each lane, 2 to 13 revoked copies,
14 to 90 error lines and 2 to 8 lost packets, as before. The workload, resets and lanes
runs passed with seeds 1 to 8 at both periods.
With pair 1 forced back to one feed at 800 ps in a copy of the testbench, the new checks
fail the run (seed 1)::

  BENCH ERROR 16646000000 workload: beyond the bound: 0 copies revoked with 0 error lines, so no revoke reached the stash port
  BENCH ERROR 16646000000 workload: beyond the bound: no packet lost, so every aborted packet had another copy

Timed MAC resets. A reset timed against the lane's lines gave up after 64 edges without a
line and went on untimed. It now fails with a message.

MAC reset sweep. The sweep runs on until a reset acts after a lane has read a frame's last
beat. It now fails if the sweep ends without one. It reaches 1 edge at 941 ps and 800 ps
with the default seed, and 1 to 3 edges over seeds 1 to 8.

MAC resets in a flood. The slow packet ahead of the flood kept 10 messages at 800 ps. With
the lane served sooner, its timestamp FIFO had stopped dropping short frames 2 to 7 ns
before each of the eight resets, and it was full at none of them, so none met the dropping
that the case is about. The slow packet now scales as in the FIFO cases (14 messages at
800 ps, 10 at 941 ps). At 800 ps the timestamp FIFO was then full at seven of the eight
resets, with the last drop 0 to 2 ns before, as at 941 ps, and the eight offsets reach all
four alignments, so no aimed reset is needed. These observations came from a probe of the
lane FIFO, added for one run and removed, because the testbench sees only the ports.

==========================  ==============================  ==============================
MAC resets in a flood       800 ps before                   800 ps after
==========================  ==============================  ==============================
slow packet                 10 messages                     14 messages
slow packet revoked         0 of 8                          2 of 8 (2 of 8 at 941 ps)
timestamp FIFO full         0 of 8                          7 of 8 (7 of 8 at 941 ps)
alignments from offsets     -1, 0, 1                        -1, 0, 1, 2
==========================  ==============================  ==============================

Specification. Verification said that four ports, or the three busy lanes, offer 5% more
than the filter takes. Each port offers 5% more than a quarter of it, and the sentence now
says so.

The ten runs with ``tb/run.sh`` and ``PERIOD_NS=0.8 BENCH_VARIANT=p800 tb/run.sh``::

  10 passed, 0 failed, 5.237970670 s of runs
  10 passed, 0 failed, 5.996486600 s of runs

=============  ==============================  ==============================
run            800 ps before                   800 ps after
=============  ==============================  ==============================
workload       PASS, lost_beats 0, 20992       PASS, lost_beats 0, 20992
resets         PASS, 97389                     PASS, 96267
other eight    PASS, as before                 PASS, as before
=============  ==============================  ==============================

The sign-off command on release 1.1's configuration (design, bench, coverage, mutants) and
on the grade's (design, bench)::

  PASS  bench        15 of 15 items passed, 404 s
  PASS  coverage     3 of 3 items passed, 441 s
  PASS  mutants      2 of 2 items passed, 529 s
        note: survivor 3 (all): rtl/msg_buffer.sv:141: u_lane0.u_buffer.open_seen stuck at 0
        note: survivor 13 (all): rtl/reset_sync.sv:28: u_cfg_clock_mux.select stuck at 0 at pin A of u_lane_mac_reset.u_test_inverter
  figures: bench_lost_beats=0 bench_cycles=18838 bench_latency_cycles=11 bench_message_interval_cycles=2

  PASS  bench        15 of 15 items passed, 415 s
  figures: bench_lost_beats=0 bench_cycles=20992 bench_latency_cycles=11 bench_message_interval_cycles=2

Mutants are caught as before, 28 of 30 over all modules and 20 of 20 in control logic,
with survivors 3 and 13. Coverage is 1369 of 1371 lines and 570 of 571 branches.

Open points
-----------

- The fill beyond the bound at 800 ps loads pair 1 differently from 941 ps, with a feed of
  its own on each lane instead of A/B copies, and the choice rests on a threshold of 80%
  between the 85% and 72% that one feed offers at the two periods. Seed 3 at 800 ps, like
  seed 5 at 941 ps, reaches only one aborted frame on each lane.
- The MAC resets in a flood are not checked to meet a lane that is dropping frames,
  because the ports do not show it. The FIFO probe above was a one-off look.
- The grade's overlap bound of 14 messages has no byte of margin in the derivation (112
  bytes of room against 14 x 8.0). The workload's fill of 14 messages lost no beat.
- The 24-message FIFO case is close to its threshold at both periods. At 800 ps, 29 and 30
  messages aborted the packet on one of the two lanes only.
- Coverage and mutants were run only at 941 ps. The grade's own configuration was run
  for design and bench only.
