Loss beyond the overlap bound: a study of an early revoke
=========================================================

Review row T5 states a loss beyond the A/B overlap bound: a lane's FIFO fills,
the cut packet stays open in the arbiter until the aborted frame's last beat,
the other lane's intact copy is dropped as shadowed, and the revoke leaves no
copy of that sequence. A functional ECO on the release 1.1 layout was studied
to remove it. It was not built, because no change of that size meets the aim.
This record gives the scheme, what was measured and the review that decided it.

Scheme studied
--------------

When a beat inside a frame is dropped, the write side flips a cut bit that
crosses with the write pointer in its ``sync_cell``, widened from 5 to 6 bits.
Such a beat is dropped only while the FIFO is full, when no entry is written,
so the bits still change one at a time. The read side flags the frame at its
output as cut, and the parser then withholds a packet whose header is not yet
checked, revokes as soon as a pass comes, or revokes at once after a pass, and
skips the rest of the frame. The arbiter is unchanged. The change adds 5 flops
a lane (20 in all) in ``rx_fifo`` and logic in ``rx_parser``; a synthesis of one
lane alone gave 30 um2 more.

Three other schemes were set aside on worked timelines: the notice carried in
order by the abort entry (the parser reaches it only after its backlog, about
80 ns, and a shadowed check before the cut stays lost), holding the shadowed
copy until the open copy ends (a lane holds about 43 ns from empty, against
323 ns for the specification's frame Q), and priority at the filter for the
lane behind (it halves the overlap bound of 9 messages).

A Murphi model of the lane's abort protocol (4.3 million states, 69 s) and the
two existing models passed with the scheme, and the model's one counterexample
on the way (a frame cut at its last beat, followed by a one-beat frame lost
whole) fixed the rule that the synchronizer shows at most one change an edge.
The patched RTL passed all ten bench runs with latency 11 and 0 lost beats.

What it gained and what it broke
--------------------------------

======================================================  ===========  =========
run, beyond the bound                                   release 1.1  studied
======================================================  ===========  =========
``+test=workload``: aborted frames (lane 0 + lane 1)    5 + 5        1 + 2
``+test=workload``: revokes                             9            3
``+test=workload``: packets lost                        6            2
``+test=saturation``: message interval (cycles)         2.000        2.010
sustained overlap, 504 runs of 1,500 beats: lost        807          813
bursts, 450 runs of 400 beats: lost                     526          447
======================================================  ===========  =========

The two sweeps ran on a scratch copy of the testbench, which is not kept.
Under a sustained load the losses moved from shadowed copies (217 to 26) to
packets cut on both lanes, and the total did not fall. In the specification's
own example (P of 20 messages, Q of 80, rx1 about 93 ns behind), both FIFOs
dropped a beat at the same edge in every seed, so Q was lost in either
release. The saturation interval rose to 2.010, over the specification's
2.0: the studied RTL sends no lines for cut frames, which the released figure
counted.

A bench change written from the changed specification, by an author other
than the RTL's, checked the example with Q delivered once from rx1 and the
counters exact. It failed on the release 1.1 RTL (Q lost, 121 beats) and passed
on the studied RTL at the default seed, but only with rx1 about 133 ns behind
rather than 93 ns, and one message in a cut frame was looked up without a line
at ``+seed=12``, against the changed specification. Neither change is kept.

Review
------

A reader who had only the requirements and the changed specification worked
cases through it and reported ten findings. The crossing itself was sound.
The decisive ones:

- U1 (critical): an intact copy whose check the arbiter takes while the cut
  copy is still open (before the cut, or within the notice) is still shadowed
  and lost. The change states these losses itself, so the requirement is not
  met.
- U2 (major): with a verdict outstanding, the revoke is taken up to 23 core
  edges after the cut, not within the stated 14.
- U3 (major): a provisional pass (invalid entry, far jump) gives neither a
  fill nor a gap flag, and a shadowed copy on an invalid entry leaves no trace
  in the channel entry.
- U4, U5 (major): a cut before the header check can still raise a gap, and in
  the worked example the saved copy of Q is cut again under the example's own
  load, since the copy behind carries the backlog of P.
- U6 to U10 (minor): the 31 ns window is not an upper bound, the three-edge
  crossing has about 1 ps of margin under the one-period bound, counters of a
  cut packet are not specified at the ports, and some text is inconsistent.

Decision
--------

Both lanes of a pair grow at the same rate during an overlap, so either can
fill first or both at once. Only more buffering ahead of the filter, or a
larger share of lookups for a pair in overlap, removes the loss, and neither
fits an ECO on the released layout. The specification's statement of the loss
and row T5 stay as they are, and release 1.1 is unchanged.
