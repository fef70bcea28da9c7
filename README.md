# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block in ASAP7 with a scheduled clock skew on its 11 SRAM
macros.

Five configurations are built from one RTL. The bases are two speed grades,
`loggia_mdi` at 1.0625 GHz (`core_clk` 941 ps) and the grade `loggia_mdi_1250`
at 1.25 GHz (800 ps), on one outline with the same pins and, from release 1.3,
72 clusters of spare cells at the same positions. Release 1.4 adds
`loggia_mdi_eco1` and `loggia_mdi_1250_eco1`, the metal-only fix of each base
(the staging buffer's drop flag, its interrupt and the metal revision 0x02, on
15 and 14 spare gates and a spare flop). The derivative `loggia_mdi_q16` has 16
queues and is a new layout in all layers at 1.0625 GHz on an outline of its
own. It was signed off in run q16-so-1 and again with `--release` in a fresh
clone of 0ea4cdf (run rel15-q16-2). Release 1.5 is that commit once the four
configurations of releases 1.3 and 1.4 are signed off at it too (open items).

![Placed layout](doc/layout.png)

*Release 1.4 at 1.0625 GHz: spare clusters in magenta, the spares that the fix
uses in black.*

## Targets and results

Timing targets are at SS, 0.63 V and 100 C with OCV, hold also at FF, as the
requirements set them. A figure comes from the run at the head of its column
unless its cell names another. Paths that
touch an SRAM are timed on the SRAMs' typical-only views with a 10% derate, so
their slack is an estimate, as are the IR figures.

| target | `loggia_mdi` | `loggia_mdi_1250` | `loggia_mdi_eco1` | `loggia_mdi_1250_eco1` | `loggia_mdi_q16` |
| --- | --- | --- | --- | --- | --- |
| run | signoff-12 (3fa90ee) | signoff-12 (3fa90ee) | signoff-13 (fa459df) | signoff-13 (fa459df) | rel15-q16-2 (0ea4cdf), q16-so-1 |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 31 passed with `--release`; every project script passed |
| metal-only fix (`frozen`): 0 changes | n/a | n/a | 0 changes of 6; cells added, removed, resized, moved 0 | the same | n/a |
| setup slack, `func` SS: >= 0 | +9.6 ps | +19.6 ps | +9.6 ps | +19.6 ps | +5.6 ps |
| hold slack, `func` FF: >= 0 | +6.7 ps | +7.9 ps | +6.7 ps | +7.9 ps | +8.0 ps |
| hold slack, `shift` FF: >= 0 | +6.4 ps | +3.4 ps | +6.7 ps | +3.4 ps | +6.2 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs, sdc check passed | the same | the bases' SDCs | the same | in the SDCs, sdc check passed |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 311.5, 237.8, 315.4 ps | 328.2, 250.9, 301.0 ps | 311.6, 237.8, 315.4 ps | 328.2, 250.9, 301.0 ps | 320.0, 267.4, 304.1 ps |
| skew in each domain outside the schedule: 80 ps | 29.5, 14.8, 2.7 ps | 38.6, 10.7, 2.1 ps | 29.6, 14.8, 2.7 ps | 38.6, 10.7, 2.1 ps | 36.6, 14.2, 3.8 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 7.2 ps of plan | within 6.1 ps of the grade's plan | taps within 0.1 ps of the base | the same | 12 taps within 4.2 ps of plan |
| `cfg_clk` registers against `core_clk`: within 20 ps | +15.2 ps SS, -2.2 ps FF | -5.2 ps SS, -13.5 ps FF | within 0.1 ps of the base | the same | -0.6 ps SS, -12.1 ps FF |
| hold buffers: under 10% of cell area | 2.87% (5,395 cells) | 2.62% (4,752 cells) | as the base | the same | 2.47% (4,763 cells) |
| SLVT: at most 28% of cells | 3.06% | 6.97% | as the base | the same | 3.42% |
| utilization, spares counted: 56% (55% to 57%) | 56.79% | 56.90% | 56.79% | 56.90% | 55.82% (55.54% without spares) |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um, release 1.1's pins | the same | outline and pins unchanged | the same | die 244.836 x 190.890 um (46,737 um²), pins on release 1.1's edges in its order (dbd36fb) |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | fix wires on M2 to M7, M1 only under vias | the same | M2 to M7 |
| static IR drop: 2% per rail | 0.64% (4.01 mV) | 0.75% (4.71 mV) | 0.64% | 0.75% | 0.70% (4.38 mV) |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | 11; 0; 2.000 | the same | 11; 0; 2 (eco1-record, `runs/signoff.csv`) | the same | 11; 0; 2 |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | 99.85%, 99.82%; 28 of 30, 20 of 20 | the same | 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 | the same RTL | 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | the same | `equiv` and `rtl` passed, fixed netlist proved | the same | sign-off equiv, rtl and gatesim passed |
| DRC: no class of error beyond release 1.1's | passed, sampled; 101,608 markers | passed; 101,156 markers | passed; 101,708 markers | passed; 101,220 markers | passed; 104,272 markers |
| hand-off views, abstract accepted by the NIC top level | Liberty check worst 0.66 ps, abstract check passed; not accepted | worst 0.62 ps; not accepted | release 1.1's LEF pins, worst 0.66 ps; not accepted | worst 0.63 ps; not accepted | Liberty check worst 0.70 ps, abstract check passed; not accepted |
| cells: about 50,000 (estimate) | 64,533 synthesized, 78,343 placed | 64,574, 77,674 | as the base | the same | 69,417 synthesized, 82,716 placed |

