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
outline of its own at 1.0625 GHz. Release 1.7 lays out all three again in all
layers from the RTL of release 1.6 (four mends and the staging drop flag of
release 1.4) with a fifth mend: an error line owed to a full ring waits in the
ring's free entry, so a ring that its host has stopped reading costs the other
queues no injector decision and no staging slot. The metal-only fix of release 1.4 and its
configurations `loggia_mdi_eco1` and `loggia_mdi_1250_eco1` stay in `eco/` and
`signoff/`, outside the build and CI, and run at commit 7cd0fa1 (see
[doc/releases.rst](doc/releases.rst)).

![Placed layout](doc/layout.png)

*Release 1.7 at 1.0625 GHz: spare clusters in magenta.*

## Targets and results

Timing targets are at SS, 0.63 V and 100 C with OCV, hold also at FF, as the
requirements set them. A figure comes from the run at the head of its column
unless its cell names another; the clock, area and utilization figures come from
the project's scripts in that run. Paths that touch an SRAM are timed on the
SRAMs' typical-only views with a 10% derate, so their slack is an estimate, as
are the IR figures.

| target | `loggia_mdi` | `loggia_mdi_1250` | `loggia_mdi_q16` |
| --- | --- | --- | --- |
| run | so18-base (d9b160c, layout sources 6dd4a81) | so18-1250 (fc19e9d, layout sources 6dd4a81), still running at this commit; g1250-timing (`--only slack,electrical,corners,parasitics`) and the project's clock and area scripts | layout of 6dd4a81: q16-timing (the same groups) and the project's clock and area scripts; no whole sign-off |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | SIGNOFF PASS, 30 passed; the area report failed (utilization), every other project script passed | not signed off: so18-1250's clocks check failed (port skew of `core_clk`, 247 ps against 40 ps: scan chain 13 ends on the `cfg_clk` divider flop, clocked early beside the port); 29 checks passed; faults and the project scripts not finished at this commit | SIGNOFF PARTIAL, 4 of 4 groups passed; not signed off |
| setup slack, `func` SS: >= 0 | +7.7 ps | +32.6 ps | +19.5 ps |
| hold slack, `func` FF: >= 0 | +6.2 ps | +7.4 ps | +8.0 ps |
| hold slack, `shift` FF: >= 0 | +3.1 ps | +7.4 ps | +3.3 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs | the same | the same |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 315.6, 247.9, 300.8 ps | 317.6, 243.8, 307.4 ps | 328.5, 249.5, 314.4 ps |
| skew in each domain outside the schedule: 80 ps | 27.9, 11.9, 2.3 ps | 35.6, 11.1, 2.5 ps | 25.7, 14.6, 2.1 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 7.7 ps of plan | 12 scheduled pins within 20 ps of plan | the same |
| `cfg_clk` registers against `core_clk`: within 20 ps | -4.4 ps SS, -10.1 ps FF | +2.7 ps SS, -8.3 ps FF | -3.8 ps SS, -13.7 ps FF |
| hold buffers: under 10% of cell area | 2.57% (4,856 cells) | 2.91% (5,617 cells) | 2.63% (5,321 cells) |
| SLVT: at most 28% of cells | 1.98% | 5.01% | 3.61% |
| utilization, spares counted: 56% (55% to 57%) | 57.13%, above the band | 57.44%, above the band | 56.63% |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um; LEF equal to release 1.6's but its header | the same | 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.6's but its header |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop: 2% per rail | 0.64% VDD (4.01 mV), 0.54% VSS | passed in so18-1250 (figure not read at this commit) | not run on this layout |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | 11; 0; 2.000 | 11; 0; 2.000 (bench at 800 ps, bench-41) | 11; 0; 2.000 (bench-41) |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | 1445 of 1447 lines, 598 of 600 branches; 28 of 30, 20 of 20 | passed in so18-1250; 28 of 30 (survivors 3 and 13) | not run for this configuration |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | so18-1250's equiv, rtl and gatesim passed | not run on this layout |
| DRC: no class of error beyond release 1.1's | passed; 102,763 markers in 16 stock rules | passed in so18-1250; 103,200 markers in 16 stock rules | not run on this layout |
| hand-off views, abstract accepted by the NIC top level | Liberty check worst 0.60 ps, abstract check passed; not accepted | views written (e3d649a); Liberty and abstract checks not run; not accepted | views written (cddd659); Liberty and abstract checks not run; not accepted |
| cells: about 50,000 (estimate) | 65,885 synthesized (sign-off), 78,949 placed | 66,264 synthesized (flow), 80,230 placed | 70,950, 85,604 |

## Open items

