# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block, `loggia_mdi`, in ASAP7 with a scheduled clock skew on
its 11 SRAM macros, in two speed grades built from one RTL on one outline with
the same pins: release 1.1 at 1.0625 GHz (`core_clk` 941 ps) and release 1.2,
the grade `loggia_mdi_1250` at 1.25 GHz (800 ps).

![Placed layout of release 1.1](doc/layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface seen at the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`) and the integration notes (`doc/integration.rst`),
which tell how to take either grade. The run records are in `runs/`. The
grade's layout is pictured in `doc/layout_1250.png`.

## Targets and results: release 1.2, the 1.25 GHz grade

Every figure comes from the whole sign-off run **grade-so-2** (`make
signoff-one-1250 SIGNOFF_FLAGS=--record` at commit 9efe46d, layout sources of
bff9f16, record `runs/2026-12-25-grade-1250-closure.rst`) and from the
project's scripts in that run. The sign-off command gave **SIGNOFF PASS
loggia_mdi_1250: 29 passed**, and every project script passed. The closing run
**signoff-11** (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of
64bf5a0, with `tb/pending` empty) rebuilt the same layout and views and gave
**SIGNOFF PASS loggia_mdi_1250: 30 passed**, the lock and record checks
included, with every project script passing and the same figures.

| target | limit | result (grade-so-2) | status |
| --- | --- | --- | --- |
| sign-off verdict, `func` and `shift` at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | met |
| setup slack, `func` | >= 0 | +21.0 ps SS (`decided_slot[1]` to `staged_slot[0]`), +137.6 ps TT, +188.4 ps FF | met |
| hold slack, `func` | >= 0 | +19.7 ps SS, +13.8 ps TT, +6.2 ps FF | met |
| setup slack, `shift` | >= 0 | +5,524.0 ps SS, +5,735.3 ps FF | met |
| hold slack, `shift` | >= 0 | +9.3 ps SS, +9.4 ps TT, +6.2 ps FF | met |
| setup / hold uncertainty | 28 / 8 ps | in both SDCs (sdc check passed) | met |
| insertion delay, SS | 350 ps; 420 ps on `cfg_clk` | 312.5 ps `core_clk`, 241.9 ps `mac_clk`, 307.3 ps `cfg_clk` (197.4 / 151.1 / 181.2 ps at FF) | met |
| skew within each domain, outside the schedule | 80 ps | 24.4, 15.0, 2.1 ps at SS | met |
| scheduled offsets | within 20 ps of plan, at most 150 ps | 11 SRAM taps within 8.4 ps of the grade's plan at SS | met |
| `cfg_clk` registers against `core_clk` (plan 0) | within 20 ps | +5.4 ps at SS, -7.5 ps at FF | met |
| hold buffers | < 10% of cell area | 2.87% (5,062 cells) | met |
| SLVT cells | <= 28% of cells | 6.41% | met |
| utilization | 56% | 56.67% | met |
| outline and pins | those of release 1.1 | same die; the LEF equals release 1.1's apart from its header line | met |
| signal layers | M1 to M7 | M2 to M7 | met |
| static IR drop | 2% per rail, SRAMs at 2.36 and 3.53 mW | 0.75% (4.71 mV), an estimate | met |
| power | none | 79.8 mW at SS on the workload run, an estimate | - |
| routing, electrical | clean | passed, 0 router violations | met |
| DRC | no class of error beyond release 1.1's | passed on the 92 of 456 windows that the deck ran; 101,800 markers in 15 rules that stock blocks break too, not judged; one of these rules, GATE.ACTIVE.S.4 (1 marker), is not among release 1.1's 16 | sign-off met; one class more than release 1.1, open (review row L6) |
| LVS | every pin and port on its net | passed as a trace of metal and vias; no device check | met, no device check |
| latency, uncontended | <= 12 core cycles | 11 | met |
| lost beats, four ports at full rate | 0 | 0 | met |
| message interval, filter saturated | <= 2.0 cycles | 2.000 | met |
| coverage, mutants at 800 ps | 90%, 85% and 70% | lines 99.85%, branches 99.82%; mutants 28 of 30, control 20 of 20, survivors 3 and 13 as at 941 ps | met |
| equivalence | proved | final netlist against the synthesized one and the RTL (sign-off equiv and rtl checks); the netlist after the placement repair against the RTL in CI | met |
| hand-off views | match the run, abstract accepted | rebuilt check, Liberty check (worst arc difference 0.62 ps) and abstract check pass; the NIC top level has not accepted the abstract, no top exists here | partly |
| cells | about 50,000 (estimate) | 64,574 synthesized, 77,205 placed | over the estimate |

Paths that touch an SRAM are timed on the SRAMs' typical-only views with a
10% derate, so their slack is an estimate, as are the power and IR figures.

## Targets and results: release 1.1, 1.0625 GHz

Every figure comes from the whole sign-off run **signoff-8** (`make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 18b6b75, record
`runs/2026-12-24-signoff-7.rst`) and from the project's scripts in that run.
The sign-off command gave **SIGNOFF PASS** with 28 checks passed, and every
project script passed. The runs signoff-9 (ef686ce) and signoff-10 (d57257c),
`make signoff` in fresh clones of the sources that also carry the 1.25 GHz
grade, gave SIGNOFF PASS with 29 checks passed, the record check included, and
the same figures (`runs/2026-12-24-signoff-9.rst`). The closing run signoff-11
(64bf5a0, `--release`) gave SIGNOFF PASS loggia_mdi with 30 checks passed, the
lock and record checks included, every project script passing and the same
figures (`runs/2026-12-25-grade-1250-closure.rst`).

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
| 1.2 | 64bf5a0 | the 1.25 GHz grade, signed off by grade-so-2 and by the `--release` run signoff-11 (SIGNOFF PASS, 30 checks passed); release 1.1 signed off again in the same run |
| 1.1 | 18b6b75 | signed off by signoff-8; `--release` run: SIGNOFF PASS, 29 checks passed |
| 1.0 | 1710306 | from the best routed database of the time, not signed off (shift hold -1.2 ps, `cfg_clk` +71.6 ps) |

