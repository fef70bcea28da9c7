Runs
====

Each row is one run of the flow. Timing is at the slow corner (SS) in ``func``,
WNS and TNS in ps, hold as the worst hold slack in ps. Placement rows use
ideal clocks and placement parasitics. Area is the standard-cell area in um²
without the 9,432 um² of macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - record
   * - sizing
     - bdf38a8 (first given as 2b20330)
     - synthesis, ``NUM_QUEUES`` 8, 12, 16, 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,807 to 68,561
     - 9,187 (8 queues)
     - :doc:`2026-12-23-sizing`
   * - place-1
     - bdf38a8
     - detailed placement, 588 x 3,834 outline
     - -78.1
     - -243.7
     - +9.2
     - n/a
     - n/a
     - 65,344
     - 11,129
     - :doc:`2026-12-23-first-placement`
   * - place-2
     - affd075
     - detailed placement, 639 x 4,154 outline
     - -18.9
     - -18.9
     - +11.4
     - n/a
     - n/a
     - 65,269
     - 11,118
     - :doc:`2026-12-23-first-placement`
   * - cts-1
     - after affd075
     - clock tree, first settings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-23-clock-tree`
   * - cts-2
     - after affd075
     - clock tree, divider and SRAM taps
     - +15.7
     - 0
     - -80.9
     - n/a
     - n/a
     - 69,734
     - 11,591
     - :doc:`2026-12-23-clock-tree`
   * - route-1
     - after affd075
     - global route; detailed route stopped (DRT-0073)
     - +10.9
     - 0
     - +6.1
     - 0
     - n/a
     - 72,833
     - 11,897
     - :doc:`2026-12-23-route`
   * - route-2
     - after affd075
     - detailed route, macros on the M4 tracks
     - -61.3
     - -122.4
     - +7.1
     - 0
     - 0
     - 72,833
     - 11,897
     - :doc:`2026-12-23-route`
   * - route-3
     - after affd075
     - GDS, extracted
     - +25.4
     - 0
     - +5.8
     - 0
     - 0
     - 71,064
     - 11,750
     - :doc:`2026-12-23-route`
   * - signoff-1
     - after affd075
     - whole sign-off of route-3
     - +33.3
     - 0
     - -188.6 (shift)
     - 0
     - 791
     - 71,064
     - 11,750
     - :doc:`2026-12-23-signoff-1`
   * - route-4
     - after b06d504
     - GDS, extracted; trunk, M7 straps, shift balance and repair
     - +11.0
     - 0
     - +5.7
     - 0
     - 0
     - 72,301
     - 11,784
     - :doc:`2026-12-23-signoff-1`
   * - signoff-2
     - f17dc14
     - GDS, whole sign-off run (16-beat FIFO, reset bypass from cells)
     - +46.3
     - 0
     - -70.5 (shift), -4.6 (func FF)
     - 0
     - 0
     - 74,903
     - 12,921
     - :doc:`2026-12-24-signoff-2`
   * - signoff-3
     - 264b7b5
     - GDS, whole sign-off run, outline fixed at RTL freeze
     - +45.8
     - 0
     - -28.9 (shift), +8.0 (func FF)
     - 0
     - 0
     - 75,529
     - 12,951
     - :doc:`2026-12-24-signoff-2`
   * - eco-1
     - 7a21897 flow on the RTL of f54290b
     - GDS; ECO stage, scan inputs bounded to one MAC period, divider on the root net
     - +42.3
     - 0
     - +6.8 (flow, func FF); passes in both modes (sign-off slack only)
     - 0
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-24-scan-hold-eco`
   * - flowr
     - e33c9b2 RTL before T1, flow of 38d62f4
     - GDS, trial of the functional fixes
     - +41.0
     - 0
     - +8.1 (flow, func FF)
     - 0
     - 0
     - 76,914
     - 13,119
     - :doc:`2026-12-24-functional-fixes`
   * - signoff-4
     - 4df7499
     - GDS, whole sign-off run after the functional fixes
     - +46.5
     - 0
     - +2.5
     - 0
     - 0
     - 77,817
     - 13,218
     - :doc:`2026-12-24-signoff-4`
   * - signoff-5
     - 609c81d
     - GDS, whole sign-off run, closing run
     - +33.0
     - 0
     - -1.2 (shift FF), +4.9 (func FF)
     - 0
     - 0
     - 78,421
     - 13,302
     - :doc:`2026-12-24-signoff-5`
   * - signoff-6
     - bda317f
     - GDS, whole sign-off run from a fresh clone, baseline of release 1.1
     - +24.8
     - 0
     - +4.9 (func and shift FF)
     - 0
     - 0
     - 78,430
     - 13,303
     - :doc:`2026-12-24-signoff-6`
   * - signoff-7
     - 8dc6d33
     - GDS, whole sign-off run from a fresh clone, divider beside the port, ECO timed as sign-off
     - +38.3
     - 0
     - +8.0 (func and shift FF)
     - 0
     - 0
     - 77,429
     - 13,181
     - :doc:`2026-12-24-signoff-7`
   * - signoff-8
     - 18b6b75
     - GDS, whole sign-off run from a fresh clone, release 1.1
     - +38.3
     - 0
     - +8.0 (func and shift FF)
     - 0
     - 0
     - 77,429
     - 13,181
     - :doc:`2026-12-24-signoff-7`
   * - rebuild-1.1
     - ffefea8, fa70e4d
     - GDS and views of release 1.1 from a fresh clone, ``core_clk`` period as a variable; every DEF and view equal to release 1.1's
     - +38.3 (as signoff-8)
     - 0
     - n/a
     - n/a
     - n/a
     - 77,429
     - 13,181
     - :doc:`2026-12-24-signoff-9`
   * - signoff-9
     - ef686ce
     - GDS, whole sign-off run from a fresh clone, release 1.1 beside the grade
     - +38.3
     - 0
     - +8.0 (func and shift FF)
     - 0
     - 0
     - 77,429
     - 13,181
     - :doc:`2026-12-24-signoff-9`
   * - grade-place-1
     - ffefea8
     - grade 1250 (800 ps), detailed placement with the flow of 1.1
     - -95.6
     - -883.9
     - n/a
     - n/a
     - n/a
     - 75,976
     - 12,675 (with taps)
     - :doc:`2026-12-24-grade-1250-placement`
   * - grade-place-2
     - fa70e4d
     - grade 1250, detailed placement with setup repair
     - +39.8
     - 0
     - n/a
     - n/a
     - n/a
     - 75,731
     - 12,630 (with taps)
     - :doc:`2026-12-24-grade-1250-placement`
   * - grade-gr-1
     - 65665e5
     - grade 1250, clock tree and global route, table tap -60 ps; before / after the global-route repair
     - -36.9 / +14.2
     - -195.2 / 0
     - -0.6 / +9.5 (FF)
     - 1 track
     - n/a
     - 82,738
     - 13,419 (with taps)
     - :doc:`2026-12-24-grade-1250-placement`
   * - grade-gr-2
     - d89c48d
     - grade 1250, clock tree and global route, table tap -30 ps; before / after the global-route repair
     - -33.0 / +14.1
     - -101.2 / 0
     - -2.4 / +8.7 (FF)
     - 1 track
     - n/a
     - 83,615
     - 13,441 (with taps)
     - :doc:`2026-12-24-grade-1250-placement`
   * - signoff-10
     - d57257c
     - GDS, whole sign-off run from a fresh clone, release 1.1 with the testbench of both periods
     - +38.3
     - 0
     - +8.0 (func and shift FF)
     - 0
     - 0
     - 77,429
     - 13,181
     - :doc:`2026-12-24-signoff-9`
   * - grade-route-1
     - bd986da
     - grade 1250, detailed route, ECO and finishing of grade-gr-2's placement (flow timing)
     - +20.9
     - 0
     - +8.2 (FF)
     - n/a
     - 0
     - 78,566
     - 13,297
     - :doc:`2026-12-25-grade-1250-closure`
   * - grade-so-1
     - bd986da
     - grade 1250, whole sign-off run of grade-route-1: SIGNOFF FAIL on rebuilt and record (no views, no recorded figures yet), Liberty check failed
     - +26.0
     - 0
     - +7.1 (shift FF)
     - n/a
     - 0
     - 78,566
     - 13,297
     - :doc:`2026-12-25-grade-1250-closure`
   * - grade-hold-gr
     - 4f2132f
     - grade 1250, finished, hold repair on global routes without padding, ``cfg_clk`` balance (flow timing)
     - +20.5
     - 0
     - +8.0 (FF)
     - n/a
     - 0
     - 77,057
     - 13,170
     - :doc:`2026-12-25-grade-1250-closure`
   * - grade-pins-1
     - 59d841d
     - grade 1250, finished with release 1.1's pins; sign-off slack check failed on shift hold at SS
     - +3.4 (sign-off)
     - 0
     - -0.2 (shift SS, sign-off)
     - n/a
     - 0
     - 77,237
     - 13,233
     - :doc:`2026-12-25-grade-1250-closure`
   * - grade-so-2
     - 9efe46d
     - grade 1250, GDS and whole sign-off run (``--record``): SIGNOFF PASS, 29 passed, every project script passed
     - +21.0
     - 0
     - +6.2 (func and shift FF)
     - 2 tracks
     - 0
     - 77,205
     - 13,182
     - :doc:`2026-12-25-grade-1250-closure`
   * - signoff-11
     - 64bf5a0
     - both configurations, GDS and whole ``--release`` sign-off runs from a fresh clone (``make signoff``): SIGNOFF PASS for each, 30 passed, every project script passed; release 1.2
     - +38.3 / +21.0
     - 0
     - +7.8 / +6.2
     - 0 / 2 tracks
     - 0
     - 77,429 / 77,205
     - 13,181 / 13,182
     - :doc:`2026-12-25-grade-1250-closure`
   * - area-1
     - b689bac + settings
     - release 1.1 and grade to GDS without spares: hold repair on the global routes pads no endpoint meeting its margin in release 1.1, grade bars ``AO211x2``
     - +39.3 / n/a
     - 0
     - +8.1 / n/a
     - n/a
     - 0
     - 75,786 / 77,551
     - 13,196 / 13,355
     - :doc:`2026-12-25-spare-cells`
   * - area-2
     - 74f094c
     - as area-1, and the hold repair after the tree pads no endpoint meeting its margin; flow timing
     - +39.6 / +22.6
     - 0
     - +8.0 / +7.9
     - n/a
     - 0
     - 75,574 / 77,345
     - 13,165 / 13,334
     - :doc:`2026-12-25-spare-cells`
   * - spares-1
     - f0a8fb9
     - both grades to GDS with 72 spare clusters, six threads (area: the area report's cells and taps); design cells in 24 to 29 end sites; early trial of the checks without routing on release 1.1's placed design
     - +28.9 / +19.0
     - 0
     - +6.4 / +8.0
     - n/a
     - 0
     - 77,241 / 77,637
     - 13,301 / 13,352
     - :doc:`2026-12-25-spare-cells`
   * - spares-2
     - 327ac6f
     - both grades with end-site blockages, eight threads; release 1.1's layout of release 1.3; sign-off slack alone: release 1.1 +9.6 / +6.4 ps, grade +19.6 / +2.6 ps
     - +6.6 / +12.5
     - 0
     - +8.0 / +8.0
     - n/a
     - 0
     - 78,343 / 77,608
     - 13,379 / 13,416
     - :doc:`2026-12-25-spare-cells`
   * - spares-3
     - e3e0da7
     - grade's ECO on the sign-off extraction; release 1.1's ECO database unchanged; record-11 and record-1250 renewed runs/signoff.csv (placement, routing, power, slack)
     - +9.6 / +19.6 (sign-off)
     - 0
     - +6.4 / +3.4 (sign-off)
     - n/a
     - 0
     - 78,343 / 77,674
     - 13,230 / 13,275 (sign-off)
     - :doc:`2026-12-25-spare-cells`
   * - signoff-12
     - 3fa90ee
     - both configurations with spare cells, GDS and whole ``--release`` sign-off runs from a fresh clone (``make signoff``): SIGNOFF PASS for each, 31 passed, every project script passed; release 1.3
     - +9.6 / +19.6
     - 0
     - +6.4 / +3.4
     - 0 / 0 router violations
     - 0
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-spare-cells`
   * - eco1-quick
     - 5dec81a
     - first metal-only fix eco1 of both grades on release 1.3's databases, 41 changed nets each routed with every other net held; sign-off frozen, slack and electrical
     - +9.6 / +19.6
     - 0
     - +6.3 / +3.4
     - 0 / 0 router violations
     - n/a
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-eco1-fix`
   * - eco1-record
     - e4210e1
     - the fix with each reset tapped at its branch (42 and 39 changed nets); sign-off frozen, bench, size, placement, routing, power, slack, then constrained and exceptions, with ``--record``
     - +9.6 / +19.6
     - 0
     - +6.7 / +3.4
     - 0 / 0 router violations
     - n/a
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-eco1-fix`
   * - eco1-quick2
     - cebe1b8
     - the fix routed clear of the clock wires; sign-off frozen and slack, clock reports within 0.1 ps of release 1.3's
     - +9.6 / +19.6
     - 0
     - +6.7 / +3.4
     - 0 / 0 on changed nets
     - n/a
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-eco1-fix`
   * - signoff-13
     - fa459df
     - both fixed grades from a fresh clone (``make signoff SIGNOFF_SET=fixes SIGNOFF_FLAGS=--release``), bases rebuilt and checked against release 1.3's DEFs: SIGNOFF PASS for each, 32 passed, every project script passed; release 1.4
     - +9.6 / +19.6
     - 0
     - +6.7 / +3.4
     - 0 / 0 router violations
     - 0
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-eco1-fix`
   * - q16-place-1
     - f5a53f0, settings of dbd36fb on 668 x 4,339
     - derivative, detailed placement on the outline estimated from the plan, 77 spare clusters
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 76,696
     - 13,471.1
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-gr-1
     - dbd36fb
     - derivative on its outline of 667 x 4,334: detailed placement, clock tree, global route with repair
     - -23.9 placed, +34.2 after the global-route repair
     - -41.1 placed, 0 after
     - +8.6
     - 2 tracks on 2 gcell edges, with free tracks
     - n/a
     - 76,614 placed, 84,410 at global route
     - 13,476.7 / 14,220.1
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-trial-1
     - dbd36fb
     - derivative routed, two ECO rounds and finish, a trial of the outline, no sign-off (55.81%)
     - +8.3 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0 router violations
     - 82,678
     - 14,090.7
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-early-1
     - dbd36fb
     - derivative, ``signoff run --early`` on the stitched DEF: SIGNOFF PARTIAL, lock, placement, exceptions, constrained, sdc passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 75,094
     - 13,352.8
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-ir-1
     - dbd36fb
     - derivative, sign-off ``power`` and ``ir`` on the trial's DEF (first grid): 0.695% VDD, 0.657% VSS, 69.2 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,678
     - 14,090.7
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-bench-1
     - 77ce056
     - derivative, sign-off lock, design and bench: 12 runs pass, 17 of 17 items
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-25-q16-bench`
   * - q16-cov-1, q16-faults-1
     - f5a53f0 with the testbench patch of 77ce056
     - derivative, sign-off coverage, mutants and faults: 1377/1379 lines, 575/576 branches, 29/30 and 20/20 mutants, both faults caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-25-q16-bench`
   * - rebuild-1
     - 7258aaf
     - fresh clone: ``make eco-layout eco-layout-1250`` rebuilt both release 1.3 bases (DEFs equal to ``eco/eco1/base.sha256``) and both fixes (DEFs equal to signoff-13's), 619 s
     - as signoff-13
     - 0
     - as signoff-13
     - n/a
     - n/a
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-q16-first-layout`
   * - q16-t1
     - dbd36fb (layout of q16-trial-1)
     - derivative, first final layout, ECO on the layout's own extraction; sign-off ``--only timing,layout`` 14 passed, decks (q16-decks-1) passed; ECO's ten worst FF hold 2.24 ps from sign-off's
     - +5.6
     - 0
     - +5.9
     - n/a
     - 0
     - 82,678
     - 14,090.7
     - :doc:`2026-12-25-q16-closure`
   * - q16-t2
     - fbffb85
     - derivative, ECO rounds on sign-off's extraction; sign-off ``--only slack,electrical`` passed; ECO's ten worst FF hold within 0.04 ps in ``func``, 1.41 ps in ``shift``
     - +5.6
     - 0
     - +6.2
     - n/a
     - 0
     - 82,716
     - 14,094.9
     - :doc:`2026-12-25-q16-closure`
   * - q16-so-1
     - fbffb85 layout, 78abc44 views
     - derivative, ``make signoff SIGNOFF_SET=q16 SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 30 passed, every project script passed, 65 min; figures recorded in 0ea4cdf
     - +5.6
     - 0
     - +6.2
     - n/a
     - 0
     - 82,716
     - 14,094.9
     - :doc:`2026-12-25-q16-closure`
   * - sram-init-15
     - 0af27d6 (fixes), fbffb85 (derivative)
     - ``make eco-sram-init``, ``eco-sram-init-1250`` and ``sram-init-q16`` on the final netlists: 4 of 4 runs each, 24 to 26 min each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-25-q16-closure`
   * - fixcheck-1
     - 0af27d6
     - ``make eco-fix-fails`` and ``-1250``: 13 of 13 cases each; both fixes rebuilt with unchanged DEFs, their views written again with the new header
     - as signoff-13
     - 0
     - as signoff-13
     - n/a
     - n/a
     - 78,343 / 77,674
     - 13,230 / 13,275
     - :doc:`2026-12-25-q16-closure`
   * - rel15-q16-1
     - 0ea4cdf
     - fresh clone, ``make signoff SIGNOFF_SET=q16 SIGNOFF_FLAGS=--release``: SIGNOFF FAIL, 30 passed, ``faults`` stopped on a full disk
     - +5.6
     - 0
     - +6.2
     - n/a
     - 0
     - 82,716
     - 14,094.9
     - :doc:`2026-12-25-q16-closure`
   * - rel15-q16-2
     - 0ea4cdf
     - the same clone and command after the disk was cleared: SIGNOFF PASS, 31 passed, every project script passed, 62 min 31 s; release 1.5 for the derivative
     - +5.6
     - 0
     - +6.2
     - n/a
     - 0
     - 82,716
     - 14,094.9
     - :doc:`2026-12-25-q16-closure`
   * - ci-15
     - 0ea4cdf
     - fresh clone, empty ``HOME``, ``bash .ci/run``: 14 steps passed, 0 failed, 15 min 4 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-25-q16-closure`
   * - warm-1
     - 3ce92c8
     - final, 1.0625 GHz, drop flag folded in; sign-off slack and electrical passed
     - +37.2
     - n/a
     - +3.9
     - n/a
     - n/a
     - 77,047
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - mends-t1
     - 527b320
     - final, three configurations; base: electrical failed (port_buffers, core_rst_n); grade: slack failed; derivative: passed
     - -22.9 (grade)
     - n/a
     - +2.8 (grade)
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - mends-t2
     - 594fb39
     - final, three configurations; slack and electrical passed on all three; pins moved by the pin placer
     - +20.0, +42.6, +7.4
     - n/a
     - +6.8, +7.3, +3.0
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - mends-t3
     - 504a40a
     - final, release 1.1's pins; grade and derivative passed slack and electrical; base's clock report failed its cfg_clk row (+24.9 ps)
     - +24.0 (grade), +5.4 (derivative)
     - n/a
     - +2.3, +6.5
     - n/a
     - n/a
     - 76,571, 83,847
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - mends-t4
     - c186af4
     - final, base with the cfg_clk balance (+5.3 ps SS, -3.1 ps FF); grade and derivative rebuilt to mends-t3's DEFs
     - see so16 rows
     - n/a
     - n/a
     - n/a
     - n/a
     - 77,980
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - bench-36
     - 594fb39
     - tb/run.sh: 11 of 11 at 941 and at 800 ps, 12 of 12 on the derivative
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - so16-base
     - 99bfec5
     - whole sign-off of loggia_mdi with --record: SIGNOFF PASS, 30 passed, every project script passed, 89 min 51 s
     - +37.3
     - n/a
     - +6.2
     - n/a
     - 0
     - 77,980
     - 13,238.1
     - :doc:`2026-12-26-rtl-mends`
   * - quick3
     - 504a40a
     - sign-off --only slack,electrical on the grade and the derivative: both passed
     - +24.0, +5.4
     - n/a
     - +2.3, +6.5
     - n/a
     - n/a
     - 76,571, 83,847
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - ci-16
     - 77a14d1
     - fresh clone, empty HOME, bash .ci/run: 13 steps passed, 0 failed, 27 min 7 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - so16-q16
     - fb64c60
     - whole sign-off of loggia_mdi_q16 with --record: SIGNOFF PASS, 30 passed, every project script passed, 109 min 21 s
     - +5.4
     - n/a
     - +6.5
     - n/a
     - 0
     - 83,847
     - 14,067.0
     - :doc:`2026-12-26-rtl-mends`
   * - partial-1250
     - eb9b8a2
     - sign-off --only layout,decks on loggia_mdi_1250: placement, grid, LVS, macros, power, routing and IR passed; DRC not ended at landing
     - n/a
     - n/a
     - n/a
     - n/a
     - not ended
     - 76,571
     - n/a
     - :doc:`2026-12-26-rtl-mends`
   * - bench-turn
     - 9fe1ebe
     - tb/run.sh builds: every run at 941 and 800 ps on 8 and 16 queues passed; fill_mixed 0 of 36 with seeds 1 to 17 (8 queues) and 1 to 6 (16); resets seeds 1 to 17 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - turn-t1
     - a6df000
     - final, three configurations, the filter's turn of a waiting lane; the flow's timer
     - +22.4, +23.2, +8.2
     - 0
     - +8.0, +7.3, +6.8
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - so17-1250-old
     - 6493c9b
     - whole sign-off of loggia_mdi_1250 on c186af4's layout, stopped after 53 min once the new RTL passed the bench: 23 checks passed, none failed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - so17-base
     - 507db94
     - whole sign-off of loggia_mdi with --record on a6df000's layout: SIGNOFF PASS, 30 passed, every project script passed, 104 min
     - +22.2
     - n/a
     - +5.3
     - n/a
     - 0
     - 77,800
     - 13,253.9
     - :doc:`2026-12-26-filter-turn`
   * - ci-17
     - 39f1dd2
     - fresh clone, empty HOME, bash .ci/run: 13 steps passed, 0 failed, 31 min 35 s, beside so17-base
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - sram-init-17
     - 507db94
     - make sram-init, sram-init-1250 and sram-init-q16 on a6df000's netlists: 4 of 4 passed each
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - so17-1250
     - 39f1dd2
     - whole sign-off of loggia_mdi_1250 with --record on a6df000's layout: SIGNOFF PASS, 30 passed, every project script passed, 109 min
     - +30.5
     - n/a
     - +5.7
     - n/a
     - 0
     - 78,235
     - 13,295.7
     - :doc:`2026-12-26-filter-turn`
   * - bench-lanes
     - 0666acd
     - tb/run.sh +test=lanes with the FIFO cases of aa49bc7 and 0666acd: RTL passed at 941 and 800 ps on 8 and 16 queues; an RTL copy with survivor 25 failed at both periods
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-26-filter-turn`
   * - so17-q16
     - 0ec2e6e
     - whole sign-off of loggia_mdi_q16 with --record on a6df000's layout: SIGNOFF PASS, 30 passed, every project script passed, about 154 min
     - +10.6
     - n/a
     - +1.7
     - n/a
     - 0
     - 83,950
     - 14,098
     - :doc:`2026-12-26-filter-turn`
   * - bench-41
     - e99f165 and 6dd4a81
     - tb/run.sh with the issue case run_stopped_ring: at e99f165 (unmended RTL) +test=errors failed at every run, 6 to 27 lines lost in part A at 941 ps; at 6dd4a81 every run passed at 941 and 800 ps (8 queues) and 941 ps (16 queues), +test=errors also with seeds 2 to 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - wait-t1
     - a first version of 6dd4a81's RTL (the line judged in registers of its own)
     - final, loggia_mdi and loggia_mdi_1250; the flow's timer; utilization 57.15% and 57.10%
     - +12.1, -2.2
     - 0, -4.3
     - +8.1, +6.5
     - n/a
     - n/a
     - 79,103, n/a
     - 13,522.9, n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - wait-t2
     - 6dd4a81
     - final, three configurations (delivered); the flow's timer; utilization 57.13%, 57.44%, 56.63%
     - +7.6, +32.6, +17.2
     - 0
     - +8.0, +7.9, +6.7
     - n/a
     - n/a
     - 78,949, 80,230, 85,604
     - 13,517.3, 13,639.1, 14,434.2
     - :doc:`2026-12-27-waiting-error-lines`
   * - wait-area
     - 6dd4a81
     - final, five trial flows for area, none kept: recovery after the tree's setup repair (base 57.14%), synthesis for area (base 57.08%, grade 57.24%), at high effort (base 57.34%), the grade's placement repair at a 10 ps margin (57.43%)
     - +18.1, +26.7, +32.3, +4.8, +36.3
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - g1250-timing, q16-timing
     - e3d649a, cddd659
     - signoff run --only slack,electrical,corners,parasitics on the delivered layouts of the grade and the derivative: SIGNOFF PARTIAL, 4 of 4 passed each
     - +32.6, +19.5
     - 0
     - +7.4, +3.3
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - ci-18
     - e3d649a
     - .ci/run from a fresh clone with an empty HOME, beside so18-base: 13 steps passed, 0 failed, 48 min 47 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - so18-base
     - d9b160c
     - whole sign-off of loggia_mdi with --record on 6dd4a81's layout: SIGNOFF PASS, 30 passed; the area report failed (57.13%), every other project script passed; 149 min beside CI and partial runs
     - +7.7
     - n/a
     - +3.1
     - n/a
     - 0
     - 78,949
     - 13,517.3
     - :doc:`2026-12-27-waiting-error-lines`
   * - q16-crossings
     - fc19e9d
     - signoff run --only crossings on the derivative's delivered layout: SIGNOFF PARTIAL, 6 of 6 items passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - sram-init-18
     - 8a0a54f
     - make sram-init on loggia_mdi's final netlist of 6dd4a81: 4 of 4 passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - so18-1250
     - 8a0a54f, then fc19e9d
     - whole sign-off of loggia_mdi_1250 on 6dd4a81's layout: the first start failed crossings (a chain ending on u_lane3.u_fifo.in_data[41], unlisted) and was stopped; the second failed clocks (port skew 247 ps, chain 13 ending on the cfg_clk divider flop), 29 checks passed, faults and scripts not ended at this row
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - :doc:`2026-12-27-waiting-error-lines`
   * - scan-t1
     - edc53f6 and the shift-mode repair change
     - final, base and grade, from the clock balance in shift mode: that repair pads no end that meets its margin
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 57.11%, 57.30% utilization
     - :doc:`2026-12-27-scan-branches`
   * - scan-t2
     - edc53f6 and the changes of 7f44dfc and scan-t1
     - final, all three: stitching by clock branch, the divider end rule, scan-t1's repair
     - +1.4, +30.0, +24.5
     - 0
     - +6.0, +7.6, +8.0 (func FF)
     - 8 tracks (grade)
     - 0
     - 77,705, 77,126, 82,700
     - 57.07%, 56.99%, 56.19% utilization
     - :doc:`2026-12-27-scan-branches`
   * - scan-t3
     - edc53f6 and 7f44dfc
     - final, base and grade: stitching by clock branch and the end rule alone
     - -4.2 (base, head of chain 9), +24.9
     - n/a
     - +8.9, +7.9
     - n/a
     - 0
     - n/a
     - 56.83%, 57.07% utilization
     - :doc:`2026-12-27-scan-branches`
   * - scan-t4
     - edc53f6, 7f44dfc and the ECO's give-back
     - final, base: scan-t3 with the ECO's give-back; the base's layout of afcb294 is this one
     - +13.8
     - 0
     - +8.9 func FF, +1.64 shift FF (ECO report)
     - 4 tracks
     - 0
     - 76,662
     - 13,396.4 (56.83%)
     - :doc:`2026-12-27-scan-branches`
   * - q19-cross
     - 0235b40
     - signoff run --only crossings on the derivative's layout of afcb294: SIGNOFF FAIL, u_lane2.u_fifo.write_gray[2] reaches scan_out[13]
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-scan-branches`
   * - b19-timing
     - 0235b40
     - signoff run --only slack,electrical,corners,parasitics on the base's layout of afcb294: SIGNOFF PARTIAL, 4 of 4 passed
     - +14.3
     - 0
     - +8.0 func FF, +1.3 shift FF
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-scan-branches`
   * - q19-cross2, q19-timing
     - 05de3e9
     - signoff run --only crossings, then --only slack,electrical,corners,parasitics,clocks on the derivative's layout of 829b77b: SIGNOFF PARTIAL, 1 of 1 and 5 of 5 passed
     - +6.0
     - 0
     - +8.3 func FF, +3.1 shift FF
     - 7 tracks
     - 0
     - 82,611
     - 14,255.1 (56.20%)
     - :doc:`2026-12-27-scan-branches`
   * - so19-1250
     - 166fac9
     - whole sign-off of loggia_mdi_1250 on its layout of afcb294 (the RTL of 6dd4a81), make signoff-one-1250 SIGNOFF_FLAGS=--record: SIGNOFF PASS, 30 passed, every project script passed, 113 min with the scripts
     - +34.5
     - 0
     - +8.1 func FF, +7.3 shift FF
     - 8 tracks
     - 0, 103,823 stock markers
     - 77,126
     - 13,460.6 (56.99%)
     - :doc:`2026-12-27-scan-branches`
   * - ctl-bench
     - abe7c61, ba9120e
     - testbench: waiting_ring_write and round_bound in +test=errors; the kept-enabled control write fails on the RTL of 6dd4a81 and passes on ba9120e, with every run at 941 and 800 ps and the derivative's +test=errors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-control-write`
   * - layout-20
     - ba9120e
     - final, all three from synthesis
     - +13.4, +15.0, +5.1
     - 0
     - +8.4, +8.1, +7.9 (func FF)
     - 3, 8, 4 tracks
     - 0
     - 76,818, 76,778, 83,246
     - 13,383.8 (56.80%), 13,427.0 (56.91%), 14,283.5 (56.27%)
     - :doc:`2026-12-27-control-write`
   * - g20-partial, q20-partial
     - 96b5943, 4965ca5
     - signoff run --only slack,electrical,corners,parasitics,clocks,crossings on the layouts of ba9120e of the grade and the derivative: SIGNOFF PARTIAL, 6 of 6 passed each
     - +14.2, +6.1
     - 0
     - +8.2, +8.1 func FF; +8.2, +5.5 shift FF
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-control-write`
   * - ci-19
     - 4965ca5
     - .ci/run from a fresh clone with an empty HOME, beside so20-base and q20-partial: 13 steps passed, 0 failed, 60 min 40 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-control-write`
   * - so20-base (first start)
     - 4965ca5
     - whole sign-off of loggia_mdi on its layout of ba9120e: the sign-off command was killed by the kernel's out-of-memory killer (12.9 GB resident) beside CI ci-19 and q20-partial, after 8 checks had passed; the project scripts then ran and passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-27-control-write`
   * - so20-base
     - f15de12
     - whole sign-off of loggia_mdi on its layout of ba9120e, second start (make signoff-one SIGNOFF_FLAGS=--record): SIGNOFF PASS, 30 passed, every project script passed, 173 min beside CI and partial runs
     - +15.7
     - 0
     - +7.5 func FF, +5.4 shift FF
     - 3 tracks
     - 0, 101,870 stock markers
     - 76,818
     - 13,383.8 (56.80%)
     - :doc:`2026-12-27-control-write`
   * - held-bench
     - 367520d, 184f406
     - testbench: owed_ring_load and owed_ring_order in +test=errors fail on the RTL of 0080027 (6 to 13 and 59 to 77 lines of the other queues lost with two and three owed lines; a failed copy's line without its error line) and pass on 184f406 at seeds 1 to 4 with 8 and 16 queues; every run passes at 941 and 800 ps and in the derivative
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-28-held-error-lines`
   * - layout-21
     - 184f406
     - final, all three from synthesis
     - +5.7, +24.2, +4.2
     - 0
     - +9.5, +8.7, +8.0 (func FF)
     - 1, 3, 4 tracks
     - 0
     - 77,469, 77,435, 83,836
     - 13,513.8 (57.12%), 13,539.2 (57.19%), 14,491.4 (56.76%)
     - :doc:`2026-12-28-held-error-lines`
   * - g21-partial, q21-partial
     - 184f406
     - signoff run --only slack,electrical,corners,parasitics,clocks,crossings on the layouts of 184f406 of the grade and the derivative: SIGNOFF PARTIAL, 6 of 6 passed each
     - +29.8, +2.9
     - 0
     - +7.7, +8.2 func FF; +2.8, +8.2 shift FF
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-28-held-error-lines`
   * - so21-base (first start)
     - d1c3cbc
     - whole sign-off of loggia_mdi on its layout of 184f406: stopped after its first eight checks, since its rebuilt check failed: the committed views were still those of ba9120e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-28-held-error-lines`
   * - eco-t1
     - d2b3c2d (trial on a copy)
     - the grade's ECO and finishing stages with the tap trim that follows the core_clk mean and the cfg_clk balance after it; the same final database as the grade's layout of d2b3c2d
     - +19.8
     - 0
     - +7.7 (func FF)
     - n/a
     - 0
     - 77,406
     - 13,536.7 (57.18%)
     - :doc:`2026-12-28-held-error-lines`
   * - g22-partial
     - ca1911f
     - signoff run --only slack,electrical,corners,parasitics,clocks,crossings on the grade's layout of d2b3c2d: SIGNOFF PARTIAL, 6 of 6 passed
     - +25.2
     - 0
     - +3.8 func FF, +2.8 shift FF
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`2026-12-28-held-error-lines`
   * - so21-base
     - 17ea9b5
     - whole sign-off of loggia_mdi on its layout of 184f406, second start (make signoff-one SIGNOFF_FLAGS=--record): 29 checks passed when this row was written, faults and record still running; the project scripts beside it passed but for the area report (57.12%)
     - +7.5
     - 0
     - +14.4 func FF, +7.9 shift FF
     - 1 track
     - 0, 102,941 stock markers
     - 77,469
     - 13,513.8 (57.12%)
     - :doc:`2026-12-28-held-error-lines`
