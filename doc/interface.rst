Interface
=========

Loggia-MDI takes Ethernet frames from four MAC receive ports, writes each accepted
message as one 64-byte line through the stash port into a ring in L2, and is set up
through an AXI4-Lite slave. This document gives everything that you can see at those
ports and registers. The internal pipeline is in :doc:`specification`.

Ports
-----

Ports ``rx0`` and ``rx1`` are feeds A and B of pair 0, and ``rx2`` and ``rx3`` are
feeds A and B of pair 1. Each takes one quarter of the west edge, ``rx0`` at the north
end. In the table, N stands for 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 11 7 30

   * - port
     - dir
     - width
     - clock
     - edge
     - budget (functional mode)
   * - ``core_clk``
     - in
     - 1
     - clock
     - south
     - main clock, from the chip PLL
   * - ``mac_clk``
     - in
     - 1
     - clock
     - west
     - from the MAC, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - clock
     - south
     - scan shift only
   * - ``cfg_clk_out``
     - out
     - 1
     - clock
     - south
     - ``core_clk`` divided by two, the clock of the AXI4-Lite interface
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - active low, asynchronous assertion
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - west
     - active low, asynchronous assertion
   * - ``rxN_tvalid``
     - in
     - 1
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tdata``
     - in
     - 64
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tkeep``
     - in
     - 8
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tlast``
     - in
     - 1
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tuser``
     - in
     - 1
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tparity``
     - in
     - 2
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tstamp``
     - in
     - 64
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``rxN_tstamp_parity``
     - in
     - 2
     - ``mac_clk``
     - west
     - input 1,020 ps
   * - ``stash_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - output 515 ps
   * - ``stash_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - input 470 ps
   * - ``stash_addr``
     - out
     - 34
     - ``core_clk``
     - east
     - output 515 ps
   * - ``stash_addr_parity``
     - out
     - 2
     - ``core_clk``
     - east
     - output 515 ps
   * - ``stash_data``
     - out
     - 512
     - ``core_clk``
     - east
     - output 515 ps, bits 511:256 in the north half of the edge and 255:0 in the south half
   * - ``stash_parity``
     - out
     - 16
     - ``core_clk``
     - east
     - output 515 ps, bits 15:8 in the north half of the edge and 7:0 in the south half
   * - ``axil_awvalid``, ``axil_awaddr[15:0]``, ``axil_wvalid``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bready``, ``axil_arvalid``, ``axil_araddr[15:0]``, ``axil_rready``
     - in
     -
     - ``cfg_clk_out``
     - south
     - input 850 ps from the ``cfg_clk_out`` pin
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp[1:0]``, ``axil_arready``, ``axil_rvalid``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_irq``
     - out
     -
     - ``cfg_clk_out``
     - south
     - output 850 ps to the ``cfg_clk_out`` pin
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - input 4.0 ns in shift mode
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - output 4.0 ns in shift mode

An input budget is the latest arrival at the pin after the clock edge, and an output
budget is the time left outside the block before the next edge. Minimum delays are 0.
The MAC and stash budgets count from the mean clock arrival at the block's port
registers. The AXI4-Lite budgets count from the edge at the ``cfg_clk_out`` pin, so an
output of the block is valid at its pin at most 1,032 ps after that edge.

The budgets in the table are those of release 1.1, with ``core_clk`` at 941 ps. The
1.25 GHz grade keeps each budget's share of its own clock's period, as below. Its
AXI4-Lite outputs are valid at the pin at most 880 ps after the ``cfg_clk_out`` edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - release 1.1, 941 ps
     - 1.25 GHz grade, 800 ps
   * - ``rxN_*`` inputs (40% of ``mac_clk``)
     - 1,020 ps
     - 1,020 ps
   * - ``stash_*`` outputs (55% of ``core_clk``)
     - 515 ps
     - 440 ps
   * - ``stash_ready`` (50% of ``core_clk``)
     - 470 ps
     - 400 ps
   * - ``axil_*`` each way (45% of ``cfg_clk_out``)
     - 850 ps
     - 720 ps

Receive ports
-------------

Each receive port is AXI4-Stream without ``tready``: the MAC cannot be stalled, and
the block takes a beat on every ``mac_clk`` edge at which ``tvalid`` is high. Byte k
of a beat is ``tdata[8k+7:8k]`` and is the k-th byte on the wire. ``tkeep`` marks the
valid bytes of the last beat. ``tuser`` is sampled with ``tlast`` and flags a frame
error. ``tparity`` covers all 64 bits of ``tdata``, and is checked on every beat that
has at least one ``tkeep`` bit set.
``tstamp`` and ``tstamp_parity`` are sampled with the first beat of a frame, which is
the first beat after a ``tlast`` (or after a reset, see `Resets`_).

Packet format
-------------

A frame is accepted when it is a UDP multicast packet in this format. Multi-byte header
fields, and each message's length and instrument ID, are big-endian. Offsets are for a frame without a VLAN tag; a tag adds 4 to every
offset from the IPv4 header on.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - bytes
     - field
     - rule
   * - 0 to 5
     - destination MAC
     - multicast (bit 0 of byte 0 set)
   * - 12 to 13
     - ethertype
     - 0x0800, or 0x8100 followed by a 2-byte tag and then 0x0800
   * - 14
     - version and IHL
     - 0x45 (version 4, no options)
   * - 16 to 17
     - IPv4 total length
     - at least 36
   * - 20 to 21
     - flags and fragment offset
     - MF = 0 and offset = 0
   * - 23
     - protocol
     - 17 (UDP)
   * - 30 to 33
     - destination address
     - first octet 224 to 239
   * - 38 to 39
     - UDP length
     - IPv4 total length minus 20
   * - 42 to 43
     - session
     - session[15:7] equal to the pair's ``SESSION_BASE``
   * - 44 to 47
     - sequence
     - 32 bits
   * - 48 to 49
     - message count
     - carried, not checked
   * - 50 on
     - messages
     - to the end of the UDP payload

