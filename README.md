# Loggia-MDI

Loggia-MDI is the market-data receive injector of a low-latency trading NIC. It
takes UDP multicast market data from the four ports of a quad 25G MAC (two
redundant A/B feed pairs), keeps the first copy of every packet, filters each
message by instrument, and writes each accepted message as one 64-byte line
through a 512-bit stash port into one of the receive rings in the pinned core's
L2. It is one flat block, `loggia_mdi`, in ASAP7 with a scheduled clock skew on
its 11 SRAM macros, in two speed grades built from one RTL on one outline with
the same pins: `loggia_mdi` at 1.0625 GHz (`core_clk` 941 ps) and the grade
`loggia_mdi_1250` at 1.25 GHz (800 ps). From release 1.3 both carry 72
clusters of spare cells at the same positions, so that a later functional fix
can be made in the metal and via layers alone. Release 1.4 is the first such
fix: the staging buffer's drop flag, its interrupt and the metal revision
0x02, on 15 and 14 spare gates and a spare flop in each grade. A derivative
with 16 queues, `loggia_mdi_q16`, has its first layout (next section); it is
not signed off.

![Placed layout of release 1.4 at 1.0625 GHz, spare clusters in magenta, the spares that the fix uses in black](doc/layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface seen at the ports and registers (`doc/interface.rst`), the review
table (`doc/design_review.rst`), the protocol models
(`doc/protocol_models.rst`) and the integration notes (`doc/integration.rst`),
which tell how to take either grade. The run records are in `runs/`. The
grade's layout is pictured in `doc/layout_1250.png`, and the derivative's
repaired global route in `doc/layout_q16_placed.png`.

## Derivative loggia_mdi_q16: first layout (release 1.5, step 1)

`loggia_mdi_q16` is a derivative for a host that pins 16 cores: `NUM_QUEUES`
= 16 (queue registers 0x1100 to 0x12FF), `ID` 0x4D445101, and release 1.4's
staging drop flag and interrupt in its RTL. It is a new layout in all layers at
1.0625 GHz on an outline of its own, with the clocks, modes, ports, budgets,
macros and targets of `loggia_mdi` and the locked limits
`signoff/loggia_mdi_q16.limits.toml`. Its RTL, testbench and model are
`rtl/`, `tb/` and `model/` with the patches of `eco/eco1/` and then `q16/`,
applied by `make q16-sources` to copies in `build/q16/src`; `make TARGET-q16`
builds any target for it in `build/flow_q16`. It has been placed and routed
globally; closure, sign-off and its views are the next step, and it is **not
signed off**. Records: `runs/2026-12-25-q16-first-layout.rst` (layout) and
`runs/2026-12-25-q16-bench.rst` (testbench).

![Placed cells of the derivative's repaired global route](doc/layout_q16_placed.png)

| target | limit or plan | derivative, first layout | run | status |
| --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | not run; early sign-off on the stitched DEF: SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc passed | q16-early-1 (dbd36fb) | open (step 2) |
| testbench at 941 ps, new run `+test=queues16` | every run passes; each new or changed case fails on release 1.4 | 12 runs pass (bench 17 of 17 items; lost beats 0, latency 11, interval 2.0); each new or changed case's first failure on release 1.4 quoted in the testbench record | q16-bench-1 | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 (survivor 13, as in 1.1) | q16-cov-1 | met |
| planted faults | the bench fails | the lane reset fault and a clear that beats a drop, both caught | q16-faults-1 | met |
| synthesized cells | about 69,000 (plan) | 69,428 cells, 21,476 registers | f5a53f0 | met |
| placed cells | `cells` 108,000 | 76,614 placed; 82,678 on the trial's final layout (plan: about 84,000) | q16-gr-1, q16-trial-1 (dbd36fb) | met |
| outline | about 56% at the end, 1.3:1 | 667 rows of 4,334 sites: core 234.036 x 180.090 um, die 244.836 x 190.890 um (46,737 um²) | dbd36fb | fixed here; die-area goal not yet locked |
| utilization, spares counted | 56% (55% to 57%) | 54.35% placed (54.08% without spares), 56.12% after the global-route repair, 55.81% (55.53%) on the trial's final layout | q16-gr-1, q16-trial-1 | on track |
| spare clusters, reach | about 76 from release 1.3's density, 20 um | 77 clusters (1,078 cells, 116.8 um²), 15.9 um | q16-gr-1 | met |
| setup, whole design | within about 5% of the period placed | -23.9 ps placed (TNS -41.1 ps, 2 endpoints), +34.2 ps after the global-route repair | q16-gr-1 | on track |
| injector queue check | about -35 ps placed, +20 ps routed (plan) | +22.3 ps placed, +53.4 ps after the global-route repair; no registered lookup needed | q16-gr-1 | met |
| hold at FF after the global-route repair | >= 0 | +8.6 ps | q16-gr-1 | on track |
| static IR drop on the first grid | 2% per rail | 0.695% VDD (4.38 mV), 0.657% VSS; 69.2 mW at SS, estimates | q16-ir-1 (trial's DEF) | met |
| scan | 16 chains, one domain each | 16 chains of 216 to 1,458 flops, each within one domain; shift through all 16 passed | dbd36fb | met |
| equivalence of the placed netlist | proof | equal to the patched RTL in 13 s; a swapped gate found different | dbd36fb | met |
| four-state reset check | no unknown after reset | passed on the derivative's RTL, `ID` 0x4D445101 after each reset | dbd36fb | met |
| floorplan, pins | release 1.3's arrangement; pins keep sides and order | floorplan and flow checks passed; 1,294 signal pins on release 1.1's edges in its order, moved at most 5.6 um | dbd36fb | met |

The trial run q16-trial-1 took the placed database through routing and the
ECO rounds to check the outline before it is fixed: 0 router violations and
55.81%. It is no sign-off.

Open items of the derivative:

- No whole sign-off run, no hand-off views; the die-area goal joins the
  locked limits before step 2.
- The injector and ring state place where release 1.3's do, south-west of the
  centre, not in the east half that the plan names; no region was set, since
  the queue check meets with room.
- Sign-off's power and IR checks need routed nets, so the first grid was
  judged on the trial's routed DEF.
- The `RING_HEAD`-write case of review row Q2 comes only with a registered
  ring lookup. The back-to-back case fails on a scratch copy whose lookup takes
  the tail a cycle late, as do three other runs, so it is one guard of several.
- Gate-level simulation and the whole sign-off of the derivative were not run.

## Targets and results: release 1.4

Release 1.4 is the metal-only fix `eco1` of release 1.3 in both grades, signed
off in the configurations `loggia_mdi_eco1` and `loggia_mdi_1250_eco1`, which
include each grade's locked limits unchanged (record
`runs/2026-12-25-eco1-fix.rst`, testbench record
`runs/2026-12-25-eco1-bench.rst`). Every figure comes from the closing run
**signoff-13** (`make signoff SIGNOFF_SET=fixes SIGNOFF_FLAGS=--release` in a
fresh clone of commit fa459df, with `tb/pending` empty, 2 h 2 min) and the
project's scripts in it: **SIGNOFF PASS loggia_mdi_eco1: 32 passed** and
**SIGNOFF PASS loggia_mdi_1250_eco1: 32 passed**, with `frozen`, lock,
rebuilt, record and faults included, and every project script passed in both.
The run rebuilt both grades' release 1.3 databases, whose DEFs equal
signoff-12's, and both fixed DEFs came out equal to the local builds. The
bases were not signed off again in this session; signoff-12 signed them off
at 3fa90ee (see the open items).

| target | limit | 1.0625 GHz, `loggia_mdi_eco1` | 1.25 GHz, `loggia_mdi_1250_eco1` | status |
| --- | --- | --- | --- | --- |
| sign-off verdict, `func` and `shift` at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 32 checks passed | SIGNOFF PASS, 32 checks passed | met |
| metal-only (`frozen`: ports, clock tree, base layers, pins, pin order, outline) | 0 changes, no exception | 0 changes in each of the six; cells added, removed, resized, moved 0 | the same | met |
| nets rerouted | the changed nets, no clock net | 42 of 42 changed nets (16 new), none a clock net | 39 of 39 (15 new), none a clock net | met |
| spares used | about 35 gates and a flop in 6 to 8 clusters (plan) | 15 gates and a flop in clusters 25, 27, 29, 31: 3 AO22, 2 OA22, 2 NAND2, 5 NOR2, 3 inverters | 14 gates and a flop in clusters 25, 27, 29: 3 AO22, 2 OA22, 2 NAND2, 5 NOR2, 2 inverters | met, decodes reused |
| layers changed | metal and vias only | wires on M2 to M7, vias V1 to V6, M1 only under vias | the same | met |
| setup slack, `func` | >= 0 | +9.6 ps SS, +139.8 TT, +213.3 FF, as release 1.3 | +19.6 ps SS, +147.4 TT, +194.7 FF | met |
| hold slack, `func` | >= 0 | +21.4 ps SS, +15.2 TT, +6.7 FF | +24.2 ps SS, +17.5 TT, +7.9 FF | met |
| hold slack, `shift` | >= 0 | +16.2 ps SS, +9.3 TT, +6.7 FF (release 1.3: +6.4 FF) | +16.2 ps SS, +11.8 TT, +3.4 FF | met |
| new paths, setup SS / hold FF | met with the spares alone | into the flag +190.8 / +56.6 ps, out of it +368.0 / +76.1 ps, scan hop hold +32.7 ps | +113.5 / +72.2, +235.1 / +62.7, +30.5 ps | met |
| clock report against release 1.3 | within 1 ps | insertion 311.6, 237.8, 315.4 ps; skew 29.6, 14.8, 2.7 ps; taps and `cfg_clk` row within 0.1 ps | insertion 328.2, 250.9, 301.0 ps; skew 38.6, 10.7, 2.1 ps; taps and `cfg_clk` row within 0.1 ps | met |
| equivalence | `equiv`, `rtl` and a proof against the patched RTL | sign-off `equiv` and `rtl` passed; the fixed netlist proved equal in 15 s with the spare flop paired by name | the same | met |
| new testbench run `+test=drop_flag` | the 11 cases pass, each seen to fail on release 1.3 | passes; every case's failure on release 1.3 quoted in the testbench record | passes at 800 ps | met |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 1377 of 1379 lines, 575 of 576 branches; 29 of 30, 20 of 20 (survivor 13); 14 of 15 hand mutants of the new logic caught | the same RTL | met |
| planted faults | the bench fails | the lane reset fault and a clear that beats a drop, both caught | the same | met |
| scan shift through every chain of the fixed netlist | all chains | 16 chains pass; chain 2 holds `spare_27_flop`, 1,371 flops | 16 pass; chain 2 holds `spare_25_flop`, 1,371 flops | met |
| hand-off views | LEF keeps release 1.1's pins | same 1,296 pins, shapes and obstructions, supply pins first; Liberty moves only on `axil_rdata`, by at most 1.8 ps at SS | the same pins; at most 3.9 ps at SS on `axil_rdata` | met |
| DRC | no class of error beyond release 1.1's | passed; 101,708 markers in the 15 stock rules (release 1.3: 101,608) | passed; 101,220 (release 1.3: 101,156) | met, sampled |
| Liberty check, abstract check | pass | worst 0.66 ps; abstract routed and timed | worst 0.63 ps; the same | met |
| static IR drop, power | 2% per rail; none | 0.64%; 68.1 mW at SS, estimates | 0.75%; 80.0 mW | met |

The figures of release 1.3 that the fix cannot change (utilization, cell
counts, spare reach, IR drop, the outline) are those of the table below; the
sign-off run of the fix measured them again and found them equal.

## Targets and results: release 1.3

Every figure comes from the closing run **signoff-12** (`make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit 3fa90ee, with
`tb/pending` empty, record `runs/2026-12-25-spare-cells.rst`) and from the
project's scripts in that run. The sign-off command gave **SIGNOFF PASS
loggia_mdi: 31 passed** and **SIGNOFF PASS loggia_mdi_1250: 31 passed**, the
lock, rebuilt, record and faults checks included, and every project script
passed in both. Both layouts and all their DEFs came out byte for byte as in
the local builds.

| target | limit | 1.0625 GHz, `loggia_mdi` | 1.25 GHz, `loggia_mdi_1250` | status |
| --- | --- | --- | --- | --- |
| sign-off verdict, `func` and `shift` at SS and FF | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed | SIGNOFF PASS, 31 checks passed | met |
| setup slack, `func` | >= 0 | +9.6 ps SS (`scan_in[1]` into an SI pin), +139.8 TT, +213.3 FF | +19.6 ps SS (`slot_free[61]` to `slot_free[57]`), +147.0 TT, +194.1 FF | met |
| hold slack, `func` | >= 0 | +21.4 ps SS, +15.2 TT, +6.7 FF | +24.2 ps SS, +17.1 TT, +7.9 FF | met |
| setup slack, `shift` | >= 0 | +5,560.6 ps SS, +5,762.8 FF | +5,583.2 ps SS, +5,740.7 FF | met |
| hold slack, `shift` | >= 0 | +15.7 ps SS, +8.8 TT, +6.4 FF | +16.2 ps SS, +12.1 TT, +3.4 FF (`beat_data[1]`) | met |
| setup / hold uncertainty | 28 / 8 ps | in both SDCs (sdc check passed) | in both SDCs | met |
| insertion delay, SS | 350 ps; 420 ps on `cfg_clk` | 311.5 `core_clk`, 237.8 `mac_clk`, 315.4 `cfg_clk` ps | 328.2, 250.9, 301.0 ps | met |
| skew within each domain, outside the schedule | 80 ps | 29.5, 14.8, 2.7 ps at SS | 38.6, 10.7, 2.1 ps at SS | met |
| scheduled offsets | within 20 ps of plan, at most 150 ps | 11 SRAM taps within 7.2 ps of plan at SS | within 6.1 ps of the grade's plan at SS | met |
| `cfg_clk` registers against `core_clk` (plan 0) | within 20 ps | +15.2 ps SS, -2.2 ps FF | -5.2 ps SS, -13.5 ps FF | met |
| hold buffers | < 10% of cell area | 2.87% (5,395 cells) | 2.62% (4,752 cells) | met |
| SLVT cells | <= 28% of cells | 3.06% | 6.97% | met |
| utilization, spares counted | 56% (55% to 57%) | 56.79% (56.52% without spares) | 56.90% (56.63% without spares) | met |
| spare cells | about 60 clusters from the room, same positions in both grades | 72 clusters, 1,008 cells, 109.2 um2 | the same | met |
| reach, any standard cell to a cluster | 20 um | 16.4 um | 16.6 um | met |
| outline and pins | fixed at RTL freeze, pins of release 1.1 | 239.328 x 186.570 um; LEF equal to release 1.1's apart from its header | the same | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | met |
| static IR drop | 2% per rail | 0.64% (4.01 mV), an estimate | 0.75% (4.71 mV), an estimate | met |
| power | none | 68.1 mW at SS on the workload run, an estimate | 80.0 mW, an estimate | - |
| routing, electrical | clean | passed, 0 router violations | passed, 0 router violations | met |
| DRC | no class of error beyond release 1.1's | passed on the 92 of 456 windows that the deck ran; 101,608 markers in 15 rules, all among release 1.1's 16 | 101,156 markers in release 1.1's 16 rules; GATE.ACTIVE.S.4 gone (row L6) | met, sampled |
| LVS | every pin and port on its net | passed as a trace of metal and vias; no device check | the same | met, no device check |
| latency, uncontended | <= 12 core cycles | 11 | 11 | met |
| lost beats, four ports at full rate | 0 | 0 | 0 | met |
| message interval, filter saturated | <= 2.0 cycles | 2.000 | 2.000 | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.85%, 99.82%; 28 of 30, 20 of 20, survivors 3 and 13 | the same at 800 ps | met |
| planted fault (row B3) | the bench fails | caught by `+test=resets` (no line within 64 edges) | the same | met |
| equivalence, gate simulation | proved, passed | sign-off equiv, rtl and gatesim passed; the placed netlist proved in CI | the same | met |
| hand-off views | match the run, abstract accepted | rebuilt check, Liberty check (worst 0.66 ps) and abstract check pass; the NIC top level has not accepted the abstract | worst 0.62 ps; the same | partly |
| cells | about 50,000 (estimate) | 64,533 synthesized, 78,343 placed | 64,574 synthesized, 77,674 placed | over the estimate |

Paths that touch an SRAM are timed on the SRAMs' typical-only views with a
10% derate, so their slack is an estimate, as are the power and IR figures.
Beyond the A/B overlap bound a packet can still be lost while its other copy
is intact (review row T5); the specification states the loss.

## Releases

| release | commit | state |
| --- | --- | --- |
| 1.4 | fa459df | the metal-only fix `eco1` of both grades, signed off by the `--release` run signoff-13 (SIGNOFF PASS, 32 checks passed each); later commits change make rules, the splice check and view headers only, and give the same fixed DEFs |
| 1.3 | 3fa90ee | spare cells in both grades; both signed off by the `--release` run signoff-12 |
| 1.2 | 64bf5a0 | the 1.25 GHz grade, signed off by grade-so-2 and by the `--release` run signoff-11 (SIGNOFF PASS, 30 checks passed); release 1.1 signed off again in the same run |
| 1.1 | 18b6b75 | signed off by signoff-8; `--release` run: SIGNOFF PASS, 29 checks passed |
| 1.0 | 1710306 | from the best routed database of the time, not signed off (shift hold -1.2 ps, `cfg_clk` +71.6 ps) |

Each release builds from its own commit. Check it out in a folder of its own,
link its `build/` to an empty folder, and run its sign-off there:

    git worktree add ../loggia-mdi-1.2 64bf5a0
    cd ../loggia-mdi-1.2 && ln -s /var/cache/loggia-mdi-1.2 build
    make signoff-one-1250        # release 1.2's grade; make signoff-one for its 1.0625 GHz layout

Release 1.1 is `git worktree add ../loggia-mdi-1.1 18b6b75`, then `make
signoff`, which at that commit signs off the 1.0625 GHz layout alone. Release
1.3 is `git worktree add ../loggia-mdi-1.3 3fa90ee`, then `make signoff`,
which at that commit signs off both grades. The views in `views/` at each
commit are that release's; from release 1.4 the fixed grades' views are the
`*_eco1` files beside the bases'.

Release 1.4 adds, on release 1.3's layouts of both grades and in their metal
and via layers alone:

- The RTL, testbench and model changes as patches in `eco/eco1/` (the
  testbench's, there is no model change), applied by make to copies in
  `build/eco1/src`; `rtl/`, `tb/` and `model/` are release 1.3's, and the
  lock check still passes.
- The fix script `eco/eco1/fix.tcl`, which traces every join point from named
  registers and checks it, reuses the address decodes that synthesis made,
  maps the change onto spares near the logic, stitches the used flop into the
  nearest `core_clk` chain, and writes the changed nets. `flow/spare_route.tcl`
  routes those nets alone, with every other net held as special wiring and the
  clock wires widened by one spacing, and `flow/spare_splice.py` puts their
  wiring into the fixed DEF (review rows M1 to M4).
- Two planted faults in each fix configuration, the fix's own checks each seen
  to fail on a case (`make eco-fix-fails`, `make eco-equiv-fails`), and the
  scan trace that names the chain with the used flop.

Release 1.3 adds, for both grades:

- Spare cells: 72 clusters of two inverters, two buffers, two NAND2, two
  NOR2, AO22, OA22, XOR2, a scan flop and their own tie cells, 1,008 cells
  and 109.2 um2, placed and fixed before global placement by
  `flow/spares.tcl`, with a one-site blockage at each end until fill (review
  rows K1 to K5). The floorplan check and the area report hold their mix,
  ties, positions, end sites, reach and the scan rule, each seen to fail on a
  case of its own.
- Area recovery: the hold repair after the tree and on the global routes pads
  no endpoint that meets its margin, in both grades (release 1.1 from 56.97%
  to 56.26% before the spares, review row L4).
- The grade's repairs no longer use `AO211x2`, whose abutment broke
  GATE.ACTIVE.S.4 (row L6).
- The grade's ECO times each round on the sign-off extraction of its start
  (row L7).
- The flow check fails on an unclocked register (row K6), and both
  configurations plant a fault that the testbench's MAC-reset branch must
  catch (row B3).

Open items of release 1.4:

- The base configurations were not signed off again at the release commit;
  signoff-12 signed them off at 3fa90ee, and make rebuilds both bases with DEFs
  equal to signoff-12's (`eco/eco1/base.sha256`). Only project scripts changed
  for them since (the scan trace's line on a used spare flop, and the
  four-state bench's identifier from the package).
- The delay from a drop to `axil_irq` in silicon (9 or 10 `core_clk` cycles
  from the read of the frame's last beat) is derived from the structure; a
  simulation without delays shows 7 or 8, which the bench checks. This holds for
  every transfer from `core_clk` to `cfg_clk`. The hand mutant `irq =
  line_dropped | drop_valid` survives for that reason.
- eqcheck proves the fixed netlists only with the used spare flop paired by
  name in its copy of the netlist (`tools/README.rst`).
- Every check of the fix has now been seen to fail on a case of its own (after
  the release, with the same fixed DEFs; `make eco-fix-fails`, 12 cases in each
  grade). The routing session's count stops with a Tcl error without a FAIL
  prefix, and the reset branch search stops with a Tcl error, not its own
  message, on an open input.
- `make sram-init` was not run on the fixed layouts.

Open items of release 1.3, which stand:

- The `cfg_clk` row of the grade keeps a gap of about 8 ps between the
  corners (-5.2 ps at SS, -13.5 ps at FF); only its centre is set (row L5).
- In the grade the ECO's FF hold agrees with sign-off's within 0.06 ps in
  `func` and within 0.34 ps on sign-off's ten worst `shift` endpoints. On the
  FIFO paths through `OA331x1` the layout tool's timer reads up to 5.9 ps
  more pessimistic than sign-off (`beat_stamp[17]`: +3.5 against +9.4 ps), a
  timer difference with one SPEF, not extraction (row L7). Release 1.1 keeps
  the layout tool's extraction, within 1.5 ps of sign-off.
- The grade's shift hold at FF is +3.4 ps, less than release 1.2's +6.2 ps.
- The clusters are spread by free area. The arbiter, 3.8% of the cells, has
  one cluster of its own at 1.0625 GHz and none in the grade, where its cells
  lie within 20 um of clusters counted to the lanes.
- The project's checks find a moved, swapped, removed or reconnected spare,
  but not a whole cluster moved intact to another legal spot; the `frozen`
  check of the fix configurations covers that for release 1.4.
- The B3 fault was run with the default seed only. Testbench weakness B2 and
  the mutant survivors 3 and 13 (rows V3, V4) stand. The testbench is locked.
- The NIC top level has not accepted the abstract of either grade; no top
  exists here.

`make sram-init` passed on both layouts of release 1.3 (the same as
signoff-12's, local build): config and workload from all-ones and random SRAM
words, 9 sweeps checked in each, in 1,408 s and 1,436 s.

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

Release 1.2 added the grade beside release 1.1: the constraints take the
`core_clk` period as a variable (`CORE_CLK_PERIOD`), the testbench serves both
periods, the grade has limits of its own, and `make TARGET-1250` builds any
target for it in folders and views of its own (`runs/2026-12-25-grade-1250-closure.rst`).

**RTL freeze** was declared at commit f17dc14. The functional fixes after it
(commit e33c9b2) each name their reason: review rows F1, F4, F5, F6, S2, S3 and
T1 (`runs/2026-12-24-functional-fixes.rst`). The outline is fixed with it.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command, as CI runs it: the sign-off function checks (design, bench, coverage, mutants), the 1.25 GHz grade's lock, design and bench checks, both fix configurations' and the derivative's lock, design and bench checks on the patched copies, then for both grades and the derivative side by side the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off of the placed design; the 1.25 GHz grade's netlist and design are taken after detailed placement, whose setup repair rebuilds logic |
| `make detail-place`, `make route`, `make finish` | the flow up to a stage; a stage is redone only when its inputs' content changes |
| `make TARGET-1250` | any target but `signoff` for the 1.25 GHz grade (`make GRADE=1250 TARGET`), in `build/flow_1250` and folders of its own |
| `make TARGET-q16`, `make q16-sources` | any target for the 16-queue derivative (`make GRADE=q16 TARGET`) in `build/flow_q16`, on the patched copies in `build/q16/src` |
| `make placed-picture` (and `-q16`) | the picture of a layout's repaired global route, as `doc/layout_q16_placed.png` |
| `make global-route` | the clock-tree database routed globally, before and after repair, to judge a layout before detailed routing |
| `make placed-timing`, `make global-route-timing` | worst slack, TNS and failing endpoints of each path group, with cell area and utilization |
| `make signoff` | every configuration: the bases' layouts and the fixes' to GDS and the hand-off views, two at a time, then for each in turn the sign-off run and the project's own measurement scripts, with a verdict for each and a count at the end; `SIGNOFF_SET=fixes` or `bases` takes one kind |
| `make eco-layout`, `make eco-signoff-one` (and `-1250`) | the fix `eco1` on the grade's release 1.3 database (rebuilt and checked against its hash), to GDS; its views, measurements, equivalence proof and sign-off (`eco-handoff`, `eco-views`, `eco-measure`, `eco-timing`, `eco-equiv`) |
| `make signoff-one`, `make signoff-one-1250` | the same for the 1.0625 GHz or the 1.25 GHz grade alone |
| `make handoff`, `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and the skew schedule in `build/handoff/`; `views/` keeps the LEF and Liberty |
| `make liberty-check`, `make abstract-check` | the models against flat timing, and the abstract routed and timed in a stand-in top |
| `make sram-init` | the bench on the final netlist from all-ones and random SRAM contents (about half an hour) |
| `make path-groups` | the worst setup path of each architectural group, for the run records |
| `make measure` | clock insertion, skew and schedule, utilization, hold-buffer and SLVT shares, scan shift, four-state reset check |
| `make model` | the Murphi protocol models (outside CI; needs the Debian package `rumur`) |
| `tb/run.sh` | every testbench run in Verilator, with a `N passed, M failed` summary |

`make ci` took 12 min 55 s in a fresh clone of a463034 with an empty `HOME`
(`bash .ci/run`, 14 steps passed), with nothing else running; before the
derivative it took 11 min 38 s (ba7af32, 10 steps). The fix configurations'
and the derivative's benches run beside the function checks; the whole
sign-off of a fix is left to `make signoff`, and the derivative has none yet.
The fresh clone's derivative came out with the same synthesis netlist and
stitched DEF as the local build.

`build/` is a work folder that starts empty; make it a link to a disk with
room (the routed database and a sign-off run take several GB).

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. Synthesis, placement and
routing, simulation and the equivalence check run on the tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`) beside them.