Release 1.2 adds the grade beside release 1.1. The constraints take the
`core_clk` period as a variable (`CORE_CLK_PERIOD`, 941 or 800 ps) and derive
the `core_clk` and `cfg_clk` budgets and every bound from it, the testbench
serves both periods, and the grade has limits of its own
(`signoff/loggia_mdi_1250.limits.toml`). `make TARGET-1250` builds any target
for the grade in folders and views of its own. Release 1.1 rebuilds from these
sources to the same layout: every DEF from synthesis to the final layout and
the netlist equal signoff-10's, and its views equal the committed ones.

The grade's own flow steps, each in a file named after it:

- Setup repair on the legal placement, since the grade's paths miss 800 ps
  at synthesis by up to 100 ps.
- Every pin where release 1.1's abstract has it (review row L2).
- `scan_clk` driven to the clock muxes by cells kept out of repair (row L3).
- Hold repair on the global routes that pads no endpoint that meets its
  margin (row L4).
- The `cfg_clk` registers centred on `core_clk` across both corners on the
  extracted wires (row L5).

The hand-off now takes off the AXI4-Lite input arcs the pessimism of the arc
that the model writer follows (row L1), for both grades; release 1.1's
models came out unchanged.

Open items:

- The grade's layout has one design-rule marker of GATE.ACTIVE.S.4, a rule
  that stock blocks break too and that sign-off does not judge, but that
  release 1.1's layout does not show. It comes from the one `AO211x2` that the
  grade's placement repair put in, abutted by an `AND2x2`. Barring `AO211x2`
  from the grade's repairs removed the marker on a copy, which has not been
  through a whole sign-off yet (row L6).
- The `cfg_clk` row keeps a gap of about 13 ps between the corners; only its
  centre is set (row L5).
- The ECO's hold timing of the grade agrees with sign-off's within 2.3 ps,
  not within the 1 ps of release 1.1; hold passed at +6.2 ps (row L7).
- Testbench weaknesses B2 and B3, and the mutant survivors 3 and 13 (rows V3,
  V4), stand as for release 1.1. The testbench is locked.
- The NIC top level has not accepted the abstract of either grade; no top
  exists here.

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

`make ci` took 13 min 42 s in a fresh clone of 9efe46d with an empty `HOME`
(`bash .ci/run`, 9 steps passed), while a whole sign-off ran on the same
machine.

`build/` is a work folder that starts empty; make it a link to a disk with
room (the routed database and a sign-off run take several GB).

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. Synthesis, placement and
routing, simulation and the equivalence check run on the tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`) beside them.