The IPv4 header checksum, the UDP checksum and the UDP ports are not checked. Bytes
after the UDP payload (Ethernet padding) are ignored.

Each message starts with a 16-bit length that counts the whole message, the two length
bytes included. Message bytes 2 to 5 hold the 32-bit instrument ID. A valid length is
12 to 48.

The channel of a packet is ``{pair, session[6:0]}``, where the pair is bit 1 of the
port number, so the A and B copies of one packet always share a channel and the two
pairs never do. The feed is bit 0 of the port number (0 for A, 1 for B).

What happens to a frame is decided in this order.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - condition
     - outcome
     - lane counter
   * - Ethernet, IPv4 or UDP check fails
     - frame ignored (not an error)
     - frames ignored
   * - UDP length not equal to the IPv4 total length minus 20
     - packet dropped
     - malformed packets
   * - session[15:7] differs from the pair's ``SESSION_BASE``
     - packet dropped
     - foreign sessions
   * - arbiter verdict other than pass
     - rest of the packet dropped
     - packets dropped by the arbiter
   * - a length below 12 or above 48, or a message that runs past the UDP payload
     - the rest of the packet dropped, complete messages kept
     - malformed packets
   * - frame error (``tuser``, a ``tdata`` or ``tstamp`` parity mismatch, ``tlast``
       before the end of the UDP payload, or an abort entry that ends the frame)
     - see `Frame errors`_
     - frame errors, and for an abort also aborted frames

After a malformed message the lane stops following the payload. A ``tlast`` before the
payload's end is then no frame error, and the packet commits, while ``tuser`` and parity
errors still count as frame errors and revoke it. A frame that ends in the beat of a
failing length prefix counts only as a frame error.

An error (``tuser``, or a ``tdata`` or ``tstamp`` parity error) found in or before the beat
whose check fails counts the frame only as a frame error. One found later counts beside
that outcome. A copy that the arbiter drops still counts ``tuser`` and parity errors as
frame errors. Whether it counts a truncation or a malformed message that the lane meets
before the verdict arrives is free.

A frame is judged with ``SESSION_BASE`` as it stands when the beat that holds its session
is read. For a write that the slave takes less than 4 core cycles before that read, either
base is free.

A check is made only when every byte that it reads has arrived, so a frame that ends
early is never judged on bytes beyond its last ``tkeep`` byte. A frame that ends before
its UDP header (a frame of 34 bytes or fewer, or 38 with a VLAN tag) is ignored. A frame
that reaches into its UDP header, passes every check whose bytes it holds and ends before
the end of its UDP payload is truncated, which is a frame error. A short frame is
therefore truncated when it ends inside its UDP header or session header, unless a UDP
length or session that it already holds fails its check.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - frame length, no tag
     - with a VLAN tag
     - outcome when the Ethernet and IPv4 checks pass
   * - up to 34 bytes
     - up to 38 bytes
     - ignored
   * - 35 to 39
     - 39 to 43
     - truncated
   * - 40 to 43
     - 44 to 47
     - malformed if the UDP length is wrong, else truncated
   * - 44 up to the end of the UDP payload, less one
     - 48 up to the end of the UDP payload, less one
     - malformed or foreign if that check fails, else truncated

The lane counts as received every frame that starts while it is enabled. A malformed
message is looked up only if its lookup went out before the length check failed, which
happens when its ID arrived after the FIFO had run empty. Each malformed packet therefore
adds at most one filter lookup that gives no line, and none when its beats arrived behind
traffic. A message that starts with fewer than 12 bytes of UDP payload left fails in the
beat that holds its start, from its position and the UDP length, even when the frame ends
in that beat before its length prefix, so a frame cut there counts as malformed as well as
truncated. Any other message that runs past the UDP payload fails its check in the beat
after the one that completes its length prefix. If it starts at byte 3 to 6 of a beat,
its ID is complete only in that later beat, so it is never looked up.

While ``CONTROL.enable`` is 0, or while the clear sweep after a core reset runs
(``STATUS.sweep_done`` is 0), each lane discards whole frames and counts their beats
(beats discarded while disabled). A frame that started while the lane was enabled is
finished normally.

Feed arbitration
----------------

A lane asks the arbiter about the packet's channel and sequence in the beat that holds
byte 47 (51 with a VLAN tag), the last byte of the sequence, and waits for the verdict
before it passes any message. The message count is not waited for, and the header beats
are the beats up to that one. The arbiter keeps
one entry per channel (see `Channel table`_) with the expected sequence and a window of
24 bits, in which bit i set means that sequence expected - 1 - i is missing. With
d = sequence - expected in 32-bit serial arithmetic (signed), the verdicts are these.
The first row that matches applies.

.. list-table::
   :header-rows: 1
   :widths: 24 16 40 20

   * - case
     - verdict
     - entry afterwards
     - arbiter counter
   * - channel and sequence equal to the open packet of another lane
     - duplicate
     - unchanged
     - shadowed
   * - parity error in the entry read
     - error
     - rewritten as the all-zero entry
     - parity errors
   * - entry not valid
     - pass (provisional)
     - unchanged until the packet ends (see below)
     - passed
   * - d = 0
     - pass
     - expected + 1, window shifted up by one
     - passed
   * - 1 <= d <= 23
     - pass with gap
     - expected = sequence + 1, the skipped sequences marked missing (window shifted
       up by d + 1, then bits d to 1 set), gap flag set
     - passed, gaps
   * - d >= 24
     - pass with gap
     - unchanged until the packet ends (see below)
     - passed, gaps
   * - -24 <= d <= -1, window bit (-d - 1) set
     - pass (fill)
     - that bit cleared
     - passed, fills
   * - -24 <= d <= -1, bit clear
     - duplicate
     - unchanged
     - duplicates
   * - d < -24
     - late
     - unchanged
     - late

