# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block, `loggia_mdi`, in ASAP7 at 1.0625 GHz with a scheduled
clock skew on its 11 SRAM macros.

![Placed layout](doc/layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface seen at the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`) and the integration notes (`doc/integration.rst`).
The run records are in `runs/`.

## Targets and results

Every figure comes from the whole sign-off run **signoff-8** (`make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 18b6b75, record
`runs/2026-12-24-signoff-7.rst`) and from the project's scripts in that run.
The sign-off command gave **SIGNOFF PASS** with 28 checks passed, and every
project script passed. The runs signoff-9 (ef686ce) and signoff-10 (d57257c),
`make signoff` in fresh clones of the sources that also carry the 1.25 GHz
grade, gave SIGNOFF PASS with 29 checks passed, the record check included, and
the same figures (`runs/2026-12-24-signoff-9.rst`).

| target | limit | result (signoff-8) | status |
| --- | --- | --- | --- |
| sign-off verdict, `func` and `shift` at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | met |
| setup slack, `func` | >= 0 | +38.3 ps SS, +159.6 ps TT, +227.7 ps FF; every corner's worst path is a scan input into an SI pin | met |
| setup slack, `func`, functional paths only | >= 0 | +49.2 ps SS (`staged_queue[3]` to `queue_drop`), +184.7 ps TT, +246.4 ps FF | met |
| hold slack, `func` | >= 0 | +27.0 ps SS, +17.0 ps TT, +8.0 ps FF | met |
| setup slack, `shift` | >= 0 | +5,505.6 ps SS, +5,731.2 ps FF | met |
| hold slack, `shift` | >= 0 | +10.1 ps SS, +7.8 ps TT, +8.0 ps FF | met |
| setup / hold uncertainty | 28 / 8 ps | in both SDCs (sdc check passed) | met |
| insertion delay, SS | 350 ps; 420 ps on `cfg_clk` | 302.1 ps `core_clk`, 235.3 ps `mac_clk`, 311.6 ps `cfg_clk` (191.5 / 149.5 / 181.8 ps at FF) | met |
| skew within each domain, outside the schedule | 80 ps | 22.5, 12.4, 3.3 ps at SS | met |
| scheduled offsets | within 20 ps of plan, at most 150 ps | 11 SRAM taps within 8.5 ps of plan at SS | met |
| `cfg_clk` registers against `core_clk` (schedule row, plan 0) | within 20 ps | +17.3 ps at SS, -1.3 ps at FF | met |
| hold buffers | < 10% of cell area | 3.51% (6,222 cells) | met |
| SLVT cells | <= 28% of cells | 2.44% | met |
| utilization | 56% | 56.67% | met |
| outline | fixed at RTL freeze | 239.328 x 186.570 um die, 44,651 um2 (goal at most 44,652) | met |
| signal layers | M1 to M7 | M2 to M7 | met |
| static IR drop | 2% per rail | 0.64% (4.0 mV), an estimate on the SRAMs' stated power | met |
| power | none | 68.1 mW at SS on the workload run, an estimate (typical-only SRAM models) | - |
| routing, electrical | clean | passed, 0 router violations | met |
| DRC | no class of error beyond a stock block's | passed on the 92 of 456 windows that the deck ran; 99,824 markers in 16 rules that stock blocks also break were not judged | met, sampled |
| LVS | every pin and port on its net | passed as a trace of the GDS's metal and vias to the cells' pins; the kit has no LVS deck and no device was extracted | met, no device check |
| latency, uncontended | <= 12 core cycles | 11 | met |
| lost beats, every beat valid on four ports, gap fill inside the bound | 0 | 0 | met |
| message interval, filter saturated | <= 2.0 cycles | 2.000 | met |
| coverage, mutants, gate simulation, equivalence, RTL match | pass | passed; mutants 28 of 30, survivors 3 and 13 (review rows V3, V4) | met |
| hand-off views | match the run, abstract accepted | rebuilt check, Liberty check (worst arc difference 0.58 ps) and abstract check pass; the NIC top level has not accepted the abstract, no top exists here | partly |
| cells | about 50,000 (estimate); corrected to about 60,000 at sizing | 64,533 synthesized, 77,429 placed | over the estimate |

Paths that touch an SRAM are timed on the SRAMs' typical-only views with a
10% derate, so their slack is an estimate, as are the power and IR figures.
Beyond the A/B overlap bound a packet can still be lost while its other copy
is intact (review row T5); the specification states the loss.

## Releases

