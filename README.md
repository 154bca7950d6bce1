# Dunbarton-DSER

Dunbarton-DSER is a schema-driven deserializer for varint-tagged RPC messages.
It takes messages from a 256-bit valid/ready byte stream, decodes two or three
scalar fields a cycle (or copies 32 string bytes a cycle) against a type table
and a hashed descriptor table, builds each message as objects in a 16 KB
staging arena, drains finished objects as 256-bit writes to a destination ring
and reports each message to the RPC scheduler. It is a flat ASAP7 block with
full scan and a March C- memory test, laid out as an L beside the scheduler's
corner. The function is given in the
[Dunbarton-DSER Block Specification](doc/spec.rst), and the ports and
registers in [Dunbarton-DSER Interface](doc/interface.rst).

<img src="doc/layout.png" width="480" alt="Routed layout of the 850 MHz grade">

The routed layout of the 850 MHz grade (run 53, same final DEF as run 54).

## Levels

The block is built and signed off at three levels from one RTL.

| level | configuration | decode lanes | core clock | macros | outline |
|---|---|---|---|---|---|
| `dser` | `signoff/dser.toml` | 2 | 850 MHz | 16 | 275.616 x 172.260 um box, frozen |
| `dser_1ghz` | `signoff/dser_1ghz.toml` | 2 | 1 GHz | 16 | the same |
| `dser3` | `signoff/dser3.toml` | 3 | 850 MHz | 18 | 299.808 x 187.380 um box, set at its RTL freeze |

## Targets

The targets of each level are listed below with the figures of release 4.0
(commit 9fd019b). The memory test select figures come from the layout tool on
the same layouts, rebuilt in run 57. Setup is at SS (0.63 V, 100 C) with 5%
OCV, and hold at FF. SRAM paths, power and drop rest on the macros' typical
views and are estimates. `runs/` holds the record of every run.

### 850 MHz grade `dser` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +51.6 ps (+33.3 ps in release 3.1, run 43, and +29.9 ps in release 3.2, run 47) | run 54, 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,031.8 ps setup, +62.8 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,492.6 ps | run 54, 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +10.6 ps | run 54, 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 54, 9fd019b |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +92.5 ps | run 54, 9fd019b |
| port registers off the mean arrival | within 30 ps | 13.1 ps (own check), 13.3 ps (sign-off) | run 54, 9fd019b |
| SLVT share | at most 35% of cells | 1.0% (750 of 72,533) | run 54, 9fd019b |
| starting utilization | 53%, spares counted | 53.71% | run 54, 9fd019b |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 54, 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 54, 9fd019b |
| static IR drop | 3% per rail | VDD 0.41%, VSS 0.60% | run 54, 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 54, 9fd019b |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 54, 9fd019b |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 54, 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 54, 9fd019b |
| cells | planned 50,000, at most 100,000 | 63,757 synthesized, 72,533 placed | run 54, 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.2 um | run 54, 9fd019b |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks (0 cells changed, 4 nets touched, M2, M3, V1 and V2 redrawn) | run 57, 9fd019b |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 54, 9fd019b |
| power, workload run at TT | at most 76.0 mW | 68.25 mW (51.46 mW SRAMs, estimate) | run 54, 9fd019b |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 54, 9fd019b |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 54, 9fd019b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 54, 9fd019b |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 54, 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 54, 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 54, 9fd019b |

### 1 GHz grade `dser_1ghz` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +36.9 ps (+27.1 ps in release 3.1, run 42, and +11.1 ps in release 3.2, run 48) | run 55, 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +878.2 ps setup, +39.5 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,453.3 ps | run 55, 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +11.3 ps | run 55, 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 55, 9fd019b |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +59.2 ps | run 55, 9fd019b |
| port registers off the mean arrival | within 30 ps | 15.8 ps (own check), 16.4 ps (sign-off) | run 55, 9fd019b |
| SLVT share | at most 35% of cells | 5.2% (3,826 of 73,369) | run 55, 9fd019b |
| starting utilization | 53%, spares counted | 53.65% | run 55, 9fd019b |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 55, 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 55, 9fd019b |
| static IR drop | 3% per rail | VDD 0.64%, VSS 0.60% | run 55, 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 55, 9fd019b |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 55, 9fd019b |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 55, 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 55, 9fd019b |
| cells | planned 50,000, at most 100,000 | 62,968 synthesized, 73,369 placed | run 55, 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um | run 55, 9fd019b |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_1ghz_eco: 29 passed; 12 of 12 own checks (same layout digest as run 55) | run 53, e7c0fd4 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 55, 9fd019b |
| power, workload run at TT | at most 83.0 mW | 71.69 mW (51.90 mW SRAMs, estimate) | run 55, 9fd019b |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 55, 9fd019b |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 55, 9fd019b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 55, 9fd019b |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 55, 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 55, 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 55, 9fd019b |

