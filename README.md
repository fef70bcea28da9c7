# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block in ASAP7 with a scheduled clock skew on its 11 SRAM
macros.

Three configurations are built from one RTL. The bases are two speed grades,
`loggia_mdi` at 1.0625 GHz (`core_clk` 941 ps) and `loggia_mdi_1250` at 1.25 GHz
(800 ps), on one outline with release 1.1's pins and 72 clusters of spare cells
at the same positions. The derivative `loggia_mdi_q16` has 16 queues, on an
outline of its own at 1.0625 GHz. Release 1.6 lays out all three again in all
layers from the RTL with four mends (a channel's first packets, gap fills of
mixed lengths at the overlap bound, error lines at a full staging buffer or
ring, and the register bus across a combined reset) and with the staging drop
flag of release 1.4 in the RTL. The metal-only fix of release 1.4 and its
configurations `loggia_mdi_eco1` and `loggia_mdi_1250_eco1` stay in `eco/` and
`signoff/`, outside the build and CI, and run at commit 7cd0fa1 (see
[doc/releases.rst](doc/releases.rst)).

![Placed layout](doc/layout.png)

*Release 1.6 at 1.0625 GHz: spare clusters in magenta.*

## Targets and results

Timing targets are at SS, 0.63 V and 100 C with OCV, hold also at FF, as the
requirements set them. A figure comes from the run at the head of its column
unless its cell names another; the clock, area and utilization figures come from
the project's scripts in that run. Paths that touch an SRAM are timed on the
SRAMs' typical-only views with a 10% derate, so their slack is an estimate, as
are the IR figures.

| target | `loggia_mdi` | `loggia_mdi_1250` | `loggia_mdi_q16` |
| --- | --- | --- | --- |
| run | so16-base (99bfec5, layout sources c186af4) | mends-t3 layout (same DEF at c186af4); whole sign-off not yet run | so16-q16 (fb64c60, layout sources c186af4) |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | SIGNOFF PASS, 30 passed; every project script passed | open: slack and electrical passed (quick3); layout checks and LVS passed in partial-1250, DRC not finished | SIGNOFF PASS, 30 passed; every project script passed |
| setup slack, `func` SS: >= 0 | +37.3 ps | +24.0 ps | +5.4 ps |
| hold slack, `func` FF: >= 0 | +6.2 ps | +2.3 ps | +8.0 ps |
| hold slack, `shift` FF: >= 0 | +6.2 ps | +2.3 ps | +6.5 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs | the same | the same |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 306.9, 238.6, 303.6 ps | 315.8, 238.6, 300.1 ps | 318.3, 257.7, 301.4 ps |
| skew in each domain outside the schedule: 80 ps | 27.8, 11.6, 3.7 ps | 33.7, 9.0, 2.1 ps | 36.7, 14.1, 4.1 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 9.7 ps of plan | within 4.8 ps | within 9.2 ps |
| `cfg_clk` registers against `core_clk`: within 20 ps | +5.3 ps SS, -3.1 ps FF | -1.5 ps SS, -5.8 ps FF | -2.3 ps SS, -12.1 ps FF |
| hold buffers: under 10% of cell area | 2.72% (5,042 cells) | 2.16% (3,829 cells) | 2.48% (4,967 cells) |
| SLVT: at most 28% of cells | 2.37% | 5.07% | 3.17% |
| utilization, spares counted: 56% (55% to 57%) | 56.81% | 56.81% | 56.12% |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um; LEF equal to release 1.5's but its header | the same | 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.5's but its header |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop: 2% per rail | 0.64% VDD (4.01 mV), 0.54% VSS | passed (partial-1250); figure not read | 0.70% VDD (4.38 mV), 0.66% VSS |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | 11; 0; 2.000 | 11; 0; 2.000 (bench at 800 ps) | 11; 0; 2.000 |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | 1413 of 1415 lines, 586 of 588 branches; 29 of 30, 19 of 20 | the same RTL | 1413 of 1415 lines, 586 of 588 branches; 28 of 30, 19 of 20 |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | placed netlist proved (CI) | sign-off equiv, rtl and gatesim passed |
| DRC: no class of error beyond release 1.1's | passed; 100,884 markers in 15 stock rules | not finished in partial-1250 at this commit | passed; 105,423 markers |
| hand-off views, abstract accepted by the NIC top level | Liberty check worst 0.61 ps, abstract check passed; not accepted | not yet run; not accepted | Liberty check worst 0.71 ps, abstract check passed; not accepted |
| cells: about 50,000 (estimate) | 64,870 synthesized (sign-off), 77,980 placed | 65,031, 76,571 | 70,342, 83,847 |

## Open items