| release | commit | state |
| --- | --- | --- |
| 1.1 | 18b6b75 (tag `v1.1`) | signed off by signoff-8; `--release` run: SIGNOFF PASS, 29 checks passed |
| 1.0 | 1710306 (tag `v1.0`) | from the best routed database of the time, not signed off (shift hold -1.2 ps, `cfg_clk` +71.6 ps) |

Commits after 18b6b75 add the 1.25 GHz grade beside release 1.1. The constraints
take the `core_clk` period as a variable and the testbench serves both periods; release
1.1 still rebuilds from them to the same layout and views (signoff-9 and signoff-10,
SIGNOFF PASS).

Changes from 1.0 to 1.1:

- The `cfg_clk` divider takes `core_clk` through a clock mux of its own beside
  the `core_clk` port (RTL after freeze, review row C1), which puts the
  `cfg_clk` registers within 20 ps of the `core_clk` registers.
- Scan chains start on flops of ungated clock branches.
- The post-route ECO times as sign-off does (review row E1), in two rounds of
  their own and a report; its ten worst hold endpoints agree with sign-off's
  within 1.0 ps.
- Bench cases kill mutants 21 and 97; the interface states the arbiter's
  service order and bound.

## Speed grade at 1.25 GHz

The same RTL is being implemented again at 1.25 GHz (`core_clk` 800 ps,
`cfg_clk` 1600 ps, `mac_clk` unchanged), on the outline, pins, macro
placement, power grid and chains of release 1.1, with limits of its own in
`signoff/loggia_mdi_1250.limits.toml`. `make TARGET-1250` builds any target
for it in folders and views of its own; `func.sdc` derives the `core_clk`
and `cfg_clk` budgets and every bound from `CORE_CLK_PERIOD`. The grade is
not signed off: it has reached global route.

| figure (grade 1250, SS, flow timing) | result | run |
| --- | --- | --- |
| placed WNS, TNS (ideal clocks, scheduled macro offsets) | +35.1 ps, 0 | grade-gr-2 at d89c48d |
| global route WNS before and after its repair | -33.0 ps, +14.1 ps | grade-gr-2 |
| fast-corner hold after the global-route repair | +8.7 ps | grade-gr-2 |
| utilization, placed and after the global-route repair | 54.91%, 56.94% (band up to 57%) | grade-gr-2 |
| early sign-off on the placed database | SIGNOFF PARTIAL, 5 checks passed | d89c48d |

The record is `runs/2026-12-24-grade-1250-placement.rst`, with a closure
plan by path group. Utilization is the tightest figure.

**RTL freeze** was declared at commit f17dc14. The functional fixes after it
(commit e33c9b2) each name their reason: review rows F1, F4, F5, F6, S2, S3 and
T1 (`runs/2026-12-24-functional-fixes.rst`). The outline is fixed with it.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command, as CI runs it: the sign-off function checks (design, bench, coverage, mutants) and the 1.25 GHz grade's lock, design and bench checks, then for both grades side by side the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off of the placed design; the 1.25 GHz grade's netlist and design are taken after detailed placement, whose setup repair rebuilds logic |
| `make detail-place`, `make route`, `make finish` | the flow up to a stage; a stage is redone only when its inputs' content changes |
| `make TARGET-1250` | any target but `signoff` for the 1.25 GHz grade (`make GRADE=1250 TARGET`), in `build/flow_1250` and folders of its own |
| `make global-route` | the clock-tree database routed globally, before and after repair, to judge a layout before detailed routing |
| `make placed-timing`, `make global-route-timing` | worst slack, TNS and failing endpoints of each path group, with cell area and utilization |
| `make signoff` | both configurations: the two layouts to GDS and the hand-off views side by side, then for each in turn the sign-off run and the project's own measurement scripts, with a verdict for each and a count at the end |
| `make signoff-one`, `make signoff-one-1250` | the same for release 1.1 or the 1.25 GHz grade alone |
| `make handoff`, `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the skew schedule in `build/handoff/`; `views/` keeps the LEF and Liberty |
| `make liberty-check`, `make abstract-check` | the models against flat timing, and the abstract routed and timed in a stand-in top |
| `make sram-init` | the bench on the final netlist from all-ones and random SRAM contents (about half an hour) |
| `make path-groups` | the worst setup path of each architectural group, for the run records |
| `make measure` | clock insertion, skew and schedule, utilization, hold-buffer and SLVT shares, scan shift, four-state reset check |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `tb/run.sh` | every testbench run in Verilator, with a `N passed, M failed` summary |

`build/` is a work folder that starts empty; make it a link to a disk with
room (the routed database and a sign-off run take several GB).

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. Synthesis, placement and
routing, simulation and the equivalence check run on the tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`) beside them.
