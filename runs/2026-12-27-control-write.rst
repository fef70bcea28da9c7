A control write that ended an error line's wait
===============================================

The mend of 6dd4a81 ended the wait of an error line for a full ring on any write of the
ring's base, size or control, without placing the line. The testbench wrote none of these
registers while a line waited, which the README listed as open. Two cases were added in
``+test=errors`` (abe7c61), and one of them showed a defect: a write of ``RING_CONTROL``
that keeps the ring enabled ended the wait too, so the failed copy's lines stayed in the
ring without their error line. The interface (Frame errors) promises that such lines are
followed by their error line as long as the ring stays enabled, keeps its size and passes
its parity check, as release 1.6 did. The bench figures are from Verilator with
``OPT_FAST=-O0``, the flow figures from the flow's reports and the project's area report.

Cases
-----

- ``waiting_ring_write``: copy A of packet X on rx0 fills ring 3 (8 entries) and its error
  line waits in entry 7. The host writes ``RING_SIZE`` (12), ``RING_BASE_LOW`` (512 lines
  on), ``RING_CONTROL`` 0, or ``RING_CONTROL`` 1 with the ring enabled, then the head, and
  rx2 sends a clean packet for every queue and a failed copy Z with two lines for the ring.
  The case checks the tail after each write, the error lines of Z, ``RING_DROPS``, the
  slots at idle, the model, and the host rules for Z, and for X where its line is placed.
- ``round_bound``: ring 4 holds one line of each lane, rx0's error line waits, and the
  error lines of rx1 to rx3 go round (3 slots at idle); a second failed copy on every lane
  must add no slot and add 12 to ``RING_DROPS`` in all, and after the head write exactly
  the first copies' error lines of rx1 to rx3 arrive.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run of ``+test=errors``
     - RTL of 6dd4a81 (05de3e9)
     - RTL of ba9120e
   * - ``RING_CONTROL`` 1, ring kept enabled
     - failed: "RING_TAIL reads 7 after the head write to 1, expected 0, as it places the
       waiting line", then the model's line-order and counter checks
     - passed; the host keeps 8 of 8 messages of X and no line of its copy A
   * - the other three writes, ``round_bound``
     - passed
     - passed
   * - the configure term dropped from the wait's update (a copy of the RTL)
     - every case of ``waiting_ring_write`` failed (54 errors)
     - not run
   * - an error line that does not clear its lane's note (a copy)
     - ``round_bound`` failed: 7 error lines going round at idle, expected 3
     - not run

The mend (ba9120e): a write of the base or size, or a ``RING_CONTROL`` write that
disables the ring or stores its parity inverted, ends the wait; a ``RING_CONTROL`` write
that keeps the ring enabled leaves the line waiting, and the next head write that moves
the head places it. A base write still ends the wait without placing the line, since the
line was written at the old base; the interface's promise now names a base write beside a
size write, and its documented order of a ring's setup disables the ring first.

At ba9120e, ``+test=errors`` passed at 941 and 800 ps and with seed 2, every run passed at
941 and at 800 ps (11 of 11 each), and ``+test=errors`` passed in the derivative's copy
(16 queues). ``q16/tb.patch`` was regenerated without offsets (e8d4ea4).

Layouts of ba9120e
------------------

All three were laid out again from synthesis, with the flow of 829b77b.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (flow and area report)
     - ``loggia_mdi``
     - ``loggia_mdi_1250``
     - ``loggia_mdi_q16``
   * - synthesized cells
     - 65,824
     - 66,002
     - 72,048
   * - utilization, spares counted
     - 56.80%
     - 56.91%
     - 56.27%
   * - standard-cell area, placed cells
     - 13,383.8 um², 76,818
     - 13,427.0 um², 76,778
     - 14,283.5 um², 83,246
   * - hold cells, share of area; SLVT
     - 2,411, 1.50%; 3.30%
     - 2,392, 1.42%; 5.68%
     - 2,241, 1.29%; 2.42%
   * - setup SS, hold FF (flow), ps
     - +13.4, +8.4
     - +15.0, +8.1
     - +5.1, +7.9
   * - worst shift hold at FF (ECO report), ps
     - +6.16
     - +8.21
     - +6.38

The chains' domains follow the placement: in the base chain 13 is now a ``mac_clk`` chain
and chain 14 a ``core_clk`` chain, the grade's the other way round.

Sign-off
--------

The grade's and the derivative's layouts of ba9120e were timed with ``signoff run --only
slack,electrical,corners,parasitics,clocks,crossings`` (g20-partial, q20-partial); both
ended SIGNOFF PARTIAL with the six groups passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``loggia_mdi_1250`` (g20-partial)
     - ``loggia_mdi_q16`` (q20-partial)
   * - setup, ``func`` SS
     - +14.2 ps
     - +6.1 ps
   * - hold, ``func`` FF / ``shift`` FF
     - +8.2 / +8.2 ps
     - +8.1 / +5.5 ps
   * - clock report at SS: insertion, skew
     - 322.6, 251.7, 314.8 ps; 29.7, 13.5, 3.8 ps
     - 321.7, 246.5, 316.4 ps; 34.7, 16.4, 4.9 ps
   * - ``cfg_clk`` row, SS and FF
     - +3.5, -6.2 ps
     - +9.0, -7.6 ps

Neither has a whole run on these layouts: IR drop, DRC, equivalence, the bench,
coverage, mutants, the faults and the Liberty and abstract checks were not run on them.

CI ci-19 (``.ci/run`` from a fresh clone of 4965ca5 with an empty ``HOME``, beside the
base's sign-off and q20-partial) passed 13 steps of 13 in 60 min 40 s, with the new
floorplan cases found in all three configurations.

The base's whole run so20-base (``make signoff-one SIGNOFF_FLAGS=--record``) was killed in
its first start by the kernel's out-of-memory killer, beside CI and q20-partial: the
sign-off command held 12.9 GB when the machine's 47 GB ran out, after 8 checks had
passed. Its second start, with CI's and q20-partial's processes given a higher
out-of-memory score, ended SIGNOFF PASS in 173 minutes, and every project script passed
in it:

::

  PASS  faults       2 of 2 items passed, 4952 s
  SIGNOFF PASS loggia_mdi: 30 passed; not applicable: frozen, antenna, levels, record
  loggia_mdi passed the sign-off command and every script

Setup is +15.7 ps (``func`` SS), hold +7.5 ps in ``func`` FF and +5.4 ps in ``shift`` FF.
IR drop is 0.64% on VDD (4.01 mV), power 68.4 mW, and the DRC passed with 101,870 markers
in the stock rules. Coverage is 1445 of 1447 lines and 598 of 600 branches. The mutants are
29 of 30 (survivor 13; mutant 3, lane 0's ``open_seen`` held at 0, proved equivalent by the
check) and 20 of 20. The Liberty check's worst difference is 0.65 ps, and the abstract
check passed. The clock report: insertion at SS 319.3, 245.9 and 314.6 ps, skew 29.2, 12.2
and 2.2 ps, the 11 SRAM taps within 9.5 ps of plan, and the ``cfg_clk`` row +6.6 ps at SS
and -10.6 ps at FF. The area report gave 56.80%. The figures are in ``runs/signoff.csv``
at 0a9f2c6.
