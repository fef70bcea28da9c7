Error lines held behind a waiting one
=====================================

Release 1.7 wrote an error line that finds its ring full to the ring's free entry, where it
waits for the host's next head write. A later error line for that ring whose lane had
placed a message line there since its last error line for it went back to the end of the
in-order list, and it took one injector decision each time it came round. Two defects
followed from that. At the rated load two such lines used up the injector's 2% and the
other queues lost lines (Requirements, Function; Specification, Throughput). And each read
of such a line when it came round set its lane's note, so a line that was decided out of
its lane's order could clear the note that a later copy's line had set, and that copy's
error line was then dropped (Interface, Frame errors). The bench figures are from Verilator
with ``OPT_FAST=-O0``, the flow figures from the flow's reports and the project's area and
clock reports, and the sign-off figures from the runs named.

Cases
-----

Two cases were added to ``+test=errors`` (367520d), written from the interface by a reader
who did not write the RTL:

- ``owed_ring_load``: ring 5 has room for four lines and a clean line of each lane fills
  it. Each lane's next packet fails with one line for the ring, so the first error line
  waits and each later one is owed. After each owed line both pairs carry a redundant feed
  for the other queues, three packets of 500 to 1,000 12-byte messages a pair, copy B 0 to
  3 ``mac_clk`` cycles behind copy A. The case requires no lost line of another queue,
  "lines dropped while full" at 0 and ``line_dropped`` clear, 0 to 3 slots in use at idle,
  and every owed error line in the ring after one head write.
- ``owed_ring_order``: ring 2 (size 3) fills with clean lines of rx0 and rx3, rx3's next
  copy fails and its error line E3 waits, the stash port stalls behind two lines of rx2,
  rx0 sends a failed copy C0 and then a failed packet C with lines for rings 2 and 5, the
  port opens for exactly two transfers, the host writes the head, the port opens, the host
  reads ring 2 to its tail, and rx1 sends C's clean copy. The case requires, with no
  allowance for an error line that waited, that every line of a failed copy that reaches a
  ring without the error bit is followed there by its copy's error line, and that the
  discard rules keep no message twice and no line of a failed copy.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - ``+test=errors``, seeds 1 to 4
     - RTL of 0080027
     - RTL of 184f406
   * - ``owed_ring_load``, lines of the other queues lost with 1, 2 and 3 owed lines
     - 0; 6 to 13 of about 3,700 to 4,900; 59 to 77 (16 queues, seed 1: 0, 7, 78)
     - 0, 0, 0 with 8 and 16 queues
   * - ``owed_ring_order``
     - failed: C's line reaches ring 2 without the error bit, C's error line is dropped,
       and the host keeps the message twice
     - passed; the host keeps 41 lines, no message twice and no line of a failed copy
   * - verdict
     - BENCH FAIL (22 to 25 errors, 32 with 16 queues)
     - BENCH PASS with 8 and 16 queues

Mend
----

A needed error line behind a waiting one keeps its staging slot, and the injector keeps the
slot in one of three registers for the queue. It takes no decision while the ring waits.
Once the ring no longer waits, the newest held line of the lowest such queue is offered to
the staging buffer's head register ahead of the in-order list and decided as an error line.
A ring that holds lines counts as waiting for every line from the in-order list, so its
held lines stay ahead of every later line for it, and so does a ring whose error line is
being judged, since that line can be held at the end of the cycle. The note per lane and
queue is cleared only by the first read of an error line. With that blocking, a lane holds
at most one line for a queue and none behind its own waiting line, so three registers a
queue are enough, and an assertion checks it. The in-order list no longer takes
write-backs.

Two reviews of the changed specification and interface, each by a reader who had only the
requirements and those documents, gave rows H1 to H6 of the review table. H1 (an error
line for a ring that holds lines but no longer waits had no rule in the text) was a fault
of the documents, not of the RTL. The others are stated in the interface. H5 is open: at
more than 16 queues the held lines of stopped rings can take too many staging slots.

At 184f406 every bench run passed at 941 and at 800 ps (11 of 11 each), ``+test=errors``
passed at seeds 1 to 4, and the derivative's copy passed every run (11 of 11).