- Utilization is above the band in both grades: 57.13% in the base and 57.44%
  in the grade (the derivative 56.63%), so the area report fails in each. The
  mend of error lines owed to a full ring adds about 60 registers and their
  logic, and the routed standard-cell area grew by 115 um² in the base and
  195 um² in the grade, against 60 um² of room. Five trial flows for area
  (recovery after the tree's repair, synthesis for area, at high effort, the
  grade's placement margin) left both above 57%. See
  [runs/2026-12-27-waiting-error-lines.rst](runs/2026-12-27-waiting-error-lines.rst).
- The grade is not signed off. In its whole run so18-1250 the clocks check
  failed on the port skew of `core_clk` (247 ps at SS against 40 ps): the
  layout's scan stitching ends chain 13 on `u_cfg_divider.divided`, whose clock
  is scheduled early beside the `core_clk` port, and the scan output makes it a
  port register. Every other check that had ended passed. The stitching ends no
  chain on a synchronizer's first stage, and it must end none on the divider
  flop either, which needs a new layout of the grade and a new run. The run's
  first start failed its crossings check on a chain that ends on a receive-FIFO
  flop, which the grade's configuration now lists (fc19e9d).
- The derivative has no whole sign-off run on its layout of 6dd4a81: its timing,
  electrical, corner, parasitic and crossing groups passed (q16-timing,
  q16-crossings), and IR drop, DRC, equivalence, the clocks, the Liberty and
  abstract checks, coverage, mutants and the faults were not run on it.
- An error line that its lane owes to a full ring for which another lane's error
  line already waits is sent round as before when its lane placed a message
  line there since its last error line for it (the failed copies of two lanes
  in one ring as it fills). Each such line takes one injector decision a round,
  at most one for each other lane, and two of them use up the injector's 2% at
  the rated load. The bench shows the case at idle (`run_full_ring_two_lanes`),
  not at the rated load.
- The bench does not write a ring's base, size or control while an error line
  waits for it, and does not check the bound of one line going round for each
  other lane.
- Sign-off's bench runs only the default seed, which does not reach the fill
  alignment that release 1.6's partial mend of gap fills missed (seed 4 does).
  See [runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).
- The identifier is that of releases 1.4 to 1.6 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell release 1.7 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (`make xcheck-netlist`) shows.
- The release run with `--release` from a fresh clone was not made for release
  1.7.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  `make eco-hold-q16` fails (against mends-t3's sign-off timing; not run again
  on the new layout).
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Mutant survivors of so18-base: 3 (lane 0's `open_seen` in the message buffer
  held at 0) and 13 (the `cfg_clk` mux select at the lane reset's test
  inverter). No bench case catches survivor 3, and none was added: the parser
  and the buffer take the lane reset from the same flop, so `open_seen` only
  acts in the second cycle of a reset, when nothing that it feeds can change.
  A k-induction proof (depth 4) of the buffer against the mutant, under four
  assumptions on the parser that were checked in simulation only, found every
  output equal; that proof is not in the repository. The comment above
  `open_seen` still speaks of an asynchronous reset that the hand-over flops
  have since removed.
- L5: the grade's `cfg_clk` row keeps a gap between the corners.
- The L7 remainder: on the FIFO paths through `OA331x1` the layout tool's timer
  reads up to 5.9 ps more pessimistic than sign-off.
- The delay from a drop to `axil_irq` in silicon (9 or 10 `core_clk` cycles
  from the read of the frame's last beat) is derived from the structure.
  Simulation without delays shows 7 or 8, which the bench checks.
- No NIC top level exists here, and none has accepted the abstract.

## Using the repository

| command | what it does | time |
| --- | --- | --- |
| `make ci` | the test command, as CI runs it: sign-off's function checks, the other configurations' lock, design and bench checks, then for both grades and the derivative the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off | 48 min 47 s, 13 steps passed (ci-18: fresh clone of e3d649a, empty `HOME`, beside a sign-off run) |
| `make signoff` | every configuration in `SIGNOFF_SET` (sets `bases` and `q16`, both by default) to GDS and views, then the sign-off run and the project's measurement scripts on each, with a verdict each | up to two hours a configuration (so18-base 149 min beside CI and other runs; so17-1250 109 min and so17-q16 about 154 min in release 1.6) |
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
[doc/layout_q16.png](doc/layout_q16.png). The record of release 1.7 is
[runs/2026-12-27-waiting-error-lines.rst](runs/2026-12-27-waiting-error-lines.rst),
for the mend of error lines owed to a full ring and the layouts and sign-off
runs of the release. Those of release 1.6 are
[runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst) and
[runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).

## Commit

The figures of the base's column are those of its whole sign-off run so18-base
(`make signoff-one SIGNOFF_FLAGS=--record` at d9b160c), recorded in
`runs/signoff.csv` at 655a8b2, and of the project's
scripts in that run. Those of the grade and the derivative come from the runs
named in their columns.
