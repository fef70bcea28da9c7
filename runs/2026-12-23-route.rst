Routing and finishing
=====================

These runs took the tree of cts-3 (``2026-12-23-clock-tree.rst``) through
``flow/route.tcl`` and ``flow/finish.tcl`` to the GDS.

route-1: no access to the SRAM pins
-----------------------------------

Global routing passed, and detailed routing stopped at once::

  [ERROR DRT-0073] No access point for u_filter.u_way0_bank0.u_macro/rd_out[0] (fakeram_256x64).
  2101 pins have none ... 2101 pins of blocks lie on no track of their layer

The SRAM pins are 24 nm tall on M4, whose tracks lie every 48 nm from 12 nm.
The north row stood at y = 135.930 um, which is 2,831.875 track pitches, so
no track ran through a pin. ``-spread_off_track`` did not help. The floorplan
now snaps each macro's y to a multiple of 48 nm, inward from the core edge,
which puts every pin on a track. The shift is at most 42 nm.

route-2: timing read before extraction
--------------------------------------

The next run routed with no violation, but its report after extraction
equalled the global route's to the last digit. The router's extraction gives
the timer nothing until its SPEF is read, so each stage now writes the SPEF
and reads it for each corner. The same run showed ``cfg_rst_n`` failing its
940 ps bound by 61 ps, because ``cfg_clk`` landed 129 ps after ``core_clk``
and the port budget counts from it. cts-3 fixed that.

route-3: final
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - tree (estimate)
     - global route
     - routed, extracted
     - final, extracted
   * - WNS at SS (ps)
     - +11.1
     - -6.0
     - +25.1
     - +25.4
   * - TNS at SS (ps)
     - 0
     - -12.0
     - 0
     - 0
   * - setup at FF (ps)
     - +190.6
     - +177.7
     - +203.1
     - +203.3
   * - hold at SS / FF (ps)
     - +18.4 / +5.0
     - +18.5 / +6.4
     - +18.6 / +5.8
     - +18.6 / +5.8

Global routing ended with no overflow: 6 gcell edges used part of the 25%
that is kept back for the detailed router (``GRT-9010 ... all have free
tracks``), and the tightest gcell was at 100%. The detailed router ended with
0 violations, and ``check_antennas`` found none (the kit has no antenna
rules). Repair at global route cleared the -6 ps before detailed routing.

Clocks on the final extracted database, at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion mean (ps)
     - latest (ps)
     - skew (ps)
   * - ``core_clk``
     - 327.2
     - 338.9
     - 27.1
   * - ``mac_clk``
     - 226.6
     - 231.2
     - 9.3
   * - ``cfg_clk``
     - 385.9
     - 387.7
     - 3.1

Scheduled offsets after the trim in ``flow/finish.tcl``, at SS:

.. list-table::
   :header-rows: 1

   * - sinks
     - plan (ps)
     - built (ps)
   * - eight filter banks
     - -100
     - -92.4 to -108.1
   * - channel table
     - -60
     - -59.2
   * - staging, high and low
     - -100
     - -103.4, -100.7

The trim moved eight sink-side and three driver-side tap buffers to RVT. Hold buffers are 3.52% of the
standard-cell area (5,163 cells, 414 um²) and SLVT cells 2.98% of 71,064.
``cfg_clk`` still lands 58.7 ps after ``core_clk``.
