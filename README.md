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
queues no injector decision and no staging slot, and a control write that keeps
the ring enabled leaves it waiting. The scan chains keep the flops of each
clock branch together, which takes both grades back into the utilization band.
The metal-only fix of release 1.4 and its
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
| run | so20-base: `make signoff-one SIGNOFF_FLAGS=--record` started at f15de12 (layout sources ba9120e) | layout of ba9120e: g20-partial (`signoff run --only slack,electrical,corners,parasitics,clocks,crossings`) and the project's clock and area scripts; the whole run so19-1250 on the layout of afcb294 (the RTL of 6dd4a81) | layout of ba9120e: q20-partial (the same groups) and the project's clock and area scripts; no whole sign-off |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | SIGNOFF PASS, 30 passed; every project script passed | not signed off at ba9120e: SIGNOFF PARTIAL, 6 of 6 groups passed; so19-1250 ended SIGNOFF PASS (30 passed, every project script passed) on the layout of afcb294 | not signed off: SIGNOFF PARTIAL, 6 of 6 groups passed (q20-partial) |
| setup slack, `func` SS: >= 0 | +15.7 ps | +14.2 ps | +6.1 ps |
| hold slack, `func` FF: >= 0 | +7.5 ps | +8.2 ps | +8.1 ps |
| hold slack, `shift` FF: >= 0 | +5.4 ps | +8.2 ps | +5.5 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs | the same | the same |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 319.3, 245.9, 314.6 ps | 322.6, 251.7, 314.8 ps | 321.7, 246.5, 316.4 ps |
| skew in each domain outside the schedule: 80 ps | 29.2, 12.2, 2.2 ps | 29.7, 13.5, 3.8 ps | 34.7, 16.4, 4.9 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 9.5 ps of plan | 12 scheduled pins within 20 ps of plan | the same |
| `cfg_clk` registers against `core_clk`: within 20 ps | +6.6 ps SS, -10.6 ps FF | +3.5 ps SS, -6.2 ps FF | +9.0 ps SS, -7.6 ps FF |
| hold buffers: under 10% of cell area | 1.50% (2,411 cells) | 1.42% (2,392 cells) | 1.29% (2,241 cells) |
| SLVT: at most 28% of cells | 3.30% | 5.68% | 2.42% |
| utilization, spares counted: 56% (55% to 57%) | 56.80% | 56.91% | 56.27% |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um; LEF equal to release 1.6's but its header | the same | 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.6's but its header |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop: 2% per rail | 0.64% VDD (4.01 mV) | not run on this layout (0.75% VDD in so19-1250) | not run on this layout |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | 11; 0; 2.000 | 11; 0; 2.000 in so19-1250; at ba9120e every run of the bench passed at 800 ps (ctl-bench) | every run of `+test=errors` passed at ba9120e (ctl-bench); the whole bench not run at this commit |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | 1445 of 1447 lines, 598 of 600 branches; 29 of 30 (survivor 13; mutant 3 proved equivalent), 20 of 20 | not run on this RTL; 28 of 30 and all of the control set in so19-1250 | not run for this configuration |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | not run on this layout; so19-1250's equiv, rtl and gatesim passed | not run on this layout |
| DRC: no class of error beyond release 1.1's | passed; 101,870 markers in the stock rules | not run on this layout; so19-1250 passed with 103,823 stock markers | not run on this layout |
| hand-off views, abstract accepted by the NIC top level | views written (96b5943); Liberty check worst 0.65 ps, abstract check passed; not accepted | views written (96b5943); Liberty and abstract checks not run on this layout (so19-1250: worst 0.59 ps, passed); not accepted | views written (96b5943); Liberty and abstract checks not run; not accepted |
| cells: about 50,000 (estimate) | 65,813 synthesized (sign-off), 76,818 placed | 66,002 synthesized (flow), 76,778 placed | 72,048, 83,246 |

## Open items

- The grade and the derivative have no whole sign-off run on their layouts of
  ba9120e. The grade's timing, electrical, corner, parasitic, clock and
  crossing groups passed on it (g20-partial), and the same groups of the
  derivative's (q20-partial); IR drop, DRC, equivalence, the bench, coverage, mutants, the faults and the
  Liberty and abstract checks were not run on either. The grade's whole run
  so19-1250 ended SIGNOFF PASS on its layout of afcb294, which carries the RTL
  of 6dd4a81, before the mend of ba9120e.
- The hold repair of the clock balance in shift mode pads ends that meet its
  margin in the base and pads none in the grade and the derivative. The choice
  rests on trial flows (scan-t2, scan-t3 in
  [runs/2026-12-27-scan-branches.rst](runs/2026-12-27-scan-branches.rst)):
  without the padding the base's ECO mended about 1,400 shift-mode ends with
  larger cells. Why those ends fall under the margin on the base's routed
  wires and not on the grade's was not traced.
- An error line that its lane owes to a full ring for which another lane's error
  line already waits is sent round as before when its lane placed a message
  line there since its last error line for it (the failed copies of two lanes
  in one ring as it fills). Each such line takes one injector decision a round,
  at most one for each other lane, and two of them use up the injector's 2% at
  the rated load. The bench shows the case at idle (`run_full_ring_two_lanes`),
  not at the rated load.
- A write of a ring's base while its error line waits ends the wait without
  placing the line, as a size write or a disable does, since the line was
  written at the old base; release 1.6 placed such a line at the new base. The
  interface's promise under Frame errors names the base write, and its order of
  a ring's setup disables the ring first.
- The bench writes a ring's base, size and control while an error line waits
  for it (`waiting_ring_write`) and counts the error lines that go round at
  idle, one for each other lane (`round_bound`), but does not count their
  injector decisions each time round, and no case lands such a write while an
  error line that was sent back is on its way round.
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
- Mutant survivor of so20-base: 13 (the `cfg_clk` mux select at the lane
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
[doc/layout_q16.png](doc/layout_q16.png). The records of release 1.7 are
[runs/2026-12-27-waiting-error-lines.rst](runs/2026-12-27-waiting-error-lines.rst),
for the mend of error lines owed to a full ring and its first layouts,
[runs/2026-12-27-scan-branches.rst](runs/2026-12-27-scan-branches.rst), for the
scan chains by clock branch, the chain ends and the utilization band, and
[runs/2026-12-27-control-write.rst](runs/2026-12-27-control-write.rst), for the
control write that ended an error line's wait and the layouts of the release. Those of release 1.6 are
[runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst) and
[runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).

## Commit

The figures of the base's column are those of its whole sign-off run
so20-base (`make signoff-one SIGNOFF_FLAGS=--record`, started at f15de12 on the
layout sources of ba9120e), recorded in `runs/signoff.csv` at 0a9f2c6, and of
the project's scripts in that run. Those of the grade and the derivative come from
the runs named in their columns, on their layouts of ba9120e, and from the
project's clock and area scripts on those layouts.