## Open items

- The bases and fixes are not yet signed off at the release 1.5 commit
  (`make signoff SIGNOFF_SET="bases fixes" SIGNOFF_FLAGS=--release` in a fresh
  clone, about four hours). Their last runs are signoff-12 (3fa90ee) and
  signoff-13 (fa459df), and make rebuilds the same DEFs.
- The derivative's ECO reads the shift hold of three scan-chain heads 1.21 to
  1.41 ps better than sign-off, against a target of 1 ps, so `make eco-hold-q16`
  fails. Its `func` endpoints agree within 0.04 ps.
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Testbench weakness B2 and the mutant survivors 3 and 13 stand.
- L5: the grade's `cfg_clk` row keeps a gap of about 8 ps between the corners.
- The L7 remainder: on the FIFO paths through `OA331x1` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The grade's shift hold at FF is +3.4 ps, less than release 1.2's +6.2 ps.
- The delay from a drop to `axil_irq` in silicon (9 or 10 `core_clk` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- No NIC top level exists here, and none has accepted the abstract.

## Using the repository

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command, as CI runs it: sign-off's function checks, the other configurations' lock, design and bench checks, then for both grades and the derivative the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off | 15 min 4 s (fresh clone of 0ea4cdf, empty `HOME`, beside a sign-off run) |
| `make signoff` | every configuration in `SIGNOFF_SET` (sets `bases`, `fixes` and `q16`, all by default) to GDS and views, then the sign-off run and the project's measurement scripts on each, with a verdict each | `bases` 2 h 5 min (signoff-12), `fixes` 2 h 2 min (signoff-13), `q16` 65 min (q16-so-1) |
| `make signoff-one`, `make eco-signoff-one` (and `-1250`) | one base or one fix alone | |
| `make route`, `make finish`, ... | the flow up to a stage, redone when its inputs' content changes; `TARGET-1250` and `TARGET-q16` build the grade or the derivative | |
| `make eco-layout` (and `-1250`) | the fix on the base's release 1.3 database, rebuilt and checked against its hash | |
| `make placed-timing`, `make global-route-timing`, `make final-timing` | slack of each path group, placed, on global routes or final | |
| `make handoff`, `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the skew schedule in `build/handoff/`; `views/` keeps the LEF and Liberty | |
| `make liberty-check`, `make abstract-check` | the models against flat timing, and the abstract routed and timed in a stand-in top | |
| `make measure` | clock figures, utilization, hold-buffer and SLVT shares, scan shift, four-state reset check | |
| `make sram-init`, `make eco-sram-init` (and `-1250`, `-q16`) | the bench on the final netlist from all-ones and random SRAM contents | about 25 min |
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
pictured in [doc/layout_1250.png](doc/layout_1250.png), the derivative's in
[doc/layout_q16.png](doc/layout_q16.png), and its record of closure is
[runs/2026-12-25-q16-closure.rst](runs/2026-12-25-q16-closure.rst).

## Commit

The derivative's figures are those of commit 0ea4cdf (run q16-so-1, on the
layout sources of fbffb85). The other columns name their runs and commits.
