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
outline of its own at 1.0625 GHz. Release 1.8 lays out all three again in all
layers from the RTL of release 1.7 with one mend: an error line owed to a ring
for which another lane's error line already waits is held in a register for its
queue, takes no injector decision until the wait ends, and then goes ahead of
every other line for that ring, so a ring that its host has stopped reading
costs the other queues no decision however many error lines it is owed. The
held lines' 160 registers take both grades out of the utilization band. The
metal-only fix of release 1.4 and its configurations `loggia_mdi_eco1` and
`loggia_mdi_1250_eco1` stay in `eco/` and `signoff/`, outside the build and CI,
and run at commit 7cd0fa1 (see [doc/releases.rst](doc/releases.rst)).

![Placed layout](doc/layout.png)

*Release 1.8 at 1.0625 GHz: spare clusters in magenta.*

## Targets and results

Timing targets are at SS, 0.63 V and 100 C with OCV, hold also at FF, as the
requirements set them. A figure comes from the run at the head of its column
unless its cell names another; the clock, area and utilization figures come from
the project's scripts in that run (for `loggia_mdi` in this release, beside it on the
same layout). Paths that touch an SRAM are timed on the
SRAMs' typical-only views with a 10% derate, so their slack is an estimate, as
are the IR figures.

| target | `loggia_mdi` | `loggia_mdi_1250` | `loggia_mdi_q16` |
| --- | --- | --- | --- |
| run | so21-base: `make signoff-one SIGNOFF_FLAGS=--record` started at 17ea9b5 (layout sources 184f406; d2b3c2d gives the same layout) | layout of d2b3c2d: g22-partial (`signoff run --only slack,electrical,corners,parasitics,clocks,crossings`) and the project's clock and area scripts | layout of 184f406: q21-partial (the same groups) and the project's clock and area scripts |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | so21-base was still running when this README was written: 29 checks passed (lock to goals), frozen, antenna and levels not applicable, faults and record not finished. The project's scripts, run on the same layout beside it, passed but for the area report (utilization) | not signed off: SIGNOFF PARTIAL, 6 of 6 groups passed (g22-partial) | not signed off: SIGNOFF PARTIAL, 6 of 6 groups passed |
| setup slack, `func` SS: >= 0 | +7.5 ps | +25.2 ps | +2.9 ps |
| hold slack, `func` FF: >= 0 | +14.4 ps | +3.8 ps | +8.2 ps |
| hold slack, `shift` FF: >= 0 | +7.9 ps | +2.8 ps | +8.2 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs | the same | the same |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 307.0, 243.8, 300.1 ps | 333.6, 251.3, 324.8 ps | 319.5, 249.3, 312.4 ps |
| skew in each domain outside the schedule: 80 ps | 26.5, 17.0, 3.8 ps | 35.3, 19.9, 3.0 ps | 28.9, 20.0, 2.7 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 9.3 ps of plan | 12 scheduled pins within 20 ps of plan (taps within 4.0 ps) | 11 SRAM taps within 8.0 ps of plan |
| `cfg_clk` registers against `core_clk`: within 20 ps | +5.2 ps SS, -3.5 ps FF | +7.2 ps SS, -10.9 ps FF | +5.1 ps SS, -10.5 ps FF |
| hold buffers: under 10% of cell area | 1.35% (2,259 cells) | 1.32% (2,207 cells) | 1.61% (2,555 cells) |
| SLVT: at most 28% of cells | 2.27% | 8.98% | 4.27% |
| utilization, spares counted: 56% (55% to 57%) | 57.12%, missed (listed) | 57.18%, missed (listed) | 56.76% |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um; LEF equal to release 1.7's but its header | the same | 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.7's but its header |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop: 2% per rail | 0.64% VDD (4.02 mV), 0.54% VSS | not run on this layout | not run on this layout |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | sign-off bench 16 of 16 passed; 11; 0; 2.000 in the bench runs (held-bench) | every run of the bench passed at 800 ps (held-bench); not run in sign-off | every run of the bench passed in the derivative's copy (held-bench); not run in sign-off |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | passed, uncovered: `rtl/rx_parser.sv:393` and the invalid-queue branch at `rtl/stage_buffer.sv:361`; mutants passed, survivor 13, mutants 5 and 19 set aside by rule | not run on this RTL | not run for this configuration |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | not run on this layout | not run on this layout |
| DRC: no class of error beyond release 1.1's | passed; 102,941 markers in 16 stock rules | not run on this layout | not run on this layout |
| hand-off views, abstract accepted by the NIC top level | views written (18326e1); Liberty check worst 0.64 ps, abstract check passed (both beside so21-base, on the same views); not accepted | views written (ca1911f); Liberty and abstract checks not run on this layout; not accepted | views written (18326e1); Liberty and abstract checks not run; not accepted |
| cells: about 50,000 (estimate) | 66,681 synthesized (flow), 77,469 placed | 66,535 synthesized (flow), 77,406 placed | 72,003, 83,836 |

## Open items

