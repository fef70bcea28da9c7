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
| run | so17-base (507db94, layout sources a6df000) | so17-1250 (39f1dd2, layout sources a6df000) | so17-q16 (0ec2e6e, layout sources a6df000) |
| sign-off, `func` and `shift` at SS and FF: SIGNOFF PASS | SIGNOFF PASS, 30 passed; every project script passed | SIGNOFF PASS, 30 passed; every project script passed | SIGNOFF PASS, 30 passed; every project script passed |
| setup slack, `func` SS: >= 0 | +22.2 ps | +30.5 ps | +10.6 ps |
| hold slack, `func` FF: >= 0 | +6.8 ps | +7.9 ps | +8.0 ps |
| hold slack, `shift` FF: >= 0 | +5.3 ps | +5.7 ps | +1.7 ps |
| uncertainty: setup 28 ps, hold 8 ps | in the SDCs | the same | the same |
| insertion delay at SS (`core_clk`, `mac_clk`, `cfg_clk`): 350 ps, 420 ps on `cfg_clk` | 313.8, 250.6, 304.7 ps | 328.6, 242.6, 311.1 ps | 321.1, 259.1, 306.3 ps |
| skew in each domain outside the schedule: 80 ps | 31.0, 12.1, 2.4 ps | 33.2, 12.5, 2.4 ps | 36.7, 14.3, 3.2 ps |
| scheduled offsets: at most 150 ps, within 20 ps of plan | 11 SRAM taps within 9.3 ps of plan | within 15.3 ps | within 8.4 ps |
| `cfg_clk` registers against `core_clk`: within 20 ps | +3.6 ps SS, -2.9 ps FF | -3.3 ps SS, -10.5 ps FF | -0.1 ps SS, -11.2 ps FF |
| hold buffers: under 10% of cell area | 2.59% (4,891 cells) | 2.41% (4,568 cells) | 2.94% (5,764 cells) |
| SLVT: at most 28% of cells | 1.90% | 5.58% | 2.73% |
| utilization, spares counted: 56% (55% to 57%) | 56.85% | 56.95% | 56.20% |
| outline 1.3:1, fixed at RTL freeze | 239.328 x 186.570 um; LEF equal to release 1.5's but its header | the same | 244.836 x 190.890 um (46,737 um²); LEF equal to release 1.5's but its header |
| signal layers: M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| static IR drop: 2% per rail | 0.64% VDD (4.01 mV), 0.54% VSS | 0.75% VDD (4.71 mV), 0.63% VSS | 0.70% VDD (4.38 mV), 0.66% VSS |
| latency: at most 12 core cycles; lost beats, four ports at full rate: 0; interval: at most 2.0 cycles | 11; 0; 2.000 | 11; 0; 2.000 (bench at 800 ps) | 11; 0; 2.000 |
| coverage: 90%; mutants: 26 of 30, 14 of 20 | 1415 of 1417 lines, 588 of 590 branches; 29 of 30, 20 of 20 | 1415 of 1417 lines, 588 of 590 branches; 28 of 30, 20 of 20 | 1415 of 1417 lines, 588 of 590 branches; 28 of 30, 20 of 20 |
| equivalence: proved | sign-off equiv, rtl and gatesim passed | sign-off equiv, rtl and gatesim passed | sign-off equiv, rtl and gatesim passed |
| DRC: no class of error beyond release 1.1's | passed; 102,364 markers in 15 stock rules | passed; 103,663 markers in 16 stock rules | passed; 105,351 markers in 15 stock rules |
| hand-off views, abstract accepted by the NIC top level | Liberty check worst 0.57 ps, abstract check passed; not accepted | Liberty check worst 0.68 ps, abstract check passed; not accepted | Liberty check worst 0.75 ps, abstract check passed; not accepted |
| cells: about 50,000 (estimate) | 65,155 synthesized (sign-off), 77,800 placed | 65,329, 78,235 | 69,737, 83,950 |

## Open items

- Issue 36's second defect is mended at the filter and at the staging buffer:
  the bench's mixed-length gap fill at the overlap bound loses no frame with
  seeds 1 to 17 at both periods (1 to 6 on 16 queues). The alignment that the
  partial mend missed (seed 4 at 941 ps) is not reached with the default seed,
  which is the only one that sign-off's bench runs. See
  [runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst).
- The identifier is that of releases 1.4 and 1.5 (0x4D444902, 0x4D445101 in the
  derivative), so software cannot tell release 1.6 apart by it.
- The four-state reset check on the RTL does not catch the register-bus defect,
  which only its run on the synthesized netlist (`make xcheck-netlist`) shows.
- The release run with `--release` from a fresh clone was not made for release
  1.6.
- The derivative's ECO reads the shift hold of the receive FIFOs' input
  registers up to 1.44 ps better than sign-off, against a target of 1 ps, so
  `make eco-hold-q16` fails (against mends-t3's sign-off timing; not run again
  on the new layout).
- T5: beyond the A/B overlap bound a packet can be lost while its other copy
  is intact. The specification states the loss.
- Mutant survivor 13 (the `cfg_clk` mux select at the lane reset's test
  inverter) stands, and 3 in the derivative. Survivor 25 of so17-1250 (lane 2's
  owed abort held at 0 outside its reset) is caught at both periods by the FIFO
  cases that were added to `+test=lanes` after the run (aa49bc7 and 0666acd),
  in a copy of the RTL with that mutation; sign-off's mutants check
  has not been run with them.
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
| `make ci` | the test command, as CI runs it: sign-off's function checks, the other configurations' lock, design and bench checks, then for both grades and the derivative the flow through placement with its floorplan and scan checks, the equivalence check of the placed netlist and the early sign-off | 31 min 35 s, 13 steps passed (ci-17: fresh clone of 39f1dd2, empty `HOME`, beside a sign-off run) |
| `make signoff` | every configuration in `SIGNOFF_SET` (sets `bases` and `q16`, both by default) to GDS and views, then the sign-off run and the project's measurement scripts on each, with a verdict each | up to two hours a configuration (so17-base 104 min beside CI and other runs, so17-1250 109 min, so17-q16 about 154 min) |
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
[doc/layout_q16.png](doc/layout_q16.png). The records of release 1.6 are
[runs/2026-12-26-rtl-mends.rst](runs/2026-12-26-rtl-mends.rst), for the four
mends, and [runs/2026-12-26-filter-turn.rst](runs/2026-12-26-filter-turn.rst),
for the filter's turn of a waiting lane and the layouts and sign-off runs of
the release.

## Commit

The figures of each column are those of its whole sign-off run, recorded in
`runs/signoff.csv` at db3361c (so17-base), 0ec2e6e (so17-1250) and dd348ad
(so17-q16), and of the project's scripts in that run.