Layouts of 184f406
------------------

All three were laid out again from synthesis with the flow of 0080027.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow, area and clock reports)
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - synthesized cells
     - 66,681 (65,824 at 0080027)
     - 66,535
     - 72,003
   * - utilization, spares counted
     - 57.12% (56.80%)
     - 57.19% (56.91%)
     - 56.76% (56.27%)
   * - standard-cell area, placed cells
     - 13,513.8 um², 77,469
     - 13,539.2 um², 77,435
     - 14,491.4 um², 83,836
   * - hold cells, share of area; SLVT
     - 2,259, 1.35%; 2.27%
     - 2,236, 1.34%; 9.02%
     - 2,555, 1.61%; 4.27%
   * - setup SS, hold FF (flow), ps
     - +5.7, +9.5
     - +24.2, +8.7
     - +4.2, +8.0
   * - clock report at SS: insertion, skew
     - 307.0, 243.8, 300.1 ps; 26.5, 17.0, 3.8 ps
     - 335.2, 251.3, 296.7 ps; 35.4, 19.9, 3.0 ps (d2b3c2d: 333.6, 251.3, 324.8 ps;
       35.3, 19.9, 3.0 ps)
     - 319.5, 249.3, 312.4 ps; 28.9, 20.0, 2.7 ps
   * - scheduled taps, ``cfg_clk`` row at SS and FF
     - within 9.3 ps of plan; +5.2, -3.5 ps
     - u_stage.u_low 26.8 ps early; -22.5, -21.6 ps (d2b3c2d: within 4.0 ps; +7.2, -10.9 ps)
     - within 8.0 ps of plan; +5.1, -10.5 ps

Utilization
~~~~~~~~~~~

Both grades leave the area report's band of 55% to 57% (the grade 57.18% on its layout of
d2b3c2d). The base's standard-cell area
grew by 129.9 um² against the layout of ba9120e, counted by instance name on the two final
layouts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - cells
     - ba9120e
     - 184f406
   * - unnamed logic
     - 4,464.0 um²
     - 4,536.8 um² (+72.9)
   * - registers and gates named in the injector
     - 797.2 um²
     - 861.8 um² (+64.6)
   * - leaf clock buffers
     - 152.8 um²
     - 168.3 um² (+15.5)
   * - ECO hold cells, rebuffers
     - 18.6, 359.3 um²
     - 2.2, 349.6 um² (-16.4, -9.7)

Synthesized alone, the injector takes 1,165.4 um² against 1,085.3 um² at 0080027 (160 more
registers, 24 clock gates, 27 um² of logic). The rest of the unnamed logic is synthesis
choosing other cells elsewhere (full adders down by 176, XOR2 up by 249, OR2 up by 401).
A variant that shifts each queue's three entries through one clock gate saved 5.2 um² in
the injector's synthesis and was not laid out. The shortfall is about 48 um² in the base
and 77 um² in the grade, against the 20 um² that the specification's Spare cells section
keeps in hand, so the utilization is listed in ``tb/pending``.

The grade's clock report
~~~~~~~~~~~~~~~~~~~~~~~~

On the grade's first layout of 184f406, ``make clock-report-1250`` failed two rows of the
schedule at SS: the tap of ``u_stage.u_low`` at -126.8 ps against -100 ps, and the
``cfg_clk`` registers at -22.5 ps from ``core_clk`` (-21.6 ps at FF). After routing, the
flow's own balance had put the ``cfg_clk`` row at +3.9 and -7.5 ps. The ECO's tap trim
then moved eight taps, four of them to the net above the tap trunk, with larger near
buffers (``BUFx16f`` and ``BUFx24`` in SLVT, against two trimmed taps at ba9120e), and it
measured each tap against the ``core_clk`` mean of before the trim. Every ``core_clk``
register arrived 26.3 ps later at SS in the final layout than after routing (mean 317.8
against 291.5 ps), while the ``cfg_clk`` and ``mac_clk`` registers did not move. The base's
and the derivative's reports passed.

