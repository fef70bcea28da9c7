Specification
=============

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It takes
UDP multicast market data from the four ports of a quad 25G MAC, which form two
redundant A/B feed pairs, keeps the first copy of every packet, filters each message by
its instrument ID, and writes each accepted message as one 64-byte line into one of 8
receive rings in the L2 of the pinned core. It is one flat level, ``loggia_mdi``, in
ASAP7 at 1.0625 GHz, with 11 SRAM macros and about 50,000 placed cells (an estimate).

The ports, registers and all behaviour that you can see from outside are given in
:doc:`interface`. This document gives the design behind them, its budgets and its
physical plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 12 44

   * - clock
     - source
     - period
     - use
   * - ``core_clk``
     - port, chip PLL
     - 941 ps
     - every core unit
   * - ``mac_clk``
     - port, from the MAC
     - 2,560 ps
     - write side of the four receive FIFOs; asynchronous to ``core_clk``
   * - ``cfg_clk``
     - ``core_clk`` divided by two
     - 1,882 ps
     - configuration registers and AXI4-Lite slave
   * - ``cfg_clk_out``
     - output port
     - 1,882 ps
     - ``cfg_clk`` forwarded to the AXI4-Lite master
   * - ``scan_clk``
     - port
     - 10 ns
     - scan shift only

The MAC clock follows from the port rate, since a 64-bit beat every MAC cycle is
25 Gb/s.

``cfg_clk`` is made by a toggle flop (``clock_divider``), so its rising edges fall on
every second rising edge of ``core_clk``. The flop takes ``core_clk`` through a clock mux
of its own, which selects ``scan_clk`` in test mode like the root mux of the ``core_clk``
tree. That mux, the divider and the ``cfg_clk`` mux stand beside the ``core_clk`` port, so
the divided clock starts from the port buffer and not from the root of the ``core_clk``
tree at the centre of the die. The generated clock is defined on the buffer after the
flop. The ``cfg_clk`` mux then selects ``scan_clk`` in test mode, and its output drives
both the ``cfg_clk`` tree and the port ``cfg_clk_out``, which carries a generated clock of
its own. The AXI4-Lite master is clocked from that pin, so its
budgets count from there and the block's insertion delay on ``cfg_clk`` does not eat into
them. Because the two clocks are synchronous, paths between ``core_clk`` and ``cfg_clk``
are timed both ways at one core period and need no synchronizers. The ``cfg_clk``
registers are balanced to the ``core_clk`` registers for the same reason.

There are two modes. Functional mode (``func``) holds ``test_mode`` and ``scan_en`` at 0.
Shift mode (``shift``) holds both at 1. A clock mux at the root of each functional tree
then selects ``scan_clk``, every clock gate is transparent, and only ``scan_clk`` and its
copy on ``cfg_clk_out`` are defined. The clock muxes, the divider, the clock gates, the
synchronizers and the SRAMs stand behind wrappers (``clock_mux``, ``clock_divider``,
``clock_gate``, ``sync_cell``, ``reset_sync``, ``sram_256x64`` and ``sram_64x256``).

Resets
------

Each domain has an active-low reset port, asserted asynchronously and released through a
two-stage ``reset_sync`` in its domain. The logic behind the synchronizers uses
synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Wide datapath
registers carry no reset.

``core_rst_n`` resets the core units. Two further core flops after its synchronizer hold
the divider, so an asynchronous assertion never changes the divider's input inside its
setup window, and ``cfg_clk`` stops low two core cycles after the synchronized reset.
``cfg_rst_n`` resets the configuration registers. The register state is reset by the
synchronized reset delayed by two more ``cfg_clk`` flops, so an asynchronous assertion
never reaches live logic inside a setup window. The AXI4-Lite handshake outputs and
``axil_irq`` are held low while either the synchronized reset or its delayed copy is
low. Both are needed, because after a core reset the first ``cfg_clk`` edges release the
synchronized reset before the delayed copy has cleared the output registers. ``cfg_clk``
keeps running through a configuration reset, because that reset needs its edges.

The core units take the register write strobe only while the same condition enables the
handshake outputs, seen through two core flops. When both resets are asserted together,
``cfg_clk`` stops before the configuration logic has cleared its bus registers, and the
core units leave reset before ``cfg_clk`` restarts, so without this gate they would apply
the write that the bus still holds. The two flops are there because the configuration
reset asserts asynchronously, and they clear the gate within the core reset's minimum
length. A core reset alone leaves the gate open. ``CONTROL.enable`` and the session bases
need no gate, because after a combined reset the lanes take no frame until the clear
sweep has ended, long after the configuration reset has cleared them.

Each lane has a reset of its own in each of its two domains, from ``core_rst_n`` and
``mac_rst_n`` together, so either port clears both sides of the lane's FIFO and the two
sides are never reset apart. That reset also clears the parser. The message buffers and
the line register are cleared only by the core reset. A lane reset acts on them as a
frame error at the end of the frame would, so complete messages of a passed packet are
still delivered with the error bit, and the lines of packets already committed are not
lost.

The minimum lengths and what each reset does alone are in :doc:`interface`. They follow
from what each reset must clear. An assertion reaches the logic at once through the
synchronizer, and a synchronous reset then needs one edge. The divider is held from the
third core edge. The core side of every lane and the arbiter take the lane reset through
two further core flops as well, because they use it as data: an assertion inside the
setup window of an edge would otherwise reach some of their flops at that edge and
others at the next, and a line could be staged and kept, or its error line lost. In each lane FIFO, the write side resets at its first ``mac_clk`` edge,
and the reset read pointer reaches it through a two-stage synchronizer, so the MAC side
needs about three ``mac_clk`` edges and the core side three ``core_clk`` edges before
release. The configuration state resets from the third ``cfg_clk`` edge, after the two
delay flops. The minimum lengths in :doc:`interface` give each of these a margin of at
least one edge.

Units and data flow
-------------------

Data flows west to east through these units.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - module
     - count
     - function
   * - ``rx_fifo``
     - 4
     - asynchronous FIFO from ``mac_clk`` to ``core_clk``, 16 beats of flops, Gray
       pointers through ``sync_cell``, with a 4-entry timestamp FIFO beside it
   * - ``rx_parser``
     - 4
     - Ethernet, VLAN, IPv4, UDP and session header checks, arbiter request, message
       split and byte alignment
   * - ``msg_buffer``
     - 4
     - two message buffers and a line register; filter lookup; line and descriptor
       assembly with parity
   * - ``line_arbiter``
     - 1
     - channel table in one ``sram_256x64``; verdict per packet; clear sweep after reset
   * - ``instrument_filter``
     - 1
     - 4 ways of 512 sets in eight ``sram_256x64``, two banks a way; returns hit and queue
   * - ``stage_buffer``
     - 1
     - 64 line slots in two ``sram_64x256``, with a slot free list and an in-order list
   * - ``line_injector``
     - 1
     - ring state for 8 queues, ring-full drop, stash address, stash output registers
       and a two-entry skid buffer
   * - ``cfg_regs``
     - 1
     - AXI4-Lite slave and register file on ``cfg_clk``; interrupt