- The grade and the derivative have no whole sign-off run on their layouts of
  184f406. Their timing, electrical, corner, parasitic, clock and crossing
  groups passed (g21-partial, q21-partial); IR drop, DRC, equivalence, the
  bench, coverage, mutants, the faults and the Liberty and abstract checks were
  not run on either. Each whole run takes two to three hours with the machine
  nearly to itself.
- The hold repair of the clock balance in shift mode pads ends that meet its
  margin in the base and pads none in the grade and the derivative. The choice
  rests on trial flows (scan-t2, scan-t3 in
  [runs/2026-12-27-scan-branches.rst](runs/2026-12-27-scan-branches.rst)):
  without the padding the base's ECO mended about 1,400 shift-mode ends with
  larger cells. Why those ends fall under the margin on the base's routed
  wires and not on the grade's was not traced.
- Utilization: `loggia_mdi` reads 57.12% and `loggia_mdi_1250` 57.19% on their
  layouts of 184f406, above the band of 55% to 57% (the derivative 56.76%). The
  held error lines take 160 registers, 24 clock gates and their logic (about
  130 um² of the base's 13,514 um² of cells). Listed in `tb/pending`; see
  [runs/2026-12-28-held-error-lines.rst](runs/2026-12-28-held-error-lines.rst).
- The grade's clock report fails two rows of the schedule at SS: the tap of
  `u_stage.u_low` at -126.8 ps against -100 ps, and the `cfg_clk` registers at
  -22.5 ps (-21.6 ps at FF) from `core_clk`. The ECO's tap trim put larger
  near buffers on the net above the tap trunk and measured against the
  `core_clk` mean of before the trim, and every `core_clk` register arrives
  26.3 ps later after it. Listed in `tb/pending`; no change was tried.
- Review rows H2 and H4: a line decided right after an error line that was
  read for a ring whose wait then ended is treated as for a waiting ring, and
  an error line dropped for a disabled ring does not clear its lane's note.
  The interface states both; no bench case reaches either. H5: at more than
  16 queues the held lines of stopped rings can take too many staging slots;
  no such configuration is built.
- A write of a ring's base while its error line waits ends the wait without
  placing the line, as a size write or a disable does, since the line was
  written at the old base; release 1.6 placed such a line at the new base. The
  interface's promise under Frame errors names the base write, and its order of
  a ring's setup disables the ring first.
- The bench writes a ring's base, size and control while an error line waits
  for it (`waiting_ring_write`), but no case lands such a write while error
  lines are held behind it.
- Sign-off's bench runs only the default seed, which does not reach the fill
  alignment that release 1.6's partial mend of gap fills missed (seed 4 does).
  See [runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).
- The identifier is that of releases 1.4 to 1.7 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell releases 1.7 and 1.8 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (`make xcheck-netlist`) shows.
- The release run with `--release` from a fresh clone was not made for release
  1.8.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  `make eco-hold-q16` fails (against mends-t3's sign-off timing; not run again
  on the new layout).
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Mutant survivor of so20-base and so21-base: 13 (the `cfg_clk` mux select at the lane
  reset's test inverter). Mutant 3 (lane 0's `open_seen` in the message buffer
  held at 0), a survivor of so18-base, was proved equivalent by the sign-off's
  mutants check in so20-base; no bench case catches it. The comment above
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
| `make ci` | the test command, as CI runs it: sign-off's function checks, the other configurations' lock, design and bench checks, then for both grades and the derivative the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off | 60 min 40 s, 13 steps passed (ci-19: fresh clone of 4965ca5, empty `HOME`, beside a sign-off run) |
| `make signoff` | every configuration in `SIGNOFF_SET` (sets `bases` and `q16`, both by default) to GDS and views, then the sign-off run and the project's measurement scripts on each, with a verdict each | up to three hours a configuration (so20-base 173 min beside CI and partial runs, so19-1250 113 min; so17-q16 about 154 min in release 1.6) |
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
[doc/layout_q16.png](doc/layout_q16.png). The record of release 1.8 is
[runs/2026-12-28-held-error-lines.rst](runs/2026-12-28-held-error-lines.rst), for
the error lines held behind a waiting one, their layouts and the grade's tap
trim. Those of release 1.7 are
[runs/2026-12-27-waiting-error-lines.rst](runs/2026-12-27-waiting-error-lines.rst),
[runs/2026-12-27-scan-branches.rst](runs/2026-12-27-scan-branches.rst) and
[runs/2026-12-27-control-write.rst](runs/2026-12-27-control-write.rst), and those
of release 1.6 are
[runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst) and
[runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).

## Commit

The figures of the base's column are those of its whole sign-off run
so21-base (`make signoff-one SIGNOFF_FLAGS=--record`, started at 17ea9b5 on the
layout sources of 184f406), recorded in `runs/signoff.csv`, and of the
project's scripts in that run. The grade's column comes from its layout of
d2b3c2d (g22-partial and the project's clock and area scripts), the
derivative's from its layout of 184f406 (q21-partial and the same scripts).
The ECO script of d2b3c2d gives the base and the derivative the same layouts
as 184f406.
