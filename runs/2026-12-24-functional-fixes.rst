Functional fixes after RTL freeze
=================================

Six open rows of the design review (F1, F4, F5, F6, S2 and S3) were RTL
changes after RTL freeze. The testbench and the reference model were changed
first, from the interface text written for each fix, so that each new check
was seen to fail on the frozen RTL before the RTL changed. The RTL changes are
commit e33c9b2.

Failing checks on the frozen RTL
--------------------------------

The new bench on the RTL of f54290b (the frozen RTL), first error of each run:

=============  ====================================================================  ==========
run            first error on the frozen RTL                                         row
=============  ====================================================================  ==========
workload       ``no error line for queue 0 after the revoked copy of lane 1``;       S3, S2
               beyond the bound, pair 1 lost 44 beats
arbitration    ``channel 96: no outcome fits the lines``, ``no error line for        S3
               queue 7``
errors         ``other copy during: error lines in rings 00000000, expected          S3
               11111111``
config         ``channel b7: no outcome fits the lines`` (missing error line)        S3
resets         ``channel 70 entry reads 0618c6300000046e, expected one of ...``;     F1, F4
               ``packet before a MAC reset in a flood has 6 of 10 lines and was
               not revoked``; the staging buffer's assertion at flood offset 1
lanes          ``frames that end in the header: lane 0 ignored reads 4, expected     F6, F5
               3``; ``7 frames lost and 6 counted as aborted``
latency,       pass                                                                  none
saturation,
filter, rings
=============  ====================================================================  ==========

Changes
-------

* S2: the filter and the staging buffer serve the two pairs in turn, then the
  two lanes of a pair. A pair keeps half the filter's rate, 265.6 M messages/s,
  against 260.4 M/s for one feed of 12-byte messages. The specification derives
  the overlap that a pair's buffering absorbs (9 messages of 12 bytes in
  consecutive fills, or any overlap with no message under 24 bytes) and the
  outcome beyond it.
* F5: the FIFO's write side counts lost frames in 16 bits, one abort entry
  carries the count, and the aborted-frame counter adds it a cycle later.
* F6: header checks use only bytes inside ``tkeep``. A frame that ends before
  its UDP header is ignored, one that ends later inside its payload is
  truncated.
* F1: at ``mac_rst_n`` the arbiter revokes every lane's open packet. The
  message buffers and the line register are cleared only by the core reset.
* F4: since the line register is kept through a lane reset, every staging
  grant completes and the assertion stands as it was.
* S3: after a revoke, the lane writes one error line per queue that took a
  line of the packet without the error bit, lowest queue first.

The changed specification of S2 and F4 went to a reader who had only the
requirements and that text. Its ten findings are rows T1 to T10 of the design
review. Two led to RTL: the staging buffer no longer sees the lane reset at all
(an earlier grant release was taken out), and the core side of the lanes and
the arbiter take the lane reset through two further core flops (T1), so an
assertion inside a setup window reaches all their flops at the same edge. The
rest corrected the documents, among them the bound, which fell from 10 to 9
messages once the full flag's margin was derived from the pointer crossing.

The gap-fill bound was also measured with a scratch bench on the pair-first
RTL: with pair 1 at full load no frame was aborted up to fills of 13 messages
when every message misses the filter and 16 when every one hits, and six seeds
lost nothing at 10 to 12. The old four-lane round robin absorbed about 20, but
beyond that pair 1 lost frames too.

Figures
-------

========================  ================  ==============================
figure                    frozen RTL        after (working tree of e33c9b2)
========================  ================  ==============================
bench runs passing        10 (old bench)    10 of 10 (new bench)
latency_cycles            11                11
lost_beats                0                 0
message_interval_cycles   2.000             2.000 (pair-first serving)
synthesized cells         61,598            62,734
========================  ================  ==============================

Sign-off's function checks (design, bench, coverage, mutants) passed on a copy
of the working tree taken before the last staging change and T1, with five
surviving mutants noted, which the bench was then extended against.

Not run or still open
---------------------

* Beyond the bound, the abort entry is written only after the aborted frame's
  last beat, so the copy behind can be dropped as shadowed and that sequence is
  lost (T5). A repeated overlap can lose several packets in a row. A change in
  which the copy behind yields to the copy ahead was tried in a scratch copy and
  stopped the repetition, but it is not in the design.
* An error line holds up its lane's later lines; up to 8 error lines in a row
  can fill the input FIFO after a burst of revokes.
* Bits 447:0 of an error line repeat the previous line's message and stamp
  (parity covers them); the interface marks them undefined.
