Clock tree and skew schedule
============================

These runs took the placed design (place-2) through ``flow/cts.tcl``. All
figures are at SS in ``func`` with placement parasitics and clock wires
estimated on M5, unless a line says otherwise. Insertion is the mean arrival
at the registers of a clock, from the ``core_clk`` port.

cts-1: first tree
-----------------

The tree was built with LVT ``BUFx4`` to ``BUFx12`` and a 30 ps skew bound.
The tree builder reported::

  [INFO CTS-0901]  Latency 340.9 - 369.9 ps, skew 29.0 ps, largest slew at a register 55.6 ps
  [INFO CTS-0911] The tree is balanced: 52 ps are kept back ... which takes up the limit of 30 ps

The latest register was 20 ps over the 350 ps target. With ``BUFx8`` to
``BUFx16f``, a ``BUFx24`` root, a 60 ps skew bound and a 70 ps slew aim at
SS, the tree came to 303 to 336 ps. Copies of the clock muxes (``CTS-0908``)
put buffers ahead of the mux, so ``-no_gate_clones`` was added, which keeps
one root at 78 ps.

cts-2: divider and SRAM taps
----------------------------

The SRAM clock pins and the divider flop were taken off the tree and hung on
it afterwards. Hanging the divider on the root net put an 80 um branch on the
net between the mux and the root buffer, which the tree builder had moved to
the centre, and every register came 60 ps later (297 to 357 ps). The divider
was then hung through a buffer of its own, and ``cfg_clk`` landed at 418 ps
against 308 ps for ``core_clk``.

The divider is also a scan flop, and its QN drives the next flop's scan
input. Once clocked 200 ps early, that hop failed hold at FF and could not be
repaired, since its net is the clock's::

  Startpoint: u_cfg_divider.divided$_DFF_P_
  Endpoint: u_injector.u_rings.ring_base[5][18]$_DFF_P_
        -80.9   slack (VIOLATED)

Four ``HB4xp67`` cells now delay that hop, and the first stands beside the
divider so that the hop's wire is not on the clock.

cts-3: divider beside the root, two-buffer taps
-----------------------------------------------

The divider flop, its two gates and its buffer now move beside the root mux
and are clocked from the root net. The cluster's inverter is ``INVx4`` LVT and
the buffer ``BUFx12``, which drives the way to the ``cfg_clk`` mux. Each SRAM
pin hangs on a ``BUFx12`` beside the tap net's driver and a trimming buffer
beside the pin. Taps on the root net are used only where lower nets miss by
over 15 ps, and the driver-side buffer stays ``BUFx12``, since a ``BUFx16f``
on all eleven taps slowed the register tree by 35 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - cts-1
     - cts-2
     - cts-3
   * - ``core_clk`` insertion, max (ps)
     - 370
     - 357
     - 339 mean, 352 max
   * - ``core_clk`` skew (ps)
     - 29
     - 27
     - 25
   * - ``cfg_clk`` insertion (ps)
     - 579
     - 418
     - 397
   * - ``cfg_clk`` after ``core_clk`` (ps)
     - 259
     - 110
     - 58
   * - SRAM offsets within 20 ps of plan
     - 0 of 11
     - 6 of 11
     - 10 of 11
   * - WNS / hold at FF (ps)
     - n/a
     - +16 / -81
     - +11 / +5

route-3: schedule on the routed wires
-------------------------------------

On extracted wires the long tap wires were faster than the M5 estimate, and
four filter banks and the channel table landed 18 to 37 ps early. The final
stage now trims each tap on the routed database: a tap over 10 ps early moves
its buffers to RVT, one over 10 ps late to SLVT, which keeps the footprint and
every wire. All eleven then lie within 8.1 ps of plan (the table in
``2026-12-23-route.rst``).

Still open
----------

``cfg_clk`` reaches its registers 101 ps after ``core_clk`` on route-4 (59 ps
on route-3, before the trunk of ``2026-12-23-signoff-1.rst``). The divider's
clock-to-output, its gates and buffer, the mux and the ``cfg_clk`` tree add
up to that much more than the register tree, so the target of balance is not
met. Offsets are set and met at SS. At FF the same taps give about 60% of
each offset, since they come from cell delays.