### Three-lane derivative `dser3` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +72.4 ps, type table read into `u_decoder.alloc_pointer[11]` (estimate) | run 56, 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,059.3 ps setup, +46.2 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,540.0 ps | run 56, 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +6.8 ps | run 56, 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 56, 9fd019b |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +113.7 ps | run 56, 9fd019b |
| port registers off the mean arrival | within 30 ps | 20.6 ps (own check), 19.3 ps (sign-off) | run 56, 9fd019b |
| SLVT share | at most 35% of cells | 2.4% (2,207 of 92,164) | run 56, 9fd019b |
| starting utilization | 53%, spares counted | 53.50% | run 56, 9fd019b |
| outline | an L with a 1.6:1 box and the scheduler's corner (40% of the width, 45% of the height), set at the RTL freeze, never grown, box at most 56,178.1 um2 | L in a 299.808 x 187.380 um box (1.600:1), notch 119.934 x 84.240 um (40.0%, 45.0%), box 56,178.0 um2, L 46,074.8 um2, 36 of 36 floorplan figures | run 56, 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 56, 9fd019b |
| static IR drop | 3% per rail | VDD 1.51%, VSS 1.59% | run 56, 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 449 to 450, each in one leg | run 56, 9fd019b |
| memory test | all 18 macros within 8,000 cycles | 2,563 cycles, 19 of 19 runs on the routed netlist (a fault in each of the 18 macros), through the macro clock gates | run 56, 9fd019b |
| field rate per lane | at least 0.969 (three fields a cycle) | 0.970 (2.909 fields a cycle) | run 56, 9fd019b |
| decode lanes reported | 3 | 3 | run 56, 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 56, 9fd019b |
| cells | planned 72,000, at most 144,000 | 79,834 synthesized (79,852 at the freeze, run 60), 92,164 placed | run 56, 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 90 clusters, 1,440 cells, largest distance 17.0 um | run 56, 9fd019b |
| pin edges and order | the ports of the two-lane levels on the same edges, in the same order | 825 pins, equal to `doc/pin_order_dser3.txt` | run 57, 9fd019b |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 56, 9fd019b |
| power, workload run at TT | no target | 77.39 mW (57.81 mW SRAMs, estimate) | run 56, 9fd019b |
| locked bench copy, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 56, 9fd019b |
| coverage | 90% lines and branches | 100.0%, 99.9% | run 56, 9fd019b |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, and 29 of 30, 18 of 20 under the release bars (see Status) | run 56, 9fd019b |
| enum kind bench | every run passes, kind cases in every lane | 3 of 3 runs on the routed netlist, kind cases in all 3 lanes, 2.909 enum fields a cycle | run 56, 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 48 select changes | run 56, 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 56, 9fd019b |

## Status

Every level of release 4.0 (commit 9fd019b, runs 54 to 57) is signed off.
Each ran `make signoff LEVEL=NAME SIGNOFF_ARGS=--record` and then `signoff run
signoff/NAME.toml --release` on one clean checkout, one level after the other,
with the verdicts below. `signoff/pending` is empty, and no locked limit
misstates the requirements.

| level | `make signoff` | release bars | run |
|---|---|---|---|
| `dser` | SIGNOFF PASS dser: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser: 30 passed | 54 |
| `dser_1ghz` | SIGNOFF PASS dser_1ghz: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser_1ghz: 30 passed | 55 |
| `dser3` | SIGNOFF PASS dser3: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser3: 30 passed | 56 |

No item of release 4.0 is open. The work that was not run on the 4.0 layouts
and the known weaknesses are listed below.