The grade's ECO now follows the ``core_clk`` mean on every 32nd register while it tries
each tap's sizes, and after a trim it runs the routing stage's ``cfg_clk`` balance again on
the ECO's wires (d2b3c2d, setting ``ECO_TAP_FOLLOW`` of the grade). Trial eco-t1, on a copy
of the grade's build, and the grade's layout of d2b3c2d gave the same final database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``loggia_mdi_1250``
     - layout of 184f406
     - layout of d2b3c2d
   * - taps trimmed; ``cfg_clk`` balance on the ECO's wires
     - 8; not run
     - 7; -9.4/-24.8 to +1.4/-21.0 ps (SS/FF)
   * - ``core_clk`` registers at SS, after routing and final
     - 291.5, 317.8 ps
     - 291.5, 316.2 ps
   * - scheduled pins, worst distance from plan at SS
     - 26.8 ps (``u_stage.u_low``)
     - 4.0 ps
   * - ``cfg_clk`` row, SS and FF
     - -22.5, -21.6 ps
     - +7.2, -10.9 ps
   * - utilization; hold cells; SLVT
     - 57.19%; 2,236, 1.34%; 9.02%
     - 57.18%; 2,207, 1.32%; 8.98%
   * - setup SS, hold FF (flow), ps
     - +24.2, +8.7
     - +19.8, +7.7

Without the setting the trim's arithmetic is unchanged. The base's and the derivative's
ECO stages, run again with the new script on copies of their builds, gave databases equal
byte for byte to those of 184f406 (the same checksum of ``eco.def``), so make did not run
their finishing stage again, and the base's sign-off below holds for d2b3c2d.

Sign-off
--------

The grade (layout of d2b3c2d) and the derivative (layout of 184f406) were timed with
``signoff run --only slack,electrical,corners,parasitics,clocks,crossings`` (g22-partial,
q21-partial). Both ended SIGNOFF PARTIAL with the six groups passed. g21-partial had timed
the grade's layout of 184f406 in the same way, with the same verdict.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``loggia_mdi_1250``, 184f406 (g21-partial)
     - ``loggia_mdi_1250``, d2b3c2d (g22-partial)
     - ``loggia_mdi_q16`` (q21-partial)
   * - setup, ``func`` SS
     - +29.8 ps
     - +25.2 ps
     - +2.9 ps
   * - hold, ``func`` FF / ``shift`` FF
     - +7.7 / +2.8 ps
     - +3.8 / +2.8 ps
     - +8.2 / +8.2 ps

Neither has a whole run on these layouts: IR drop, DRC, equivalence, the bench, coverage,
mutants, the faults and the Liberty and abstract checks were not run on them. The early
sign-off of both placed designs passed (5 of 5 groups each).

The base's whole run so21-base (``make signoff-one SIGNOFF_FLAGS=--record``) first stopped
at its rebuilt check, because the committed views were still those of ba9120e. Its second
start, at 17ea9b5 with the new views, had passed 29 checks when this record was written,
and its faults check and record were still running:

::

  PASS  coverage     3 of 3 items passed, 4446 s
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed, 5400 s
          note: survivor 13 (all): rtl/reset_sync.sv:28: u_cfg_clock_mux.select stuck at 0 ...
  PASS  drc          3 of 3 items passed, 5219 s
          note: 102941 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 5315 s
  PASS  clocks       16 of 16 items passed, 6531 s
  PASS  gatesim      22 of 22 items passed, 8466 s

Its timing reports give setup +7.5 ps (``func`` SS) and hold +14.4 ps (``func`` FF) and
+7.9 ps (``shift`` FF). IR drop is 0.64% on VDD (4.02 mV) and 0.54% on VSS. The coverage
check leaves ``rtl/rx_parser.sv:393`` and the invalid-queue branch at
``rtl/stage_buffer.sv:361`` uncovered. The project's scripts were run on the same layout
beside it, with folders of their own: the clock report, the scan shift of all 16 chains,
the four-state checks on the RTL and the netlist, the Liberty check (worst difference
0.64 ps) and the abstract check passed, and the area report failed on utilization.