``rx_fifo``, ``rx_parser`` and ``msg_buffer`` form one ``rx_lane`` for each port.

Receive lane
~~~~~~~~~~~~

A beat crosses the FIFO in three steps. The port register takes it at a ``mac_clk``
edge and the FIFO storage at the next ``mac_clk`` edge. The write pointer then crosses
through a two-stage ``sync_cell``, and the core side reads the beat (its output register
loads) at the third ``core_clk`` edge after the storage write. The write side checks the
``tdata`` and timestamp parity, because the ``mac_clk`` cycle leaves room for the 64-bit
parity trees, and one error bit per beat and one per timestamp cross with the data.

Each FIFO entry carries a start-of-frame bit, set on the first beat after a ``tlast``,
and only a start entry pops the timestamp FIFO. A start entry is not presented until its
timestamp has crossed. After a reset, and after a beat is dropped because either FIFO is
full, the write side discards beats up to the next ``tlast`` and then writes an abort
entry as soon as there is room. The parser can then never splice two frames or take a
timestamp from the wrong one. Frames that end while the abort entry waits for room are
lost too. The write side counts every lost frame, and the abort entry carries that count
in its data bits 15:0, so one entry stands for all of them and the lane's aborted-frame
counter adds the count.

The parser takes one beat per core cycle, against one beat every 2.72 core cycles from
the MAC, so a lane keeps up with its port whatever the frames hold. It stalls only while
the previous packet's arbiter request is outstanding at the next check, or while both
message buffers are busy at a new message. A length below the 12-byte minimum drops the
rest of the packet, which keeps that rate: without the check, zero-length messages would
make the lane fall behind. When the session header is complete, the parser asks the
arbiter for a verdict and holds the packet's messages until it comes. At the packet's end
it reports a commit (clean end) or a revoke (frame error) for a packet that passed.

The message buffer holds two messages and a line register. It looks up a message in
the filter only once its packet has passed and the message is sure to complete: its last
beat is in, or its ID arrived after the FIFO had run empty, so that no overflow can cut it.
Lookups are registered in the lane and issued in message order. Messages of a packet
still waiting for its verdict are stored but not looked up, so duplicate copies take no
filter slots and the throughput bound below holds. A message moves to the line register
once its lookup is issued, where it can still wait for its filter result, and the line
register can hand over in the cycle the staging buffer takes the previous line. A hit is
offered to the staging buffer as a line with its queue, and a miss is discarded. The line
parity is made when the line is assembled. Until a line leaves the lane, a frame error of
its packet still sets its error bit. While a packet is open in the arbiter, the buffer
notes the queue of each of its lines that leaves without the error bit. At a revoke (a
frame error, or a lane reset) it sends one error line for each noted queue from the line
register before any further line. An error line keeps the message and stamp words of the
line before it, whose parity is still in the parity register, so only the descriptor's
last word and its parity are made anew.

The FIFO holds 16 beats, not the plan's 8. Under an overload of all four lanes the filter
gives each lane an equal share, so all four FIFOs fill together. With 8 beats they
overflowed within a few cycles of each other, the discards took the next frames' headers,
and the filter stood idle while every lane discarded and waited for a verdict at once.
Beyond the rated load of two unique feeds no throughput is promised. The saturation run,
with packets of 5 or 6 messages, holds one message every two cycles, and with long
packets every frame can be lost. The shares are equal only while all four lanes ask, because the lanes are now served pair
first (see `Throughput`_). When rx0, rx2 and rx3 ask, for example, rx0 gets half of the
lookups and rx2 and rx3 a quarter each.

Line arbiter
~~~~~~~~~~~~

The arbiter has four stages. In the first it accepts a request and reads the channel
entry. In the second it checks the entry's parity, forms the sequence difference and its
ranges, and compares the request with the open packet of the other lane of the pair, all
into the entry registers. In the third it decides and makes the new entry (the
compare-update), and in the fourth writes it back. The table has a single port, so a
request is accepted at most every second cycle and never in a write-back cycle, software
first and then lanes in round-robin order. The round-robin pointer moves to a lane only
when that lane's request is accepted, which gives the service bound of :doc:`interface`.
The verdict reaches the lane three cycles after the accepting cycle. Software table
access uses the same pipeline.

The next request that the arbiter can accept is therefore two cycles behind the previous
one, and this is what the requirement's back-to-back packet means here. That request
reads the table in the cycle in which the earlier entry is written, so it would see the
old entry (counterexample P1 in :doc:`protocol_models`). When the channels match, the
second stage takes the write-back register instead of the macro's output (decision D11).
No request can be one cycle behind, and one three cycles behind reads after the write.
The compare-update closes in one core cycle. No clock offset helps this loop, because its
register feeds itself, so it must close in logic.

That rate is enough. The shortest Ethernet frame, 60 bytes without its check sequence,
takes 8 beats, which arrive in about 21.8 core cycles. Four lanes, each with a check and
a commit for every packet, then ask about 0.37 times a cycle, against 0.5.

For each lane, the arbiter also holds the channel and sequence of the packet that it
passed until that packet's commit or revoke. These open packets make the second copy of
a packet in flight a duplicate, and hold a far jump (24 or more ahead of the expected
sequence) until the packet ends cleanly. A lane reset marks every open packet for a
revoke. The arbiter issues these revokes itself, from the open packet's channel and
sequence, ahead of every lane request, so they take effect within the reset's minimum
length (at most four revokes of two cycles each).

The first packet on an invalid entry is provisional too, and a provisional commit applies
from the entry as read through the pipeline, so the RTL follows decisions D2, D4 and D5 of
:doc:`protocol_models` (commit aebccb7).

A commit that makes an entry valid also marks the other lane's open provisional packet
behind it, and every sequence between, missing (decision D14). The distance between the
two sequences is computed in the read stage from the open packet registers, beside the
entry read, and registered with the entry. The compare-update then only selects the new
window and gap flag from those registers.

After every core reset, the SRAMs hold random data (also after power-up and scan), so a
sweep writes an all-zero entry into all 256 addresses of the nine ``sram_256x64`` in
parallel, one address a cycle. The lanes discard frames until it ends, and
``STATUS.sweep_done`` then rises.

Instrument filter
~~~~~~~~~~~~~~~~~

The filter takes a lookup every second cycle at most, with the lanes served pair first
(see `Throughput`_). The pipeline registers the 9-bit hash, reads the addressed bank of
all four ways, and then in one core cycle selects the bank, compares the tags and checks
parity into the hit register. The macros' clock is scheduled early for that cycle (see
`Clock structure and skew schedule`_). A priority encoder (lowest way first) after the
hit register gives the hit and the queue, three cycles after the accepting cycle.
Software uses the free cycle between lookups.