| item | levels | state |
|---|---|---|
| power of the sustained-rate window (`make window-power`) | two-lane | not run, last measured on the release 3.0 layouts |
| hand-off views of the trial round's patched layouts (`make eco-views`) | two-lane | not run, the views of the released layouts were written and checked in run 57 |
| sign-off of the 1 GHz trial round | `dser_1ghz` | ran in run 53 on the same layout (same final DEF digest) but on a checkout apart from the locked files, so its lock check was not applicable, and it was not run again in run 57 |
| metal-only round | `dser3` | not run, since no trial patch, base digest or ECO configuration is written for its 90 spare clusters |
| lane 0 descriptor pin channel | `dser3` | 25.5 um from the nearest decoder register, over the plan's 20 um (review finding R1), with +29.7 ps on its read data. A band of rows between lanes 0 and 2 made every figure worse and was taken back (run 62). |
| hold at FF | `dser3` | +6.8 ps (`scan_in[31]` into an arena queue register in scan shift), below the +10.6 and +11.3 ps of the two-lane grades. A chip that times the block flat may find hold inside it a few ps worse than alone. |
| outline | `dser3` | holds the frozen RTL at 53.50% starting utilization. A larger netlist would raise it, because the outline does not grow. |
| mutant 108 under the release bars | `dser3` | The release bars judge with the bench copy alone, and control mutant 108 (the written-word compare of a queued presence write in `arena_writer` stuck at 1) survives, 18 of 20 control mutants against 19 of 20 in `make signoff` (bar 14). The read-back bench (`tb/dser_readback_tb.sv`) catches it, but the bench copy may differ from the locked bench only in its three allowed lines. |
| surviving mutants 19, 29 and 92 | all | 19 (reset synchronizer's first stage stuck at 1), 29 (one bit of the decoder's tag window stuck at 0) and 92 (ring base write's condition inverted) survive at both two-lane grades, and 19 and 92 in `dser3`. No directed case reaches them under legal use at the ports, and the invariant that makes each one equivalent is asserted in the assertion run (Testbench, section 6). |
| three-lane lane check | `dser3` | The assertion run covers decode steps only. Positions set after a LEN start, a skip or a string copy end are covered by the benches' results. |
| read-back bench cycle bounds | all | measured on the RTL per level, so a legitimate change of pop timing will need them measured again |
| router markers at the notch pins | two-lane | The router reports 324 markers of its own at the 162 notch pins, because it blocks the area outside an L-shaped die on every layer and each notch pin ends on that boundary. With the die set to its box the same check reports none (run 14). Sign-off routing and DRC pass, and the pins stay on their edges. |
| pin order check | `dser_1ghz` | The check of commit 9fd019b also compares the listing's comment line, which names the stage's folder, so it fails on the 1 GHz listing although every pin line is equal (run 57). Commit 9cc109d compares the pin lines only. The 850 MHz and `dser3` listings pass either way. |
| bound assertions | all | run only in the project's own assertion run, among them the rule behind the two-cycle path of the memory test select, because the sign-off bench may not reach inside the design |
| metastable register crossing | all | not simulated. Its structure is held by the sign-off crossings check, and the reset and request cases by test=reset_reg and test=reset_core. |
| power, IR drop, SRAM path timing | all | estimates, since they rest on the macros' typical views and on the specification's macro power figures |
| power classes of the plan | all | not taken: holding the address and write data of idle macros, and clock gates on idle register banks (Dunbarton-DSER Power, sections 3 and 5) |
| cell count | all | about 63,800 at synthesis in the two-lane grades against the plan's 50,000 (inside the locked ceiling of 100,000), and 79,834 in `dser3` against 72,000, mostly the written-word map and the arena bank queues |
| checks on candidate layouts | all | The first release runs of releases 3.0 and 3.1 each failed on a check that the trial layouts had not run (runs 35 and 41). Before release 4.0 every check ran on the candidate layouts (run 53), and the release bars of `dser3` ran on its candidate layout in a probe beside run 54. |

## Build and test

The build needs the `signoff` command, OpenROAD, KLayout, Verilator, Python 3
and the tools that [Tools](tools/README.rst) lists with their versions and
steps. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which CI runs through `.ci/run`. Its steps
run in five lanes side by side, and each step's log is kept in `build/ci/`.

| lane | steps |
|---|---|
| bench | the sign-off command's lock, design, bench, coverage and mutant checks at 850 MHz, and its lock, design and bench checks of `dser3` |
| RTL | at both lane counts the assertion run and the enum kind, window and memory test benches, the bench copy check, case set regeneration, macro duty, reading of the three ECO configurations, and the bad case of every own check |
| 850 MHz layout | the RTL four-state run, the flow through global and detailed placement, equivalence of the placed netlist, early sign-off, floorplan, scan, spare and pin order checks, four-state runs of each netlist, scan shift with its fault cases and the memory test on the placed netlist |
| three-lane layout | the flow through placement, equivalence, early sign-off, floorplan, spare and pin order checks |
| 1 GHz constraints | synthesis at 1 GHz and early sign-off on its netlist |

On a clean clone of commit 189b905 it gave `50 passed, 0 failed` in 14
minutes, beside a metal-only sign-off and two layout builds, against 25
minutes for the same steps one after the other at release 4.0. No check moved
from CI to `make signoff` for this. As before, routed layouts, the command's
layout, timing, power, drop, DRC, LVS and gate-level checks, routed scan and
memory test runs, coverage and mutants of `dser3` and the metal-only rounds
are left to `make signoff` and `make eco-signoff`.

`make signoff LEVEL=NAME` builds a level from a clean checkout to GDS, ECOs
included, and runs the sign-off command (`SIGNOFF_ARGS`, for example
`--record`) and then, whatever its verdict, 9 own checks: the assertion run,
and on the routed design the scan shift through all 32 chains, four-state
reset, the memory test with a fault in each macro, floorplan, scan and layer
targets, SLVT share, port register clocks, spares and the enum kind bench.
Each check prints its figure against the specification's bar and logs to
`build/final_checks*/`, and the target passes only with SIGNOFF PASS and every
check passing. It took 30 minutes at 850 MHz, 31 at 1 GHz and 43 for `dser3`
(runs 54 to 56), with up to 12.3 GB in one process. Two sign-offs side by side
took 41.8 GB (run 31), so run one at a time where memory is short.
`make eco-signoff` runs the same chain on the metal-only round of a level,
with 12 own checks that add the scan order traced through the patched
netlist and the round's bad cases.

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final`, `timing`, `clocks`, `picture` | synthesis to `build/flow/synth/dser.v`, the layout stages (a database and a DEF each in `build/flow/`), a stage's reports, clock arrivals by edge, the layout picture |
| `make views`, `liberty-readback`, `abstract-check` | hand-off views in `build/views/` (GDS, L-shaped LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their checks |
| `make equiv-release`, `copy-check`, `cases-check`, `bound-checks`, `mbist-gate` | the two-lane placed netlist (or `EQUIV_RELEASE_NETLIST`) against the RTL of release 3.2, the bench copy against the locked bench, the case sets against `tests/cases/` (each with a `-bad` case), the benches with bound assertions, the memory test on the routed netlist with a fault in each macro (`MBIST_NETLIST`) |
| `make floorplan-review`, `spares-check`, `spares-picture`, `macro-duty`, `power-groups`, `window-power` | the floorplan review of `dser3`, the spare clusters against the plan and their picture, macro access duty, power by group, power of the sustained-rate window |
| `make eco-trial`, `eco`, `eco-margin`, `eco-bad`, `eco-views`, `eco-readback`, `eco-masks`, `eco-picture` | trial patch and base digest in `eco/`, the metal-only round (`ECO_PATCH`), slack through a patch's nets (`ECO_NET`, `ECO_MARGIN=round`), bad cases, views in `build/views_eco/` and their read-back, changed mask layers (with `eco-masks-bad`), the picture of the round |
| `python3 model/gen_cases.py` | the bench's inputs and expected outputs in `tests/cases/` |

`LEVEL` selects `dser` (default), `dser_1ghz` (also `GRADE=1ghz`) or `dser3`,
and `LAYOUT=eco` runs a final check on the patched layout. The core period and
port budgets come from `constraints/grade_GRADE.sdc`, and the lane count
reaches synthesis, equivalence and simulation as `DSER_DECODE_LANES`. Each
level builds under its own suffix (`build/flow_1ghz/`, `build/flow3/`).
Stages rerun when the content of their inputs changes. `build/` is a link to a
folder under `/var/cache` on the machines that run the flow, and it is never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/`, `model/` | the RTL, one module per file (top `dser`), SRAM simulation models with fault plusargs, reference model and case generator |
| `tb/`, `tests/` | testbench, its three-lane copy and the other benches, bench cases, the bad floorplan case, memory test run lists, scan fault scripts |
| `constraints/`, `flow/`, `eco/` | SDC by mode (func, shift, mbist), layout scripts one file a stage, trial patches and base layout digests |
| `tools/`, `scripts/` | tool include, synthesis script, tool wrappers and notes, and the project's own checks and power scripts |
| `signoff/`, `runs/` | sign-off configuration, locked limits and pending list, run table and run records |
| `doc/` | the documents below and the pin order listings (`doc/pin_order.txt`, `doc/pin_order_dser3.txt`) |

Chip integration is described in the
[Dunbarton-DSER Integration Notes](doc/integration.rst), and the release
history, power by release, spare cells, metal-only rounds and the three-lane
derivative in [Dunbarton-DSER Releases](doc/release.rst). The
[Design Review](doc/design_review.rst),
[Three-Lane Floorplan](doc/floorplan_dser3.rst),
[Memory Test](doc/memory_test.rst), [1 GHz Speed Grade](doc/speed_grade.rst),
[Power](doc/power.rst) and [ECO Plan](doc/eco.rst) cover the rest.
