Saturation: filter slots left idle under overload
=================================================

The testbench's saturation run drives four unique line-rate feeds of 5 to 6
twelve-byte messages a frame, an overload. At commit aebccb7 it measured::

  saturation: 3990 messages offered, 2086 lines, 1768 in the window of 4250 core cycles
  FIGURE message_interval_cycles 2.051

against the limit of 2.0. The filter's own lookup interval was 2.050, so the
loss was idle filter slots, and heavier overloads were worse (2.20 at 6 to 8
messages a frame, 2.35 at 8 to 10, 2.9 at 12).

Diagnosis
---------

A private build in which the line register never blocks still gave 2.034,
so neither the staging buffer nor the injector was the cause. Every idle
filter slot in a per-cycle dump was classified. In most, every lane had an
empty FIFO or was parsing a header. Round-robin gives each lane an equal
share of the filter, so under overload all four FIFOs fill at the same rate
and overflow within a few cycles of each other. With 8 entries the overflow
usually hit while the next frame's header was in the FIFO, so the whole
frame was discarded, and all four lanes then sat dry through discard, header
and verdict together (cycles 5200 to 5220 of the 6-to-8 run: about 25 idle
slots). With a deeper FIFO a second loss showed: an abort could cut a
message whose lookup had already been issued, which wasted its slot.

Fix
---

The FIFO holds 16 beats with 5-bit Gray pointers. A message is looked up
only once it is sure to complete, lookups are registered in the lane and
issued in order, and the line register hands over in the cycle the staging
buffer takes the previous line (commit dcb8217).

=============================  ===========  ==========
figure                         aebccb7      dcb8217
=============================  ===========  ==========
message_interval_cycles        2.051        2.000
filter lookup interval         2.050        2.000
latency_cycles                 10           11
lost_beats (workload)          0            0
6 to 8 messages a frame        2.196        2.000 to 2.005
8 to 10                        2.351        2.000
12                             2.922        2.09 to 2.11
=============================  ===========  ==========

The overload figures come from five seeds each after the fix and one before.
At 12 or more messages a frame about 5% is still lost: three lanes can be dry
at once, and the fourth alone reaches about a third of a message a cycle
with two message buffers against a loop of about 9 cycles. That case is not
in the bench and is left open. The change adds about 2,600 flops, nearly all
of them the eight further FIFO entries of each lane.