The arbiter remembers, for each lane, the packet that it passed until the lane reports
that packet's end, or until a lane reset revokes it (see `Resets`_). Two kinds of pass
are provisional and leave the entry unchanged at the header: the first packet on an
entry that is not valid, and a jump of 24 or more (a far jump). A clean end (commit) of
a provisional pass reads the entry as it stands then and applies the packet to it, as
follows. Commits therefore apply in the order they arrive, from the current entry.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - provisional commit
     - entry afterwards
   * - entry not valid, and the other lane of the pair holds an open provisional pass on
       the channel k = 1 to 23 behind
     - valid, expected = sequence + 1, this feed, window bits 1 to k set (the other
       lane's sequence and every one between), gap flag set if k >= 2
   * - entry not valid, and that pass lies 24 or more behind
     - valid, expected = sequence + 1, this feed, the 23 sequences below it missing, gap
       flag set
   * - entry not valid otherwise
     - valid, expected = sequence + 1, this feed, window 0, gap 0
   * - 0 to 23 ahead
     - advanced as in the table above
   * - 24 or more ahead
     - expected = sequence + 1, the 23 sequences below it missing, gap flag set
   * - up to 24 behind
     - its window bit cleared
   * - further behind
     - unchanged

A frame error (revoke) of a pass marks the packet's sequence missing again if it lies
in the window of a valid entry, and sets the gap flag, so the other feed's copy can
still pass. A revoke of a pass that is not provisional sets the gap flag also when the
sequence lies outside the window. A revoke of a provisional pass changes nothing else.
A corrupted sequence number, first packet included, therefore never moves the expected
sequence. While such a packet is open as the first on its channel, the other lane's
commit that makes the entry valid treats it as a real packet, so it can mark sequences
missing and set the gap flag. The arbiter counts revokes, and commits that apply a
jump of 24 or more. A provisional commit, or a revoke of a pass that is not provisional,
that finds a parity error in the entry rewrites it as the all-zero entry and counts a
parity error.

The gap bit of a line's descriptor is set on every line of a packet that passed with a
gap. A window of 24 is the largest A/B skew, in packets per channel, that the block
covers. A copy that arrives later than that is counted as late.

The arbiter takes at most one request every second core cycle, and none in a cycle in
which it writes an entry back. A software table access waits for such a cycle and goes
ahead of the lanes. The lanes are served in round-robin order. The arbiter serves the
first lane that asks, counting from the lane after the one that it served last (lane 0
follows lane 3), and only serving a lane moves the order on. Cycles in which the arbiter
takes no lane request, because it is busy or a software access goes first, leave the
order as it was.

While a lane asks, each lane that is served moves the order on toward it, so the arbiter
serves every other lane at most once before the asking lane. A request therefore waits
for at most one request of the partner lane and one of each lane of the other pair,
three in all. The revokes that follow a lane reset go ahead of all lane requests (see
`Resets`_), and the bound applies once they are done. Lanes that ask in the same cycle
are served in this order. For example, when lane 2 was served last and all four lanes
ask together, they are served in the order 3, 0, 1, 2, so the copy of a pair 0 packet on
lane 0 passes and the copy on lane 1 is dropped.

Lines
-----

Every message that passes arbitration and whose instrument ID hits in the filter becomes
one 512-bit line. Messages that miss are discarded. A lane also sends error lines after a
revoke, in the format given under `Frame errors`_. Message byte k is
``line[8k+7:8k]`` for k up to 47, and bytes after the message's length are zero.
The descriptor fills ``line[511:384]``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - bits
     - field
     - content
   * - 447:384
     - stamp
     - ``rxN_tstamp`` of the frame
   * - 479:448
     - sequence
     - packet sequence
   * - 487:480
     - channel
     - ``{pair, session[6:0]}``
   * - 493:488
     - length
     - message length in bytes (12 to 48)
   * - 495:494
     - lane
     - receive port number
   * - 496
     - gap
     - the packet passed with a gap
   * - 497
     - error
     - the packet had a frame error (see `Frame errors`_)
   * - 498
     - first
     - first message of its packet
   * - 503:499
     - queue
     - target queue from the filter
   * - 511:504
     - index
     - message index in the packet, from 0, wrapping at 256

The descriptor fields are binary values, so on a little-endian host the stamp is the
64-bit word at byte 48 of the line and the sequence the 32-bit word at byte 56. The
message bytes keep wire order.

Stash port
----------

The stash port is a valid/ready interface. A line is transferred on a ``core_clk``
edge at which ``stash_valid`` and ``stash_ready`` are both high. Once ``stash_valid``
is high, it stays high, and ``stash_addr``, ``stash_data`` and the parity outputs hold,
until the transfer. ``stash_addr`` is a line address (byte address divided by 64).
Lines leave in the order in which they were staged, except error lines that were held
behind an error line that waits for their ring (see `Frame errors`_). When
``stash_ready`` is held low, the staging buffer fills
and then drops new message lines (counted on their queue). Error lines are not dropped
there (see `Frame errors`_).

Rings
-----

Each queue has a ring of ``RING_SIZE`` lines at line address ``RING_BASE``. A line for
queue q goes to ``RING_BASE + RING_TAIL``, after which the tail advances modulo the size.
``RING_TAIL`` advances when the injector sends a line toward the stash port, so while
``stash_ready`` is low it can count up to two lines that have not been transferred yet.
An error line that finds its ring full is the exception (see `Frame errors`_).
The host consumes lines from ``RING_HEAD`` on and writes the new head when it has read
them. A ring is full when ``(tail + 1) mod size = head``, so it holds at most size - 1
lines. The head you write must be below the size.

A line is dropped, and its queue's ``RING_DROPS`` incremented, when its ring is not
enabled, its size is 0, its ring is full, or its ring state fails its parity check (which
also sets the injector's error flag). An error line that finds its ring full is written to
the free entry at the tail and placed at your next head write (see `Frame errors`_). A line whose queue is 8 or above (16
or above in the 16-queue derivative) is dropped and counted by the injector as dropped
with an invalid queue. Each write of a ring's base,
size or control stores a new ring parity. A write to ``RING_SIZE`` sets the tail to 0,
so disable a ring, set its base and size, write its head to 0 and then enable it.

Parity
------

Every parity field is two bits made by ``parity64``, as on the input and result buses of
the Knowledge-based Processor (Development of a Knowledge-based Processor Controller for
High Speed Track Trigger Applications, section 4.3.2). For a 64-bit word, bit 0 is the
XOR of the even-numbered bits and bit 1 the XOR of the odd-numbered bits, so the parity
is even. A narrower field is zero-extended to 64 bits first.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - parity
     - covers
     - checked by
   * - ``rxN_tparity``
     - ``rxN_tdata``, every beat with a ``tkeep`` bit set
     - the lane (frame error)
   * - ``rxN_tstamp_parity``
     - ``rxN_tstamp``, first beat
     - the lane (frame error)
   * - ``stash_parity[2w+1:2w]``
     - ``stash_data[64w+63:64w]``, w = 0 to 7
     - the receiver
   * - ``stash_addr_parity``
     - ``stash_addr``
     - the receiver
   * - channel entry bits 60:59
     - entry bits 58:0
     - the arbiter at each read
   * - filter entry bits 39:38
     - entry bits 37:0
     - the filter at each read
   * - ring state
     - base and size
     - the injector at each use

The line parity is made when the line is assembled and travels with it, so a fault in
the staging memory shows at the stash port. Hardware makes the table and ring parity at
each write. For example, ``parity64(0x12345678)`` is 2.

Frame errors
------------

A frame error found before the session header is complete (a timestamp parity error, or
a ``tdata`` parity error in a header beat) drops the packet without asking the arbiter.
Nothing is passed or revoked, so the other copy passes as the first copy. The lane counts
such a packet only as a frame error.

A frame error on a packet that has passed revokes its sequence (see
`Feed arbitration`_), and so does a lane reset in the middle of a passed packet (see
`Resets`_). Lines of that packet that are still inside the lane when the error is found
(in its message buffers, or in its line register waiting for the filter or the staging
buffer) carry the descriptor's error bit. Lines that have already left the lane cannot be
recalled, so one sequence can reach a ring twice: first the failed copy's early lines,
then the other feed's copy, which passes as a fill.

So that you know which lines to discard, the lane then sends one error line to every
queue (0 to 7, or 0 to 15 in the 16-queue derivative) that took a line of the revoked
packet without the error bit from that lane. An error line is a line with length 0,
which no message line has.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - bits
     - field
     - content of an error line
   * - 447:0
     - none
     - not defined, but covered by the line parity as sent
   * - 479:448
     - sequence
     - sequence of the revoked packet
   * - 487:480
     - channel
     - channel of the revoked packet
   * - 493:488
     - length
     - 0
   * - 495:494
     - lane
     - receive port number of the failed copy
   * - 496
     - gap
     - 0
   * - 497
     - error
     - 1
   * - 498
     - first
     - 0
   * - 503:499
     - queue
     - the queue of this ring
   * - 511:504
     - index
     - 0

A lane sends its error lines in increasing queue order, after every line of the packet
that left it without the error bit and before any later line of its own. Lines of the
packet that carry the error bit can come before or after them, and lines of other lanes
can come between them. No error line is sent when no line of the packet had left the lane
without the error bit.

An error line is never dropped for a full staging buffer or a full ring. While no staging
slot is free, it waits in its lane, and the lane passes no other line until the error line
is staged, so a long stall of the stash port can make the lane lose frames (counted as
aborted). When a slot is free, the error line goes ahead of the other lane of its pair.

A full ring always leaves the entry at ``RING_TAIL`` free. An error line that finds its
ring full is written to that entry at once, and ``RING_TAIL`` stays where it is. The line
then waits for the ring. It holds no staging slot and takes no further injector decision,
however long you leave the ring full. Your next write of ``RING_HEAD`` with a new value
places it: ``RING_TAIL`` advances by one, and the error line is the newest line in the
ring, ahead of every later line for it. While the line waits, the ring counts as full for
every other line. A write of the ring's base or size, or a write of ``RING_CONTROL`` that
disables the ring or stores its parity inverted, ends the wait without placing the line.
The line has then been counted as stashed, and ``RING_DROPS`` does not count it. A write of
``RING_CONTROL`` that keeps the ring enabled leaves the line waiting.

A later error line for a ring that waits, or that holds error lines as below, is never
written to the free entry. It is dropped and counted in ``RING_DROPS`` when its lane has
placed no message line in the ring since the last error line of that lane for it that the
injector sent, wrote to the free entry, or held or dropped behind a waiting line, because
its copy then has no line there. An error line dropped because its ring is disabled, has
size 0 or fails its parity check does not count here. Otherwise the error line keeps its
staging slot and is held, at most one for each lane and ring and none from the waiting
line's lane, and it takes no injector decision while the ring waits, however long you
leave it full. When the wait ends, the held lines go ahead of every other line. Each is
placed while the ring has room, and the first that finds it full is written to the free
entry and waits as above. A ring that holds lines counts as full for every other message
line until it has taken them, so no line staged after a held error line reaches that ring
before it. The error lines of one packet can still reach their rings out of queue order.
An error line is also dropped and counted in ``RING_DROPS`` when its ring is disabled, has
size 0 or fails its parity check.

Discard every line whose descriptor has the error bit. When an error line arrives in a
ring, also discard the lines of that ring with the same lane, channel and sequence that
came before it. Keep all other lines, the other feed's copy included. The channel's gap
flag and the arbiter's revoke counter also show that the sequence was revoked.

Every line of a failed copy that reaches a ring without the error bit is followed in that
ring by the copy's error line, as long as the ring stays enabled, keeps its base and size
and passes its parity check until then, and no core reset comes between. With these rules
you then keep each message at most once and no line of a failed copy. If you disable a
ring, write its base or size, or see the injector's error flag while lines reach it, the
lines that it held can include lines of a failed copy without their error line.

Where no other copy comes (it was lost, or it was dropped as shadowed while the failed
copy was still open), the sequence stays missing in the window and the gap flag is set,
and this is how you see the loss.

Gap fills
---------

Normally only one copy of each packet passes, so each pair needs at most the rate of one
feed. In an overlap, both lanes of a pair have a passed packet open at once, so both
copies pass. A gap fill makes one, because while a copy fills a gap (it passes as a
fill), the other copy passes the packets after the gap. Two copies that arrive less than a packet
apart can also make one, with no fill or gap recorded. The block serves the lanes pair
first, at the filter and at the staging buffer (see `Requests that meet`_), so each pair
gets at least half of the block's lookups and lines whatever the other pair does, and an
overlap on one pair never costs the other pair a beat.

When no message of the pair is shorter than the length in the table below, the pair
absorbs an overlap of any length. A feed whose messages only average that length or more
is not enough, because a run of shorter messages counts as below. Otherwise, with every
beat valid on all four ports, the pair absorbs an overlap in which the lane that runs out
of passed messages first passes at most the bound in the table, of messages of any
length. For a gap fill, that is the total of the fill packets that the copy behind passes
one after another, not each fill packet alone. The pair then needs up to the recovery
time in the table before the next overlap has the same room. These figures depend on the
``core_clk`` period, and :doc:`specification` derives them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1, 941 ps
     - 1.25 GHz grade, 800 ps
   * - lookups and lines of the block
     - 531.25 million a second
     - 625 million a second
   * - lookups and lines for each pair, at least
     - 265.6 million a second
     - 312.5 million a second
   * - shortest message with which a pair absorbs any overlap
     - 24 bytes
     - 20 bytes
   * - overlap bound
     - 9 messages
     - 14 messages
   * - recovery after an overlap at the bound
     - about 2 µs
     - about 0.2 µs

Beyond that bound, a lane of the pair finds its input FIFO full and loses the frame that
it is receiving, as when a beat finds the FIFO full at any other time (see `Resets`_).
Either copy can be aborted, or both. This is what you see.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - where
     - what you see
   * - lane ``UNIT_ERROR``
     - bit 2 (abort) set, and so the lane's bit of ``IRQ_STATUS``
   * - lane counters
     - Aborted frames rise by one for each frame lost. Frame errors rise by one only for
       a lost frame whose first beat the lane had already taken, and not for a frame lost
       from its first beat.
   * - arbiter counters
     - Revokes rise by one for each aborted packet that had passed, and shadowed by one
       for each copy dropped while the aborted copy was still open.
   * - channel entry
     - the aborted packet's sequence marked missing in the window, and the gap flag
       (bit 57) set
   * - rings
     - the lines of the aborted copy that left its lane before the abort, with the error
       lines of `Frame errors`_

An aborted packet that had passed is lost whenever its other copy reaches the arbiter
before the aborted frame's last beat has arrived. The lane records the loss only after
that beat, so the packet stays open until then, and the other copy is dropped as
shadowed. An aborted fill packet is lost too, because its other copy had been lost
already. In both cases the sequence stays missing in the window and the gap flag shows
the loss. A copy that arrives after the revoke passes as a fill and starts a new overlap,
so under a load beyond the bound a loss can follow with every packet. The other pair
loses nothing.

Register bus
------------

The AXI4-Lite slave uses a 16-bit byte address and 32-bit data, and answers every
access with OKAY. Address bits 1:0 are ignored, so every access is to a whole 32-bit
register. It holds one write and one read in flight. AW and W can arrive in either order
or together. Unmapped addresses read zero and ignore writes.

A write with all four strobes set writes the register. A write with no strobe set writes
nothing. A write with some strobes set is done as a read of the register, a merge of the
strobed bytes and a write of the whole register, so the other bytes are written back as
they were read. Keep this in mind for registers whose write has a side effect (counters,
``UNIT_ERROR`` and ``TABLE_COMMAND``).

Inside the block, a register write is presented to the core units for one ``cfg_clk_out``
cycle, which is two ``core_clk`` cycles, and the units apply it in both. Every register is
therefore written so that applying a write twice gives the same result. A read samples the
register at the end of the second ``cfg_clk_out`` cycle after the address is presented.

Register map
------------

Addresses are byte addresses. RW registers reset to 0 unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D444902
     - block identifier, whose bits 7:0 are the metal revision (0x01 up to release 1.3);
       0x4D445101 in the 16-queue derivative
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 enable (lanes take frames)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``sweep_done`` (set when the clear sweep after a core reset has ended)
   * - 0x000C
     - ``IRQ_STATUS``
     - RO
     - 0
     - bits 3:0 lanes 0 to 3, bit 4 arbiter, 5 filter, 6 staging buffer (always 0 up to
       release 1.3), 7 injector
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 7:0, as ``IRQ_STATUS``
   * - 0x0014
     - ``SESSION_BASE0``
     - RW
     - 0
     - bits 8:0, session[15:7] of pair 0
   * - 0x0018
     - ``SESSION_BASE1``
     - RW
     - 0
     - bits 8:0, session[15:7] of pair 1
   * - 0x001C
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0, no function
   * - 0x0100
     - arbiter
     -
     -
     - unit registers below
   * - 0x0200
     - filter
     -
     -
     - unit registers below
   * - 0x0300
     - staging buffer
     -
     -
     - unit registers below
   * - 0x0310
     - staging ``UNIT_ERROR``
     - W1C
     - 0
     - bit 0 ``line_dropped``, set when a line is dropped because every slot is taken.
       The other bits read 0, as the whole register did up to release 1.3
   * - 0x0400 + 0x100 x lane
     - lane 0 to 3
     -
     -
     - unit registers below
   * - 0x1000
     - injector
     -
     -
     - unit registers below
   * - 0x1100 + 0x20 x q
     - queue 0 to 7, or 0 to 15 in the 16-queue derivative
     -
     -
     - ring registers below

Each unit's registers sit at these offsets from its base.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - offset
     - register
     - access
     - fields
   * - 0x00
     - ``TABLE_ADDRESS``
     - RW
     - arbiter bits 7:0 channel; filter bits 10:9 way, bits 8:0 set
   * - 0x04
     - ``TABLE_DATA_LOW``
     - RW
     - entry bits 31:0
   * - 0x08
     - ``TABLE_DATA_HIGH``
     - RW
     - entry bits 63:32 (arbiter) or 39:32 (filter)
   * - 0x0C
     - ``TABLE_COMMAND``
     - WO, bit 31 RO
     - write bits 1:0 = 1 to read the entry, 2 to write it; bit 4 with a write stores
       the parity inverted; bit 31 reads 1 while the access is busy
   * - 0x10
     - ``UNIT_ERROR``
     - W1C
     - sticky error flags, write 1 to clear
   * - 0x20 + 4k
     - counter k
     - RO, write clears
     - 16 bits, wrapping; a write of any value clears it

Only the arbiter and the filter have the table registers. All counters and flags reset
to 0.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - unit
     - ``UNIT_ERROR`` flags
     - counters, k = 0 upward
   * - lane
     - bit 0 ``tdata`` parity, bit 1 ``tstamp`` parity, bit 2 abort
     - frames received, packets passed, packets dropped by the arbiter, frames ignored,
       foreign sessions, malformed packets, frame errors, aborted frames, beats discarded
       while disabled
   * - arbiter
     - bit 0 entry parity
     - passed, duplicates, late, gaps, fills, revokes, far jumps committed, shadowed,
       parity errors
   * - filter
     - bit 0 entry parity
     - lookups, hits, misses, parity errors
   * - staging buffer
     - bit 0 ``line_dropped``, by the same drops as lines dropped while full
     - lines staged, lines dropped while full, slots in use (read only, not cleared)
   * - injector
     - bit 0 ring parity
     - lines stashed, lines dropped with an invalid queue

Each queue q from 0 to 7 has these registers at 0x1100 + 0x20 x q. The addresses of
queues 8 and above read 0 and ignore writes. In the 16-queue derivative, queues 0 to 15
have them, from 0x1100 to 0x12FF (queue 15 at 0x12E0), and 0x1300 and above read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - offset
     - register
     - access
     - fields
   * - 0x00
     - ``RING_BASE_LOW``
     - RW
     - line address bits 31:0
   * - 0x04
     - ``RING_BASE_HIGH``
     - RW
     - bits 1:0, line address bits 33:32
   * - 0x08
     - ``RING_SIZE``
     - RW
     - bits 15:0, lines
   * - 0x0C
     - ``RING_HEAD``
     - RW
     - bits 15:0, written by the host
   * - 0x10
     - ``RING_TAIL``
     - RO
     - bits 15:0, next line to write
   * - 0x14
     - ``RING_CONTROL``
     - RW
     - bit 0 enable; bit 4 (write only) stores the ring parity inverted
   * - 0x18
     - ``RING_DROPS``
     - RO, write clears
     - bits 15:0, lines dropped on this queue

All ring registers reset to 0.

Tables
------

Channel table
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 31:0
     - expected
     - next expected sequence
   * - 55:32
     - window
     - bit i set: sequence expected - 1 - i is missing
   * - 56
     - feed
     - feed of the packet that last moved ``expected``
   * - 57
     - gap
     - a gap or a revoke was seen on this channel; stays set until software rewrites
       the entry
   * - 58
     - valid
     - entry in use
   * - 60:59
     - parity
     - over bits 58:0
   * - 63:61
     - zero
     -

An all-zero word is a valid-parity entry that is not in use, and this is what the clear
sweep writes.

Filter table
~~~~~~~~~~~~

The filter holds 4 ways of 512 sets. An instrument ID maps to the set

``h = id[8:0] ^ id[17:9] ^ id[26:18] ^ {4'b0, id[31:27]}``

(for example, ID 0x12345678 maps to set 0x0DC). All four ways of the set are compared,
and when more than one hits, the lowest way wins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits
     - field
     - meaning
   * - 31:0
     - id
     - instrument ID
   * - 32
     - valid
     - entry in use
   * - 37:33
     - queue
     - target queue
   * - 39:38
     - parity
     - over bits 37:0
   * - 63:40
     - zero
     -

An entry with a parity error counts as a miss for its way and sets the filter's error
flag, and the filter's parity error counter counts each such way.

Table access
~~~~~~~~~~~~

To write an entry, write ``TABLE_ADDRESS``, ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``,
then write 2 to ``TABLE_COMMAND``, and poll until bit 31 reads 0. Hardware stores the
protected bits (58:0 of a channel entry, 37:0 of a filter entry) and makes the parity, so
the other bits that you write are ignored. With bit 4 set, parity bit 0 (entry bit 59 or
38) is stored inverted. To read an entry, write its address, write 1 to
``TABLE_COMMAND``, poll bit 31, then read the two data registers, which return the whole
entry with its parity.

A command starts one access, even though the bus applies the write twice. A command
written while bit 31 reads 1, or with bits 1:0 other than 1 or 2, is ignored. A command
written during the clear sweep waits until the sweep has ended.

Interrupts
----------

A unit's interrupt is the OR of its ``UNIT_ERROR`` flags, and ``IRQ_STATUS`` shows all
of them. ``axil_irq`` is a registered level output, high while any bit of ``IRQ_STATUS``
is set together with the same bit of ``IRQ_ENABLE``. Clear it by writing 1 to the flags
in the unit's ``UNIT_ERROR``.

The staging buffer sets ``line_dropped`` at the edge at which it would have written the
dropped line into a slot, and ``axil_irq`` rises at the next rising edge of
``cfg_clk_out``. For a frame of one message without a VLAN tag and no other traffic, that
is 9 or 10 ``core_clk`` cycles after the lane reads the frame's last beat, at the first
``cfg_clk_out`` edge at least 9 cycles after it. The read is the third ``core_clk`` edge
after the ``mac_clk`` edge that follows the one at which the port takes the beat. A
simulation without delays shows the rise 2 cycles earlier, because there the ``cfg_clk``
register takes the flag at the edge that sets it.

Resets
------

Each reset port is active low. Its assertion is asynchronous, and its release is
synchronized inside the block. The core side of the lanes and the arbiter take the lane
reset through two further ``core_clk`` flops, so they act on a ``mac_rst_n`` at the
third ``core_clk`` edge after it falls, all at the same edge. Either ``core_rst_n`` or ``mac_rst_n`` clears both
sides of every lane's input FIFO and every lane's parser. The lanes' line buffers are
cleared only by ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset alone
     - clears
     - effect on the other domains
   * - ``core_rst_n``
     - every core unit with its registers, rings included, and both sides of every
       lane; starts the clear sweep of both tables (256 core cycles)
     - ``cfg_clk_out`` stops low two ``core_clk`` cycles after the synchronized reset
       and restarts after it, so an AXI4-Lite access pauses and then completes; the
       configuration registers keep their values
   * - ``mac_rst_n``
     - the input FIFO and the parser of every lane, with the lane counters and flags;
       the arbiter revokes the lanes' open packets, and lines already in a lane's line
       buffers are still delivered (see below)
     - the other units, the tables, the rings and the configuration are kept
   * - ``cfg_rst_n``
     - the configuration registers, which return to 0, so ``CONTROL.enable`` is 0. An
       AXI4-Lite access that the slave has taken is never answered, so reset the master
       with ``cfg_rst_n``. Whether such a write takes effect in a register or table that
       ``cfg_rst_n`` does not clear is free. One that the slave has not taken is taken
       after the release.
     - lanes finish their current frame and then discard frames; tables, rings and
       counters are kept, and lines already accepted still reach the stash port

.. list-table::
   :header-rows: 1
   :widths: 16 48 18 18

   * - reset
     - minimum length
     - at 941 ps
     - at 800 ps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``mac_clk`` cycles, whichever is longer
     - 15.1 ns, 16 ``core_clk`` cycles
     - 12.8 ns, 16 ``core_clk`` cycles
   * - ``mac_rst_n``
     - 4 ``mac_clk`` cycles and 16 ``core_clk`` cycles, whichever is longer
     - 15.1 ns, 16 ``core_clk`` cycles
     - 12.8 ns, 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - 8 ``cfg_clk_out`` cycles
     - 15.1 ns
     - 12.8 ns

``cfg_clk_out`` does not run during a core reset. When you assert ``cfg_rst_n`` and
``core_rst_n`` together, hold both for the longer minimum. The configuration logic then
completes its reset in the first ``cfg_clk_out`` cycles after the clock restarts.

No port accepts a transfer while the logic behind it is in reset:

- The AXI4-Lite ready and valid outputs and ``axil_irq`` are low while either the
  synchronized configuration reset or its copy delayed by two flops is low. During a
  core reset ``cfg_clk_out`` stops, so no transfer can complete.
- ``stash_valid`` is low during a core reset.
- A receive port has no ready, so beats that arrive while its lane is in reset are lost.
  After a lane reset the lane cannot tell whether a beat starts a frame, so it discards
  beats up to and including the next ``tlast``, loses that frame and receives normally
  from the following frame on. A ``tlast`` that the port takes within three ``mac_clk``
  edges after ``mac_rst_n`` rises can still fall in the reset, and the lane then loses the
  next frame instead.

A lane also loses a frame when one of its beats finds the input FIFO full, or when its
first beat finds the timestamp FIFO full. It then discards the rest of that frame. Until
the lane has room to record the loss, it takes no further beat, so every frame that
arrives meanwhile is lost as well. The lane counts every lost frame once in aborted
frames and sets its abort flag, so the counter rises by exactly the number of frames
lost. While the lane is disabled and not inside a frame that started while it was
enabled, a loss counts as one beat discarded while disabled instead, whatever the number
of frames. A lost frame whose first beats the parser had
already taken also ends as a frame error, and revokes its packet if that had passed.

A lane reset in the middle of a passed packet revokes that packet. A packet is open from
its pass until the arbiter takes its commit or revoke, a few cycles after its last beat.
At a ``mac_rst_n`` the arbiter revokes the open packet of every lane as for a frame error
(see `Feed arbitration`_), counts each in its revoke counter, and applies all of these
revokes before it takes any lane request after the reset. The lines of that packet are
treated as at a frame error found when the reset starts (see `Frame errors`_):

- a message of the packet that is complete in the lane's line buffers is still looked up
  and delivered, with the error bit;
- the message that the lane was receiving, and every message whose verdict had not
  reached the lane, is discarded;
- lines that had left the lane without the error bit are followed by error lines.

A packet whose commit the arbiter took before the reset stays passed, and its lines still
in the lane's line buffers are delivered without the error bit. Clearing
``CONTROL.enable`` or a configuration reset never cuts a frame, because a lane finishes
the frame that it has started, so neither revokes a packet.

Requests that meet
------------------

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - A and B copies of one packet ask the arbiter in the same cycle
     - The copy on the lane that comes first in the round-robin order passes (see
       `Feed arbitration`_). The other is dropped as shadowed while the first is open,
       or as a duplicate after it.
   * - Back-to-back packets on one channel
     - The next request that the arbiter can accept is two cycles behind the first.
       Requests take effect in the order in which the arbiter accepts them, and the
       second sees the entry as the first left it.
   * - The commit that makes an entry valid against a provisional pass of the other feed
       on the same channel that is still open
     - The commit marks the open packet's sequence and every sequence between missing,
       as far as the window reaches (see `Feed arbitration`_). A clean end of the open
       packet then clears its own bit, and the sequences between pass as fills. A revoke
       while its sequence is in the window leaves the bit set and sets the gap flag.
   * - A far jump's commit against a packet of the other feed on the same channel
     - The commit applies the jump to the entry as the other feed's packets left it (see
       `Feed arbitration`_).
   * - A ``mac_rst_n`` against a packet open in the arbiter
     - The open packet is revoked before any lane request after the reset (see
       `Resets`_). A copy that the other lane offered while the packet was open was
       dropped as shadowed and is lost, which the gap flag shows.
   * - A ``mac_rst_n`` against the commit or revoke of a lane's packet
     - A commit or revoke that the arbiter took before the reset acts as usual. One that
       it had not taken yet is lost with the parser, and the packet is revoked.
   * - A software write of a channel entry against a compare-update of the same entry
     - They take effect in the order in which they enter the arbiter. In the same cycle,
       software goes first.
   * - A software write of a filter entry against a lookup of the same set
     - The write uses a cycle in which no lookup reads the table. A lookup that read the
       table before that cycle sees the old entry, and every later one the new entry. The
       order is free within the cycles of the write.
   * - A ring's tail update against the next line's ring-full check
     - Lines are decided one at a time, so the next check sees the new tail.
   * - A ``RING_HEAD`` write against a ring-full check in the cycle in which the write is
       on the register bus
     - The check sees the old head, so the line can be dropped as full. An error line
       is written to the free entry instead, and the write places it (see
       `Frame errors`_).
   * - A write that ends a wait against an error line that the injector has taken for
       that ring but not yet judged
     - The error line is held or dropped as if the ring still waited (see
       `Frame errors`_), and the line that the injector takes next for the ring is
       treated in the same way: a message line is dropped as full, and an error line is
       held or dropped. A run of error lines for the ring carries this on to the line
       after the run. Each such line takes one decision.
   * - A write of ``RING_BASE_LOW``, ``RING_BASE_HIGH``, ``RING_CONTROL`` or ``RING_SIZE``
       against an error line that waits for that ring
     - The wait ends and the line is not placed, unless the write is of ``RING_CONTROL``
       and keeps the ring enabled with its parity, which leaves the line waiting. Error
       lines held behind it are decided once the wait has ended, so they are dropped if
       the ring is then disabled or of size 0.
   * - Held error lines against the oldest staged line at the injector
     - A held line whose ring no longer waits goes first. Of several, the lowest queue
       goes first, and within a queue the line held last.
   * - Lanes with a lookup for the filter in the same cycle
     - The filter takes one lookup every second cycle at most. It alternates between the
       pairs and passes over any that has no lookup. Within a pair, the lookup of the lane
       with more messages in its two message buffers goes first, and the two lanes
       alternate when they hold as many. The others keep their lookup and are taken later.
   * - Lanes with a line for the staging buffer in the same cycle
     - One line is written every second cycle, with the pairs served as at the filter.
       Within a pair, an error line goes first. Otherwise the line of the lane with more
       messages held behind it (in its two message buffers) goes first, and the two lanes
       alternate when they hold as many. The others keep their line and are taken later.
   * - A ``mac_rst_n`` against the staging grant of a line
     - The grant is always completed. The staging buffer grants a line at the end of an
       odd cycle and takes it at the end of the next, wherever the reset falls and however
       long it is held, because a lane reset never clears the lane's line register. A line
       of the open packet that the lane still holds after the third ``core_clk`` edge
       after ``mac_rst_n`` falls carries the error bit. A line that leaves at that edge or
       earlier carries none, and its queue gets an error line (see `Resets`_).
   * - A staging-buffer drop and an injector drop on one queue in the same cycle
     - Both are counted in ``RING_DROPS``.
   * - A counter clear against a count
     - The clear wins, so a count in either core cycle of the clear is lost.
   * - A ``UNIT_ERROR`` clear against a new error
     - The flag stays set.
   * - An AXI4-Lite write and read pending together
     - The write goes first, so a read of the same address returns the new value.
