# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block, `loggia_mdi`, in ASAP7 at 1.0625 GHz with a scheduled
clock skew on its 11 SRAM macros.

![Routed layout](doc/layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface seen at the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`) and the integration notes (`doc/integration.rst`).
The run records are in `runs/`.

## Targets and results

The figures come from the whole sign-off runs signoff-2 (layout of commit
f17dc14) and signoff-3 (commit 264b7b5, the outline fixed at RTL freeze), and
from the project's `clock-report` script on signoff-2, as each row says
(`runs/2026-12-24-signoff-2.rst`). The design is **not signed off**: the one
miss of signoff-3 is the shift-mode hold of the scan inputs, and every miss
stands in `signoff/pending`.

| target | limit | result | status |
| --- | --- | --- | --- |
| sign-off verdict, `func` and `shift` at SS and FF | SIGNOFF PASS | signoff-3: SIGNOFF FAIL, 26 checks passed; slack fails on shift-mode hold, record is open (electrical failed only on pending rows that nothing failed under, since removed) | open |
| setup slack, `func` | >= 0 | +46 ps at SS, +207 ps at FF (signoff-2); passes (signoff-3) | met |
| hold slack, `func` | >= 0 | passes at SS, TT and FF (signoff-3) | met |
| setup / hold slack, `shift` | >= 0 | setup passes; hold -28.9 ps at SS, -14.0 ps at FF on 6 to 9 scan-input endpoints (signoff-3) | open |
| setup / hold uncertainty | 28 / 8 ps | in both SDCs | met |
| insertion delay | 350 ps; 420 ps on `cfg_clk` | 311.7 ps `core_clk`, 235.8 ps `mac_clk`, 393.2 ps `cfg_clk` (SS, signoff-3) | met |
| skew within each domain, outside the schedule | 80 ps | 33.9, 12.5, 3.6 ps (SS, signoff-3) | met |
| scheduled offsets within 20 ps of plan, at most 150 ps | -100 / -60 / -100 ps | all 11 within 20 ps at SS (signoff-3) | met |
| `cfg_clk` registers balanced to `core_clk` registers | (plan) | +90.9 ps at SS, +54.1 ps at FF (signoff-3) | open |
| hold buffers | < 10% of cell area | 4.09% (signoff-3) | met |
| SLVT cells | <= 28% of cells | 3.52% (signoff-3) | met |
| utilization | 56% | 56.09% (signoff-3, area-report) | met |
| outline | 1.3:1 on the row and site grid | fixed at RTL freeze: 228.528 x 175.770 um core (651 rows x 4,232 sites), die 239.328 x 186.570 um = 44,651 um2 | met |
| signal layers | M1 to M7 | M2 to M7 | met |
| static IR drop | 2% per rail | 0.55% (3.5 mV, signoff-2); passed in signoff-3 | met |
| routing, DRC, LVS, electrical | clean | 0 router violations, 0 DRC violations, LVS clean, no slew or capacitance miss (signoff-3) | met |
| latency, uncontended | <= 12 core cycles | 11 | met |
| lost beats, every beat valid on four ports | 0 | 0 | met |
| message interval, filter saturated | <= 2.0 cycles | 2.000 | met |
| coverage | 90% of lines and branches | passed | met |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | met |
| gate simulation, equivalence, RTL match | pass | pass | met |
| cells | about 50,000 (estimate); at most 150,000 synthesized | 61,598 synthesized, 74,903 placed | over the estimate at the smallest `NUM_QUEUES` (8) |

**RTL freeze** is declared at commit f17dc14, the last RTL change (the reset
bypass built from cells, after the 16-beat FIFO of dcb8217). From here on an RTL
change needs a reason from a report, a review or a failing test, written in its
commit message and in `runs/`. The outline is fixed with it (above).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command, as CI runs it: the sign-off function checks (design, bench, coverage, mutants), the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off |
| `make detail-place`, `make route`, `make finish` | the flow up to a stage; a stage is redone only when its inputs' content changes |
| `make signoff` | the whole flow to GDS and the hand-off views, the sign-off run and the project's own measurement scripts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the skew schedule in `build/handoff/` |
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