Staging buffer and injector
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging buffer writes on even cycles and reads on odd cycles, from a phase bit that
starts at reset. At the end of each odd cycle it grants one line from the lanes, served
pair first and within the pair by the messages waiting behind each line (see
`Throughput`_), and takes the lowest free slot for it. The lane holds the
line through the following even cycle, and the buffer writes it into both macros at that
cycle's end, the edge at which the lane lets it go. The slot and queue go on an in-order
list, so lines leave in the order in which they were staged. With no free slot, a
message line is taken and dropped, and the drop is counted on its queue. An error line
(length 0) is never dropped here. It is offered for a grant only while the registered
count of slots in use is below 64, which keeps it off the slot search, and it then goes
ahead of the other lane of its pair. Each entry of the in-order list carries a flag that
marks an error line. The entry keeps the queue as an invalid bit and an index, because
the injector only counts a line with an invalid queue, so with 8 queues the flag takes no
extra bit.

The lane reset does not reach the staging buffer. Only the core reset clears a lane's
line register (see `Resets`_), so a lane still holds a granted line at the end of the even
cycle, whenever ``mac_rst_n`` is asserted and however long it is held, and every grant is
completed. A lane learns that its line was taken only from the grant. The lane itself
decides which of its lines carry the error bit, and it acts on a lane reset at the third
``core_clk`` edge after the assertion. A line of the open packet that the lane still holds
after that edge carries the error bit. A line that leaves at that edge or before carries
none, and its queue gets an error line (see `Receive lane`_). For example, a line of the
open packet is granted at the end of an odd cycle, and ``mac_rst_n`` is asserted in the
even cycle that follows. The line is staged at the end of that even cycle without the
error bit, the lane notes its queue at the same edge, and that queue gets an error line
after it.

The injector decides on the oldest staged line in an even cycle. It checks the queue, the
ring's enable, size, parity and fullness, and either sends the line or drops it, and
frees the slot. An error line whose ring is full is sent to the entry at the tail, which a
full ring leaves free, without advancing the tail, and the ring is marked as waiting in the
next cycle. The next head write that moves the head sets the tail to the head as it was
before the write, which places the line, because the ring was full. Whether a write moves
the head is read from the head in the cycle before the write reaches the ring table,
because the write strobe lasts two core cycles and the line is placed in the first. In
that first cycle the full check already sees the new head, so no line is marked as
waiting by a check that missed the write. A write of the ring's base or size, or a write of
its control that disables it or stores its parity inverted, ends the wait without placing
the line; a control write that keeps the ring enabled leaves it waiting.

While a ring waits, it counts as full. A further error line for it is not sent to the free
entry but read from its slot only to learn its lane, which the line gives in the even
cycle after the read. The injector notes for each lane and queue whether a message line
was placed since it first read that lane's last error line for the queue. A lane sends its
error lines after every line of its packet that left it without the error bit, and the
injector decides message lines in order, so a copy whose lane placed nothing since has no
line in the ring. Such an error line is dropped and its slot freed in that even cycle.
Otherwise the line is held. It keeps its slot, which the injector stores in one of three
registers for the queue, and it takes no further decision while the ring waits. A ring
that holds lines is treated as one that waits, for every line from the in-order list: a
message line for it is dropped as full, and an error line for it is read and held or
dropped in the same way. Its held lines therefore stay ahead of every later line for it.
The same holds for the line decided while an error line for the ring is judged, since that
error line can be held. A lane therefore holds at most one line for a queue, since its
note is clear until the ring has taken every held line, and no lane holds one for a ring
behind its own waiting line, which leaves at most three held lines for a ring. Once the
ring no longer waits, the injector offers its held lines back one at a time, lowest queue
first and the newest first within a queue, ahead of the in-order list, and decides each
like an error line of its own, so one that finds the ring waiting again is held again. It
passes over a ring that an error line has just been sent to wait for. A held line offered
back leaves the note alone, because it is decided out of its lane's order.

A line that is sent is read from the staging macros in the next odd cycle and reaches the
stash output registers at the following edge. One line is decided at a time, so the next
line's full check sees the new tail. The injector decides only while at most one line is
held between the read and the port, so the two-entry skid buffer in front of
``stash_ready`` never overflows.

Throughput
----------