- The grade is not yet signed off at release 1.6: its layout passed sign-off's
  slack and electrical checks (run quick3) and, in run partial-1250, its
  placement, grid, LVS, macro, power, routing and IR checks (its DRC had not
  ended at this commit), but its whole run (`make signoff-one-1250`, about an
  hour) was not made.
- Sign-off's runs of the base and the derivative found a new control mutant
  survivor in the arbiter (`rtl/line_arbiter.sv`, the revoke of a provisional
  pass that finds a parity error in the entry). The bench case that catches it
  (in `+test=errors`, f902d6c) came after those runs, so their mutant figures
  count it as a survivor; it passes on the RTL and fails on the mutant.
- Issue 36's second defect is mended in part: the bench's mixed-length gap fill
  at the overlap bound passes with its default seed at both periods and on both
  queue counts, but with seeds 4 to 6 one alignment (both pairs in step, copy B
  75 beats behind) still loses frames at 941 ps, in 1 of 36 overlaps. The
  filter's own lag after the last fill lookup is not in the specification's
  derivation. See [runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst).
- The identifier is that of releases 1.4 and 1.5 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell release 1.6 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (`make xcheck-netlist`) shows.
- The release run with `--release` from a fresh clone was not made for release
  1.6.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  `make eco-hold-q16` fails (against mends-t3's sign-off timing). Its `func`
  endpoints agree within 0.09 ps.
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Testbench weakness B2 and the mutant survivors stand.
- L5: the grade's `cfg_clk` row keeps a gap between the corners.
- The L7 remainder: on the FIFO paths through `OA331x1` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The delay from a drop to `axil_irq` in silicon (9 or 10 `core_clk` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- `make sram-init` was not run on the new netlists.
- No NIC top level exists here, and none has accepted the abstract.

## Using the repository

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command, as CI runs it: sign-off's function checks, the other configurations' lock, design and bench checks, then for both grades and the derivative the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off | 27 min 7 s, 13 steps passed (ci-16: fresh clone of 77a14d1, empty `HOME`, beside a sign-off run) |
| `make signoff` | every configuration in `SIGNOFF_SET` (sets `bases` and `q16`, both by default) to GDS and views, then the sign-off run and the project's measurement scripts on each, with a verdict each | about an hour a configuration (so16-base 89 min 51 s beside CI, so16-q16 109 min 21 s) |
| `make signoff-one` (and `-1250`, `-q16`) | one configuration alone | |
| `make route`, `make finish`, ... | the flow up to a stage, redone when its inputs' content changes; `TARGET-1250` and `TARGET-q16` build the grade or the derivative | |
| `make placed-timing`, `make global-route-timing`, `make final-timing` | slack of each path group, placed, on global routes or final | |
| `make handoff`, `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the skew schedule in `build/handoff/`; `views/` keeps the LEF and Liberty | |
| `make liberty-check`, `make abstract-check` | the models against flat timing, and the abstract routed and timed in a stand-in top | |
| `make measure`, `make xcheck-netlist` | clock figures, utilization, hold-buffer and SLVT shares, scan shift, four-state reset check; the power-up sequence with packets on the synthesized netlist | |
| `make sram-init` (and `-1250`, `-q16`) | the bench on the final netlist from all-ones and random SRAM contents | about 25 min |
| `make eco-hold` | the ECO's ten worst hold endpoints against a sign-off run's | |
| `make model` | the Murphi protocol models, outside CI | |
| `tb/run.sh` | every testbench run in Verilator, with a `N passed, M failed` summary | |

`build/` is a work folder that starts empty. Make it a link to a disk with
room, because the routed database and a sign-off run take several GB.

## Tools

The installed `signoff` command is the project's sign-off and a tool that it
needs. Only its SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and the equivalence check run on the tools named in
[tools/README.rst](tools/README.rst), which gives the tool and script of every
make target, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` needs the
Debian package `rumur`.

## Documents

The documents are in `doc/`: the [specification](doc/specification.rst), the
[interface](doc/interface.rst) seen at the ports and registers, the
[review table](doc/design_review.rst), the
[protocol models](doc/protocol_models.rst), the
[integration notes](doc/integration.rst), which tell how to take each configuration,
and the [release history](doc/releases.rst) with the tables and open items of
earlier releases and of the derivative's first layout. The runs are listed in
[runs/table.rst](runs/table.rst), beside their records. The grade's layout is
pictured in [doc/layout_1250.png](doc/layout_1250.png) and the derivative's in
[doc/layout_q16.png](doc/layout_q16.png). The record of release 1.6 is
[runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst).

## Commit

The base's and the derivative's figures are those of their whole sign-off runs
so16-base and so16-q16, recorded in `runs/signoff.csv` at de9db7f and eb9b8a2.
The grade's timing comes from sign-off's slack check on the same DEF (run
quick3 on mends-t3), and its clock and area figures from the project's scripts
on it.
