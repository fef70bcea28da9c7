First placement
===============

The first full-size netlist was placed on the outline of the plan's first
estimate, 588 rows by 3,834 sites (207.04 x 158.76 um).

place-1: plan outline
---------------------

Placement reached 62.6% utilization by the specification's definition
(11,129 um² of cells and taps with 9,432 um² of macros), above the 56%
target before the clock tree, repair and hold buffers were added. WNS was
-78.1 ps and TNS -243.7 ps at SS. The three worst paths were all the same
kind::

  u_lane3.u_fifo.read_pointer -> u_lane3.u_fifo.beat_parity_error   -78 ps
  u_lane2.u_fifo.read_pointer -> u_lane2.u_fifo.beat_parity_error   -69 ps
  u_lane0.u_fifo.read_pointer -> u_lane0.u_fifo.beat_parity_error   -57 ps

Each reads the 8:1 entry mux of the FIFO and then a 64-bit parity tree in one
core cycle. Next came ``u_stage.staged_queue`` into the injector's drop
decision (-31 ps).

place-2: measured outline, parity on the write side
----------------------------------------------------

Two changes went into the next run. The outline was derived from the measured
area: 639 rows by 4,154 sites (224.316 x 172.530 um, 1.300:1), which gives
53.1% at placement and leaves about three points for the tree and repair. The
FIFO now checks tdata and timestamp parity on the write side, where a
``mac_clk`` cycle of 2,560 ps leaves room, and carries one error bit across.

=====================  ========  ========
figure                 place-1   place-2
=====================  ========  ========
WNS (ps)               -78.1     -18.9
TNS (ps)               -243.7    -18.9
worst hold (ps)        +9.2      +11.4
utilization            62.6%     53.1%
=====================  ========  ========

The one path left is the early filter lookup, from
``u_lane3.u_buffer.verified`` through the lane's combinational
``lookup_id`` into the filter's hash register (-18.9 ps, 2% of the period).
The SRAM read paths had +25 ps (channel table), +85 to +143 ps (filter banks)
and +582 ps (staging) with ideal clocks, before the skew schedule. The
stash ports had +242 ps (``stash_ready``) and +180 ps (outputs).

``signoff run --early`` on the stitched DEF passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL, the best an early run gives).
