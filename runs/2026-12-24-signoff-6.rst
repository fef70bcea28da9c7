Sixth whole sign-off run, the baseline of release 1.1
=====================================================

signoff-6 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bda317f with an empty ``build/``: the layout sources of 4a1696d (the
ECO stage in two rounds) and a pending list without the shift-mode hold row.
The clone rebuilt everything from committed files in 58 minutes, the
sign-off run included. ``runs/signoff.csv`` was written by this run.

Verdict::

  SIGNOFF PASS loggia_mdi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The scan-input heads that failed signoff-5 at -1.2 ps now hold with +10.5 ps
(``scan_in[9]`` to ``output_low_data[21]``) after the second ECO round. The
worst hold in both modes at FF is a scan hop inside a lane,
``stamp_read_gray[0]`` to ``packet_stamp[9]`` SI, at +4.9 ps.

Project scripts: liberty-check passed (worst arc difference 0.79 ps),
abstract-check passed (top setup +103.6 ps at SS, hold +10.9 ps at FF),
area-report passed, scan-sim shifted all 16 chains at their stitched
lengths, xcheck found no unknown control output after reset. clock-report
failed one check, the offsets at SS, on the ``cfg_clk`` row only (+71.6 ps
against plan 0, +41.6 ps at FF), which stands as ``cfg_clk_balance`` in
``signoff/pending``. ``make signoff`` therefore exited with an error.

Figures
-------

======================  ========  ========  ========
figure                  SS        TT        FF
======================  ========  ========  ========
func setup slack (ps)   +24.8     +148.2    +216.0
func hold slack (ps)    +21.5     +15.9     +4.9
shift setup slack (ps)  +5,553.8  +5,691.6  +5,763.2
shift hold slack (ps)   +17.1     +9.4      +4.9
======================  ========  ========  ========

The worst setup path of ``func`` at every corner starts at a scan input and
ends at an SI pin (``scan_in[13]`` to ``ring_base[6][25]`` at SS), which
carries no data in ``func``. Insertion at SS is 312.2 ps (``core_clk``),
235.2 ps (``mac_clk``) and 375.0 ps (``cfg_clk``), skew 28.5, 10.7 and 2.4 ps,
and the 11 SRAM taps are within 7.5 ps of plan. Utilization is 56.97%, hold
buffers 3.83% of cell area, SLVT 2.20% of 78,430 placed cells. Power is
68.1 mW and the IR drop 0.64% (4.0 mV); both rest on the SRAMs' typical-only
models and their stated power, so they are estimates.

DRC ran the deck on 92 of the die's 456 windows, and 101,315 markers in 14
rules that stock blocks also break were not judged. The kit has no LVS deck:
the GDS's metal and vias were traced to the cells' pins, and no device was
extracted.

This layout is the fallback for release 1.1.