A port carries 8 bytes every 2.56 ns, and only the winning copy of each pair reaches the
filter. The smallest message is 12 bytes, the length prefix included. If every byte on
the wire were message bytes, each unique feed would bring 260.4 million messages a
second, and the two unique feeds 520.8 million. The filter and the injector each take one
message every two core cycles, which is 531.25 million a second, 2% above the feeds.
Headers only lower the message rate, so the bound holds for every packet. An error line
that waits for a full ring takes no injector decision and no staging slot, and one held
behind it keeps its slot but takes no decision until the wait ends. A ring that its host
has stopped reading therefore takes no decision from the other queues, however many error
lines are owed to it and for however long, and its held lines keep at most three staging
slots (one for each lane but the waiting line's). With every ring stopped that is 24 of
the 64 slots, or 48 in the 16-queue derivative, which leaves 40 or 16 for the other
queues. Above 16 queues this was not measured, and at 22 queues and more the held lines of
stopped rings can take every slot.

The lanes meet at two points, the filter's lookups and the staging buffer's writes, and
both serve them pair first. Each point alternates between the two pairs and passes over a
pair or a lane that has nothing to offer. Within a pair, both serve first the lane that
has more messages in its two message buffers, and alternate between the two lanes when
they have as many. At the filter, a lane with a lookup always holds one, so the rule puts
a lane whose two buffers are taken, and whose parser therefore waits, ahead of a partner
with a buffer free. At the staging buffer it counts the messages behind the line. A
pair that keeps asking therefore gets at least every second lookup and every second
staging write, 265.6 million a second, whatever the other pair asks. That is more than
the 260.4 million of one feed of 12-byte messages, so an overlap of both copies on one
pair (see `Gap fills`_) never costs the other pair a beat.

Gap fills
~~~~~~~~~

Normally only one copy of each packet passes. An overlap is a time in which both lanes of
a pair have a passed packet open in the arbiter (see `Line arbiter`_), so that both have
messages to look up. A gap fill makes one. For example, rx0 has lost packet 100 and passes
101 with a gap, while rx1 passes 100 as a fill. Fill packets that the copy behind passes
one after another belong to one overlap. An overlap can also come with no fill or gap
recorded, when the two copies reach their parsers less than a packet apart and each lane
passes some of the packets. While an overlap lasts, the two lanes share the pair's 265.6
million lookups a second, and each gets at least 132.8 million, one every 8 core cycles
at worst.

When no message of the pair is shorter than 24 bytes, those 132.8 million lookups take at
least 3.19 bytes a ns from a lane's backlog, more than the 3.125 bytes a ns that its port
brings, so the pair absorbs an overlap of any length. An average of 24 bytes is not
enough, because a run of shorter messages inside the feed fills the lane as in the
12-byte case below. With 12-byte messages each lane brings 260.4 million a second and
gets 132.8 million, so its backlog grows. The table gives the overlap that the existing
buffering absorbs in that case, with the other pair at full load.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - quantity, 12-byte messages, every beat valid
     - value
   * - arrival on each lane (8 bytes every 2.56 ns)
     - 260.4 million messages a second, 3.125 bytes a ns
   * - lookups for each lane while both lanes of the pair ask
     - at least 132.8 million a second, 1.594 bytes a ns
   * - staging grants for each lane whose two buffers are taken, while both lanes of the
       pair ask
     - at least 132.8 million a second, one every 8 core cycles
   * - growth of each lane's backlog
     - 127.6 million messages a second, 1.531 bytes a ns
   * - room in the two message buffers and the line register, taken at the start
     - none
   * - room in the FIFO (16 beats and the output register)
     - 136 bytes
   * - reads that the full flag may not see yet
     - 24 bytes
   * - room that the lane can count on
     - 112 bytes, 9.3 messages
   * - time until that room is full
     - 73 ns
   * - lookups for each lane in that time
     - 9.7

The write side sees the read pointer through a two-stage ``sync_cell`` on ``mac_clk``. The
pointer on which it decides that the FIFO is full can therefore be three ``mac_clk``
cycles old (7.68 ns, 8.2 core cycles) when the first stage resolves to the old value. In
that time the lane is given at most two lookups, each of which frees one message buffer,
and two 12-byte messages span at most three beats. Up to 24 bytes that the lane has
already read can thus still count as taken, which leaves 112 bytes of room.

A lane's backlog is what waits in its FIFO, and four stages hold it there. The parser
takes a message out of the FIFO only into a free message buffer. A buffer frees when its
message moves to the line register, which needs the message's lookup issued and the line
register empty, or when a miss drops the message. The line register empties when the
staging buffer takes its line. The FIFO therefore drains only as fast as the lane gets
both lookups and staging grants, and a lane held at one stage asks nothing of the other:
with both buffers looked up and its line waiting for a grant, it offers no lookup.

A lane's parser waits only while both its buffers are taken. At both stages such a lane
goes ahead of a partner with a buffer free, and alternates with a partner whose two
buffers are taken as well. Neither stage therefore serves a waiting lane less often than
every 8 core cycles, no turn of the pair goes to the partner while the waiting lane could
have used it to move its parser on, and each message of one lane costs the other one turn
of the pair at each stage.

The overlap ends when one lane has had its last passed message looked up. That lane takes
no new message after it, so its remaining lines (at most the one in its line register and
the one in its last buffer) go ahead of the other lane's waiting line at most once, when
both lanes have two messages behind their lines at that last lookup, and that grant is the
turn of its last message. Every other staging turn of the pair goes to the other lane
whenever it waits, so from the end of the overlap the other lane gets every lookup and
every grant of the pair. Until then, for every message of the lane that runs out first,
each lane's backlog grows by at most 11.5 bytes (1.531 bytes a ns for 7.53 ns). Longer
messages on either lane do not raise that growth, because a lane with long messages asks
less often at both stages and leaves the turns to its partner. The pair therefore absorbs
an overlap in which the lane that runs out first passes at most 9 messages, whatever
their length. For a gap fill, that counts every fill packet that the copy behind passes back to
back, not each one alone. The copy behind then reaches packets that have already passed,
which its parser drops without lookups, so its backlog clears quickly. Nine 12-byte
messages take 35 ns on the wire, and packet headers only add room.

From the end of the overlap, the other lane's next lookup can wait only while both its
buffers hold looked-up messages and its line waits for a grant. Before the end, whenever
the other lane's parser waited and the first lane's did not, the filter gave the pair's
lookup to the other lane. Each lookup of the first lane therefore took a turn in which
the other lane's parser could still move on, and the growth of 11.5 bytes a message
above counts every turn in which the other lane waited.

Afterwards the other lane holds up to 112 bytes more than usual, 9.3 messages of 12
bytes, and the pair works them off at its spare rate, at worst 5.2 million
messages a second (265.6 less 260.4), so within about 2 µs. A second overlap on the same
pair within that time finds less room.

Beyond the bound, the FIFO of a lane of that pair fills. As after any FIFO overflow (see
`Receive lane`_), the lane discards the rest of the frame in progress, and every frame
that ends before the abort entry finds room. It counts each lost frame as aborted and
sets its abort flag. The abort entry ends the frame in progress, which the lane counts as
a frame error only if its parser had taken that frame's first beat. A passed packet that
is aborted is revoked, so its sequence is missing again and the channel's gap flag is
set. :doc:`interface` lists what the host sees. Which lane of the pair fills first is
free, because the two share the pair's rate equally, and both can fill. The other pair
loses nothing.

This leaves a weakness under a load beyond the bound. An aborted packet is lost whenever
its other copy reaches the arbiter before the aborted frame's last beat has arrived. The
write side writes the abort entry only after that beat, so the aborted packet stays open
in the arbiter until then, and the other copy is dropped as shadowed. For example, rx0
has lost P, of 20 messages (about 93 ns on the wire), and passes Q, a frame of 1,010
bytes (80 messages, 323 ns), while rx1, about 93 ns behind, fills P. rx0's FIFO fills
while Q arrives, and Q is aborted but stays open for most of its 323 ns, so rx1's Q is
dropped as shadowed and the revoke leaves no copy. An aborted fill packet is lost too,
because the copy ahead had already lost it. A copy that reaches the arbiter after the
revoke passes as a fill and starts a new overlap, so while such a load lasts a loss can
follow with every packet. Each loss shows in the gap flag, in the missing bit of the
window and in the arbiter's revoke and shadowed counters.

The staging buffer and the line buffers absorb bursts. A stash port held not ready fills
the 64 staging slots and then drops new message lines, counted on their queue. An error
line waits in its lane until a slot is free.

Latency
-------

The latency counts core edges from the core-side read of the beat that completes a
message (the edge at which the FIFO's output register loads, see `Receive lane`_) to the
edge at which the stash port completes that line's handshake. Without contention it must
be at most 12. The two ``mac_clk`` edges and the pointer crossing ahead of the read are
outside the count.

Along the path, a message is looked up once its packet has passed and it is sure to
complete (see `Receive lane`_), one edge after the beat that allows it, the
filter answers as described under `Instrument filter`_, and the staging buffer and the
injector take 5 or 6 edges from ``line_valid`` to the stash handshake (5 when
``line_valid`` rises in an odd cycle). A lookup waits one cycle when the filter accepted
another in the cycle before. A long message whose ID arrived while the lane was waiting
for the MAC has its filter result by the time it completes. The worst case is a short
message looked up only at its last beat. The measured worst case is in `Verification`_.

The 1.25 GHz grade
------------------

The 1.25 GHz grade runs the same RTL with ``core_clk`` at 800 ps and ``cfg_clk`` and
``cfg_clk_out`` at 1,600 ps. ``mac_clk`` stays at 2,560 ps. Figures that count only core
cycles do not change (the 12-cycle latency bound, the arbiter's and the filter's pipelines,
the reset lengths in cycles). Figures that set core cycles against the MAC's rate change as
below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.1, 941 ps
     - grade, 800 ps
   * - MAC beat, in core cycles
     - 2.72
     - 3.20
   * - arbiter requests from four lanes of shortest frames, against 0.5
     - 0.37 a cycle
     - 0.31 a cycle
   * - filter and injector, one message every two core cycles
     - 531.25 million a second
     - 625 million a second
   * - margin over the two unique feeds (520.8 million a second)
     - 2%
     - 20%
   * - lookups for a pair that keeps asking
     - at least 265.6 million a second
     - at least 312.5 million a second
   * - lookups for each lane in an overlap, one every 8 core cycles
     - at least 132.8 million a second, every 7.53 ns
     - at least 156.3 million a second, every 6.40 ns
   * - growth of each lane's backlog, 12-byte messages
     - 1.531 bytes a ns
     - 1.250 bytes a ns
   * - full flag's lag of three ``mac_clk`` cycles, in core cycles
     - 8.2, two lookups at most
     - 9.6, two lookups at most
   * - room that the lane can count on
     - 112 bytes
     - 112 bytes
   * - time until that room is full
     - 73 ns
     - 90 ns
   * - lookups for each lane in that time
     - 9.7
     - 14.0
   * - backlog growth for each message of the lane that runs out first
     - 11.5 bytes
     - 8.0 bytes
   * - overlap bound
     - 9 messages
     - 14 messages
   * - shortest message with which a pair absorbs any overlap
     - 24 bytes
     - 20 bytes
   * - spare rate of a pair over one feed of 12-byte messages
     - 5.2 million a second
     - 52.1 million a second
   * - recovery after an overlap at the bound
     - about 2 µs
     - about 0.2 µs
   * - latency bound, 12 core cycles
     - 11.3 ns
     - 9.6 ns
   * - ``core_rst_n`` and ``mac_rst_n`` minimum, 16 ``core_clk`` cycles, at least 4
       ``mac_clk`` cycles
     - 15.1 ns, 5.9 ``mac_clk`` cycles
     - 12.8 ns, 5.0 ``mac_clk`` cycles
   * - ``cfg_rst_n`` minimum, 8 ``cfg_clk_out`` cycles
     - 15.1 ns
     - 12.8 ns

The grade's figures follow the derivations of `Throughput`_ and `Gap fills`_ with a core
cycle of 0.8 ns. The filter takes a message every 1.6 ns, 625 million a second. In an
overlap each lane of the pair gets a lookup every 6.40 ns, 1.875 bytes a ns of 12-byte
messages against the 3.125 bytes a ns that its port brings, so its backlog grows by 1.250
bytes a ns. The full flag's lag of 7.68 ns is 9.6 core cycles, in which the lane still gets
at most two lookups, so the room stays 112 bytes. For every message of the lane that runs
out first, each backlog grows by at most 1.250 x 6.40 = 8.0 bytes, and 112 / 8.0 = 14.0, so
the pair absorbs an overlap of 14 messages. Note that this leaves no byte to spare, where
the 9 messages of release 1.1 leave 8 bytes. Fourteen 12-byte messages take 54 ns on the
wire. A 20-byte message every 6.40 ns takes exactly the 3.125 bytes a ns that a port brings,
which sets the shortest message with which the pair absorbs an overlap of any length. After
an overlap at the bound the other lane holds up to 9.3 extra messages of 12 bytes, which the
pair's spare rate of 312.5 less 260.4 million a second works off within about 0.2 µs.

Each reset must clear the same flops and handshakes in the same number of edges, so its
minimum length in cycles is unchanged. For ``core_rst_n`` and ``mac_rst_n``, 16 ``core_clk``
cycles are still longer than the 4 ``mac_clk`` cycles (10.24 ns) that the lane FIFOs need,
so 16 core cycles remain the minimum. ``cfg_rst_n`` needs 8 ``cfg_clk_out`` cycles at either
period.

Sizes and margins
-----------------

The macros take 9,432 um², from nine ``sram_256x64`` of 16.72 x 42.0 um and two
``sram_64x256`` of 33.25 x 46.8 um. Utilization is the standard-cell area (taps, tree,
repair and hold buffers included, fill and decap excluded) plus the macro area, over the
core area, and the target is 56%.

``NUM_QUEUES`` sets most of the ring state. The plan gave 16, and 8 to 24 are accepted.
It was set after the first synthesis of the whole RTL (run ``sizing``, commit bdf38a8),
to the setting whose count comes nearest the 50,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - ``NUM_QUEUES``
     - cells after synthesis
   * - 8
     - 59,807
   * - 12
     - 61,821
   * - 16
     - 64,165
   * - 24
     - 68,561

``NUM_QUEUES`` is therefore 8.

The plan's first outline, 588 rows by 3,834 sites, came from the estimate of the cells.
The first placement of the full netlist on it reached 62.6% (run ``place-1``), above the
target before any tree, repair or hold buffer. The outline was then derived from the
measured area: 639 rows by 4,154 sites (rows of 0.27 um, sites of 0.054 um), a core of
224.316 x 172.530 um at 1.300:1, long east-west. Placement on it reached 53.1% (run
``place-2``).

The 16-beat FIFO then added about 2,600 flops, and the routed design of the whole run
``signoff-2`` measured 58.1%: 22,486 um² of cells, taps and macros in a core of
38,701 um². At RTL freeze the outline was derived again from that area. A core of
22,486 / 0.56 = 40,154 um² at 1.3:1 is 228.5 x 175.8 um, which on the grid is 651 rows
by 4,232 sites:

==================  =====================================
core                228.528 x 175.770 um, 1.300:1
core area           40,168 um²
die                 239.328 x 186.570 um (5.4 um each side)
die area            44,651 um²
==================  =====================================

Floorplan
---------

Data flows from west to east. The four lanes fill a band along the west edge, rx0 at the
north end to rx3 at the south end, with the ``mac_clk`` FIFO write sides next to the
pins.

The macros stand in a north row and a south row, flush with the core edge, in
orientation N or FN only, with their M4 pins facing their logic. Each filter way is a
tile of its two banks facing each other across a channel of about 12 um. The channel
holds that way's bank mux, tag compare and parity check.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - row
     - macros, from west to east
   * - north
     - channel table (pins west, toward the lanes), way 0, way 1, high staging half
   * - south
     - way 2, way 3, low staging half

The staging macros stand about 20 um from the east edge with their pins facing east.
That east band holds the stash output registers, with ``stash_data`` bits 511:256 at the
north half of the east edge and bits 255:0 at the south half. The band between the rows
holds, from west to east, the arbiter, the line buffers, the filter hash and priority
logic and the staging control.

The ring state and the injector's own registers (queue check, line address and counters)
are placed in the south-west quarter, north of the AXI4-Lite pins and beside the
configuration registers, not in the east band next to the stash output. The ring state has
two interfaces. Every ring register is written and read back through the configuration
bus, which the ring table registers before use, so that bus reaches all of them. Toward
the stash, the table gives only the one ring that the line names, and that lookup ends in
the injector's registers beside the table. The placer therefore keeps the state with the
configuration registers, and pulls the staging control's queue number register
(``staged_queue``) next to the queue check. The hop that crosses the core is the
registered line address, from the injector to the stash output registers in the east
band, with +164.7 ps on the derivative's final layout. The queue check keeps +52.7 ps on
release 1.3's final layout and +79.3 ps on the derivative's. These figures come from
``make final-timing`` on sign-off's slow-corner parasitics, and no final path asks for a
region, so none is set.

Each macro has a keep-out of a few um. The stock tap insertion skips rows shorter than
14 um beside a macro, while a tap is needed within 30 um along both wells of every cell.
The floorplan script therefore puts taps into every row segment of the way-tile channels,
which hold logic and no blockage. A gap between neighbouring macros narrower than 14 um
gets a hard blockage. A wider gap gets taps and a soft blockage, so that the placer
leaves it to buffers and routing.

Clock structure and skew schedule
---------------------------------

Each tree is built to at most 350 ps of insertion delay (420 ps on ``cfg_clk``, divider
included) and 80 ps of skew within its domain, outside the schedule. The clock cells are
LVT, because an RVT tree for ``cfg_clk`` lands at its limit. Register clock wires are
estimated on M5.

The schedule moves only macro clock pins, and only earlier. Port registers are never
moved. The first plan is below, and it is set from the placed paths.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - sinks
     - offset
     - path served
   * - eight filter macros (``u_filter/u_way*_bank*``)
     - -100 ps
     - way read, bank mux and tag compare into the hit register
   * - channel-table macro (``u_arbiter/u_table``)
     - -60 ps
     - entry read, forwarding mux, parity check and sequence difference into the entry
       registers
   * - two staging macros (``u_stage/u_low``, ``u_stage/u_high``)
     - -100 ps
     - 512-bit line read to the stash output registers at the east edge

Every offset is at most 150 ps and must be met on the routed database within 20 ps.
The schedule is kept in ``constraints/skew_schedule.tsv``. Scan chains avoid
hold-critical hops between flops of different offsets. The last stage of the flow trims
each macro tap on the routed wires, moving its buffers to RVT when it is early and to
SLVT when it is late. In the whole run signoff-7 all eleven macro offsets lie within 8.5 ps of
plan at SS, and the ``cfg_clk`` registers land 17.3 ps after the ``core_clk`` registers
(-1.3 ps at FF), within the 20 ps of their plan of 0.

Power grid
----------

Rails run on M1 and M2. Straps on M5 and M6 cross the core and the macros, whose supply
pins are on M4. Straps on M8 and M9 lie above the signal layers, and M7 carries only the
via stacks between them. Signals route on M2 to M7.

Static IR drop must stay within 2% of the supply on each rail at the slow corner (12.6 mV
at 0.63 V). The power of each ``sram_256x64`` is taken as 2.0 mW and of each
``sram_64x256`` as 3.0 mW (estimates), 24 mW for the eleven. Over their own outlines this
is 2.8 W/mm² for the 256x64 macros and 1.9 W/mm² for the 64x256, so the M8 straps
over the macro rows are wider than over the logic.

The block is fed where the chip grid joins it, not over every strap. There is one
connection every 50 um for each rail, and each is modelled as several points along the
M9 straps under a pad about 16 um wide. A single point per connection would overstate the
drop. The drop is computed by ``signoff ir`` in the first full sign-off pass, with the
macro powers above, and has not been run yet. The block's own share of the chip's drop is
discussed in :doc:`integration`.

Scan
----

The design has full scan with 16 chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Flops are replaced by scan flops after the floorplan and stitched by location after a
first global placement. Until then the RTL ties ``scan_out`` low. No chain crosses a
clock domain, so the ``mac_clk``, ``core_clk`` and ``cfg_clk`` flops have chains of their
own and need no lockup latches. The chains are shared out among the domains by flop
count, at least one each, and each chain covers a strip of its domain's flops from west
to east, starting and ending at the south edge, where the scan ports are. Every chain
starts on a flop of an ungated clock branch, because a gated branch lands late and the
shift-mode hold of the scan input into it needs more delay than the functional bound on
the same path leaves room for. Along a chain the flops of each clock branch stay
together, in the order of the strip, and the branches follow one another by their flops'
mean place in it: a scan hop from one clock gate's branch to another's sees the skew
between them in shift mode and needs hold buffers for it far more often than a hop
within one branch. No chain ends on a synchronizer's first stage, on the ``cfg_clk``
divider's flop, which the tree clocks ahead of the divided clock, or on a receive FIFO's
Gray pointer register, whose output may reach only the other domain's synchronizer: the
last flop of a chain drives a ``scan_out`` port. In test mode the reset synchronizers are bypassed, so
the reset ports control every reset during test, and every clock gate is transparent
while ``scan_en`` is high.

Spare cells
-----------

Spare cells let a later functional fix of a few tens of gates and a few flops be made in
the metal and via layers alone, with the base layers, pins and outline of the released
layout kept as they are. Both grades carry the same clusters at the same positions.

Each cluster is one row of RVT cells of the kit that the flow may use, in the same order
from west to east:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - instances
     - cell
     - inputs tied to
   * - ``tie_low``, ``tie_high``
     - TIELOx1, TIEHIx1
     - (the cluster's own tie nets)
   * - ``inv_1``, ``inv_2``
     - INVx1, INVx2
     - low
   * - ``buf_2``, ``buf_4``
     - BUFx2, BUFx4
     - low
   * - ``nand_0``, ``nand_1``
     - NAND2x1
     - high
   * - ``nor_0``, ``nor_1``
     - NOR2x1
     - low
   * - ``ao22``
     - AO22x1
     - low
   * - ``oa22``
     - OA22x2
     - high
   * - ``xor``
     - XOR2x2
     - low
   * - ``flop``
     - SDFHx1, the design's scan flop
     - ``D``, ``SE`` and ``SI`` low, ``CLK`` on ``core_clk``

Instances are named ``spare_NN_ROLE``, with ``NN`` the cluster's number. The cells take
104 sites, 1.516 um², and the cluster has one empty site at each end. AO22 and OA22 also
serve as 2:1 multiplexers. Every output is open. The spare flop's clock pin is connected,
when the clusters are inserted, to the ``core_clk`` net below the root clock mux, ahead of
the tree, so that the tree takes it as a sink and it is never an unclocked register. The
design's resets are synchronous and in logic, so a fix that needs a reset flop spends a
spare gate on the reset term. A fix in another domain moves the clock pin in metal.

The spare flop is in no scan chain. The chains, the floorplan check and the scan shift
simulation leave out exactly the spare flops whose output drives nothing, so a fix that
uses a spare flop as a state bit must stitch it into its domain's chain in metal (scan
enable, scan input and scan output into one hop), meet that hop's shift hold with spare
buffers and run the scan shift simulation through every chain again.

The count is set by the room of the tighter grade under the top of the utilization band
of 55% to 57%, measured after area recovery, with about 20 um² kept in hand. In run
``area-2`` (no spares) the 1.25 GHz grade reached 56.68% and release 1.1 56.26%. The top
of the band is 0.57 x 40,168.4 = 22,896.0 um², which leaves the grade 129.7 um².
Keeping 20 um², (129.7 - 20) / 1.516 gives 72 clusters, 109.2 um².

The clusters are spread over the free area of the core, outside the macros, their
keep-outs and the blocked gaps between macros, 28,328 um² in all. Lloyd's method moves
72 points until each serves an equal share of that area, 393 um² each, and each cluster
is placed in the legal row span nearest its point. The logic fills the free area at
the density that placement sets, so this spreads the clusters by the data flow in
proportion to the logic of each unit. An equal hexagon of 393 um² has a radius of
12.3 um, and the edges of the free area add to that. The reach is the distance from a
standard cell's centre to the nearest point of a cluster's cells, and it must be at most
20 um for every cell. On the routed layouts of release 1.3 it is 16.4 um at 1.0625 GHz and
16.6 um in the 1.25 GHz grade (area report of signoff-12).

The area report counts the clusters by the unit whose cells fill most of the 20 um around
each. In the 1.0625 GHz layout the receive lanes have 51 clusters for 72.6% of the
standard-cell area, staging and stash 11 for 11.9%, injector and rings 4 for 6.2%, the
filter 4 for 1.8%, the arbiter 1 for 3.8% and configuration 1 for 1.4%. The arbiter's
logic lies between the lanes under the channel table, so most clusters near it are
counted to the lanes.

The clusters are placed and fixed before global placement, so the design is placed
around them. A placement blockage of one site holds each end site until the finishing
stage lifts it and fills the site, so no design cell abuts a spare and the abutments
inside a cluster are the same everywhere. Repair, resizing, threshold swaps and hold
buffering keep off every spare cell and tie net, and the spare flop is kept once the
tree is built (the tree builder stops on a register that is kept already).

Metal-only fix of release 1.4
-----------------------------

Release 1.4 gives the staging buffer an error flag. ``line_dropped`` in its
``UNIT_ERROR`` (0x0310) is set by the registered drop of a line that found every slot
taken, the event that counts in "lines dropped while full", and it raises
``IRQ_STATUS`` bit 6 and, with ``IRQ_ENABLE`` bit 6, ``axil_irq``. The identifier's low
byte, the metal revision, goes from 0x01 to 0x02. :doc:`interface` gives the registers
and the delay to ``axil_irq``.

The flag is in ``rtl/``, and every configuration is laid out with it in all layers.
Release 1.4 made the change in the metal and via layers of release 1.3's layouts, on
their spare cells, in both grades, and kept the base layers, the pins, the outline and
the clock tree. That fix stays in ``eco/eco1/``, outside the build: a set of patches to
release 1.3's sources, which make applied to copies in ``build/eco1/src``, and the fix
script described below. It runs at the commit that the README names.

The fix script reads the grade's release 1.3 final database, which make rebuilds and
checks against the DEF that release 1.3 was signed off on. It finds every net where the
change lands by tracing from named registers, checks what it finds, and stops
otherwise. The terms are:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - term
     - function
     - joins
   * - flag register
     - core reset and (``drop_valid`` or (flag and not (``reg_write`` and
       ``reg_write_data[0]`` and address 0x0310)))
     - the D pin of a spare flop, clocked from the ``core_clk`` tree
   * - read data bit 0
     - (bus and not address 0x0000) or (flag and address 0x0310)
     - the read data bus, ahead of the hold of ``axil_rdata`` and of the partial-strobe
       merge into ``reg_write_data``
   * - read data bit 1
     - bus or address 0x0000
     - as bit 0
   * - read data bit 6
     - bus or (flag and address 0x000C)
     - as bit 0
   * - interrupt
     - D or (delayed configuration reset and flag and ``IRQ_ENABLE`` bit 6)
     - the D pin of ``irq_register``

The read terms join the bus that feeds both the hold and the merge. A term at the
register's D pin would change ``axil_rdata`` while a read is held (``rvalid`` high,
``rready`` low), and would write 0 where a partial-strobe write to 0x0310 must write the
flag back. The fix checks that the net it finds feeds only those two registers, that
both take it in its own polarity, and that the staging counter and the scratch register
reach it. Synthesis put the delayed configuration reset into every term at
``irq_register``'s D pin, so the interrupt term joins there with that reset in it, and
a ``cfg_rst_n`` clears it as it clears the others.

The address decodes are found by their truth tables over the 14 bus word registers.
Synthesis made the decodes of 0x0000 and 0x000C in both grades, and partial decodes of
0x0310 (bits 7:2 equal to 0x04, bits 9:8 set and bits 15:10 clear), which two or three
spare gates join. Each spare gate is taken from the cluster nearest its inputs and the
register it serves, which puts the whole fix into three or four clusters between the
configuration registers and the staging buffer:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - spares used
     - 1.0625 GHz
     - 1.25 GHz
   * - clusters
     - 25, 27, 29, 31
     - 25, 27, 29
   * - flop
     - 1 (``spare_27_flop``)
     - 1 (``spare_25_flop``)
   * - AO22, OA22
     - 3, 2
     - 3, 2
   * - NAND2, NOR2
     - 2, 5
     - 2, 5
   * - inverters
     - 3
     - 2
   * - gates in all
     - 15
     - 14

Each reset is tapped from the branch that a neighbouring register of its domain already
uses, the core reset at ``drop_valid`` and the delayed configuration reset at
``irq_register``. The root of the delayed reset also gates the AXI4-Lite handshake
outputs, whose timing a tap there would change.

Only the changed nets are routed: the new nets, the nets that lost or gained a pin, and
the tie nets of the used spares, 42 at 1.0625 GHz and 39 in the 1.25 GHz grade, none of
them a clock net. Every other
net is held as special wiring of its own shapes in a session that starts from the DEF,
so that the router can only route around it, and the routed nets are spliced back into
the fixed DEF. The new paths meet setup at SS and hold at FF with the spares' own drive
and placement, with more than 100 ps of setup at SS and 30 ps of hold at FF, and every
release 1.3 target is met again.

The flop is stitched into the nearest ``core_clk`` chain, between two registers about
2 um from it, so that chain grows by one flop and its inversion count changes (SDFHx1
has only QN). Its scan enable comes from the next register's scan enable net. The hops
meet shift hold at FF without spare buffers.

The 16-queue derivative
-----------------------

``loggia_mdi_q16`` is a derivative for a host that pins 16 cores. It sets
``NUM_QUEUES`` to 16, the count that the plan first gave, and carries the function of
release 1.4 in its RTL: the staging buffer's ``line_dropped`` flag, ``IRQ_STATUS``
bit 6 and its interrupt. It is built as a new layout in all layers, at 1.0625 GHz only,
on an outline of its own. The clocks, modes, ports, port budgets, macros, latency and
rate bounds and every target of ``loggia_mdi`` hold for it unchanged.

What differs for software is the queue count and the identifier:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.4
     - ``loggia_mdi_q16``
   * - ``NUM_QUEUES``
     - 8
     - 16
   * - ring registers
     - 0x1100 to 0x11FF, 8 x 0x20
     - 0x1100 to 0x12FF, 16 x 0x20
   * - filter entry or line with queue 8 to 15
     - invalid queue, dropped and counted by the injector
     - a live ring
   * - queue 16 to 31
     - invalid queue
     - invalid queue
   * - 0x1200 to 0x13FF
     - unmapped up to 0x13FF
     - 0x1300 and up unmapped
   * - ``ID`` (0x0000)
     - 0x4D444902
     - 0x4D445101

Each queue q from 0 to 15 has the ring registers of :doc:`interface` at
0x1100 + 0x20 x q, so queue 15's block starts at 0x12E0. An unmapped address reads 0 and
ignores a write, so 0x1300 reads 0. The identifier's bits 31:8 (0x4D4451) tell the
derivative apart from ``loggia_mdi`` (0x4D4449), and bits 7:0 are its metal revision,
0x01. The ring rules, the drop counting in ``RING_DROPS`` and the injector's count of
lines with an invalid queue are as in ``loggia_mdi``, with the bound at 16 in place of 8.

Its first synthesis gives 69,428 cells and 21,476 registers, against 64,544 and 20,603
for release 1.3 and the plan's estimate of about 69,000 cells. The 873 registers more are
eight rings of 101 bits, the lanes' queue masks for queues 8 to 15 and the drop flag.

The spare clusters are counted before the outline, at release 1.3's density of 72
clusters over 28,328 um² of free area (outside the macros, keep-outs and blockages). The
derivative's estimated outline has 30,392 um², which gives 77 clusters, and every cell
lies within 20 um of one (15.9 um on the placed design).

The outline is sized so that the finished layout lands at 56%. Release 1.3's 1.0625 GHz
layout, which is release 1.1's flow with its spares, grows from 12,600.8 um² of standard
cells after placement to 13,378.7 um² at the end (x 1.0617), with the tree, repairs and
hold buffers. The derivative placed on its estimated outline (668 rows of 4,339 sites)
has 13,347.8 um², so expect 14,171.8 um² at the end. With the 9,432.4 um² of macros at
56% that is a core of 42,150 um², which at 1.3:1 is 234.1 x 180.1 um. On the row and
site grid:

==================  =====================================
core                234.036 x 180.090 um, 1.300:1
rows and sites      667 rows of 4,334 sites
core area           42,147.5 um²
die                 244.836 x 190.890 um (5.4 um each side)
die area            46,737 um²
==================  =====================================

The floorplan is that of release 1.3, found by the same script from this outline: the
lanes in the west band, the macro rows flush north and south in the same order and
orientations, the staging SRAMs 20 um from the east edge with the stash band east of
them, and 16 scan chains, each within one domain. Every pin keeps its edge, layer and
order from release 1.1. Along its edge a pin moves in proportion to the longer core,
onto the next free track, so the pins of each lane stay in that lane's quarter of the
west edge and the two halves of ``stash_data`` in their halves of the east edge.

The derivative's changes are patches in ``q16/``, which make applies to copies of
``rtl/``, ``tb/`` and ``model/`` in ``build/q16/src``. Its RTL patch changes only the
package's ``NUM_QUEUES`` and ``BLOCK_ID``. Its testbench patch types in 16 queues and the
identifier, and every run checks them against the package, because a case sized by the
package would shrink to 8 queues on the 8-queue RTL and pass there. The run
``+test=queues16`` names the new queues: the registers of queue 15 at 0x12E0, lines for
queues 8 to 15, queue 12 on a full ring, 0x1300 unmapped, queues 16 to 31 invalid, and
back-to-back lines across a full ring. The reference model is unchanged, since it takes
the bound of the valid queues from the package.

Verification
------------

The feed arbitration is model-checked before its RTL (see :doc:`protocol_models`). The
self-checking testbench is written from :doc:`interface` and this document, not from the
RTL. It runs in Verilator, and each run prints the figures that the sign-off limits
bound. The results at 941 ps are those of the testbench at commit dcb8217, and the testbench
that serves both grades prints the same figures and counts at that period.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 22 18

   * - run
     - figure
     - limit
     - result at 941 ps
     - result at 800 ps
   * - ``+test=workload``
     - ``lost_beats``, every beat valid on all four ports
     - 0
     - 0
     - 0
   * - ``+test=latency``
     - ``latency_cycles``, uncontended, worst case
     - at most 12
     - 11, a short first message
     - 11
   * - ``+test=saturation``
     - ``message_interval_cycles``, filter kept busy
     - at most 2.0
     - 2.000
     - 2.000

The testbench takes the period from ``+period_ns`` and derives from it the stimulus that
depends on it. Each run prints what it reached:

- the gap fill inside the bound (9 messages at 941 ps, 14 at 800 ps) and the fill of four
  times the bound beyond it, from the derivation in `The 1.25 GHz grade`_;
- the load on the other pair during the fill beyond the bound, which must keep asking for
  its half of the filter as the bound assumes (one feed of 12-byte messages offers 85% of
  that half at 941 ps but only 72% at 800 ps, so at 800 ps each lane of the pair carries a
  feed of its own, of 20-byte messages, 92% together);
- the frame lengths with which each port offers at least 5% more than a quarter of what
  the filter takes, on all four ports in the saturation run and on the three busy lanes of
  the FIFO and reset cases (5 to 6 messages a frame for saturation at 941 ps and 8 to 9 at
  800 ps, so that four ports offer about 569 and 676 million messages a second);
- the slow packet behind which short frames pile up in the FIFO cases and in the MAC
  resets in a flood, sized so that the lane's backlog lasts as long as at 941 ps;
- the MAC and core reset sweeps, which span the same time of a frame at either period;
- the MAC resets in a flood of short frames, of which one is aimed at each alignment with
  the staging grants that the fixed offsets missed.

The fill beyond the bound fails unless both lanes of the pair abort a frame, a revoked
copy sends error lines and a packet is lost. The MAC reset sweep fails unless one of its
resets acts after a lane has read a frame's last beat, and a timed MAC reset fails when no
line of its lane reaches the stash port within 64 edges.

The other runs are ``arbitration``, ``filter``, ``rings``, ``errors``, ``config``,
``resets`` and ``lanes``, and every run passes its own checks at that commit. Between them they cover
the arbitration cases, the filter ways and table updates, ring full and backpressure,
malformed packets and parity injection, the register bus, each reset alone and together,
and the requests-that-meet table of :doc:`interface` except its rows on a far jump's
commit and on a lane reset. :doc:`design_review` names the cases that cover each
finding.
