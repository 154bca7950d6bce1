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

The routed layout of the 850 MHz grade on the release 5.0 outline (run 70,
commit 0ef5a80).

## Levels

The block is built and signed off at three levels from one RTL.

| level | configuration | decode lanes | core clock | macros | outline |
|---|---|---|---|---|---|
| `dser` | `signoff/dser.toml` | 2 | 850 MHz | 16 | 272.160 x 170.100 um box, set at the 5.0 RTL freeze (release 4.1: 275.616 x 172.260 um) |
| `dser_1ghz` | `signoff/dser_1ghz.toml` | 2 | 1 GHz | 16 | the same |
| `dser3` | `signoff/dser3.toml` | 3 | 850 MHz | 18 | 295.488 x 184.680 um box, set at the 5.0 RTL freeze (release 4.1: 299.808 x 187.380 um) |

## Targets

The targets of each level are listed below with the figures of release 4.1
(commit 37a20cb, runs 65 to 67), the last signed-off release, whose figures
equal those of release 4.0 on the same final layouts. The figures of the
release 5.0 work at the head of main are in the Status section. The memory test select figures and the three-lane pin order
come from run 57 on those layouts (commit 9fd019b). Setup is at SS (0.63 V,
100 C) with 5% OCV, and hold at FF. SRAM paths, power and drop rest on the
macros' typical views and are estimates. `runs/` holds the record of every
run.

### 850 MHz grade `dser` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +51.6 ps (+33.3 ps in release 3.1, run 43, and +29.9 ps in release 3.2, run 47) | run 65, 37a20cb |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,031.8 ps setup, +62.8 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,492.6 ps | run 65, 37a20cb |
| hold, every mode | at FF, 8 ps uncertainty | +10.6 ps | run 65, 37a20cb |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 65, 37a20cb |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +92.5 ps | run 65, 37a20cb |
| port registers off the mean arrival | within 30 ps | 13.1 ps (own check), 13.3 ps (sign-off) | run 65, 37a20cb |
| SLVT share | at most 35% of cells | 1.0% (750 of 72,533) | run 65, 37a20cb |
| starting utilization | 53%, spares counted | 53.71% | run 65, 37a20cb |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 65, 37a20cb |
| signal layers | M1 to M7 | M2 to M7, none above | run 65, 37a20cb |
| static IR drop | 3% per rail | VDD 0.41%, VSS 0.60% | run 65, 37a20cb |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 65, 37a20cb |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 65, 37a20cb |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 65, 37a20cb |
| string bytes per cycle | at least 32 | 32.0 | run 65, 37a20cb |
| cells | planned 50,000, at most 100,000 | 63,757 synthesized, 72,533 placed | run 65, 37a20cb |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.2 um | run 65, 37a20cb |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks (0 cells changed, 4 nets rerouted, M2, M3, V1 and V2 redrawn, spare reach 18.8 um after it) | run 65, 37a20cb |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 65, 37a20cb |
| power, workload run at TT | at most 76.0 mW | 68.25 mW (51.46 mW SRAMs, estimate) | run 65, 37a20cb |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 65, 37a20cb |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 65, 37a20cb |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 65, 37a20cb |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 65, 37a20cb |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 65, 37a20cb |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 65, 37a20cb |

### 1 GHz grade `dser_1ghz` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +36.9 ps (+27.1 ps in release 3.1, run 42, and +11.1 ps in release 3.2, run 48) | run 66, 37a20cb |
| memory test select into the macros and their gates, mbist | two-cycle path | +878.2 ps setup, +39.5 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,453.3 ps | run 66, 37a20cb |
| hold, every mode | at FF, 8 ps uncertainty | +11.3 ps | run 66, 37a20cb |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 66, 37a20cb |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +59.2 ps | run 66, 37a20cb |
| port registers off the mean arrival | within 30 ps | 15.8 ps (own check), 16.4 ps (sign-off) | run 66, 37a20cb |
| SLVT share | at most 35% of cells | 5.2% (3,826 of 73,369) | run 66, 37a20cb |
| starting utilization | 53%, spares counted | 53.65% | run 66, 37a20cb |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 66, 37a20cb |
| signal layers | M1 to M7 | M2 to M7, none above | run 66, 37a20cb |
| static IR drop | 3% per rail | VDD 0.64%, VSS 0.60% | run 66, 37a20cb |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 66, 37a20cb |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 66, 37a20cb |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 66, 37a20cb |
| string bytes per cycle | at least 32 | 32.0 | run 66, 37a20cb |
| cells | planned 50,000, at most 100,000 | 62,968 synthesized, 73,369 placed | run 66, 37a20cb |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um | run 66, 37a20cb |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_1ghz_eco: 30 passed; 12 of 12 own checks (0 cells changed, 4 nets rerouted, M2 to M4 and V1 to V3 redrawn, spare reach 25.3 um after it) | run 66, 37a20cb |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 66, 37a20cb |
| power, workload run at TT | at most 83.0 mW | 71.69 mW (51.90 mW SRAMs, estimate) | run 66, 37a20cb |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 66, 37a20cb |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 66, 37a20cb |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 66, 37a20cb |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 66, 37a20cb |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 66, 37a20cb |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 66, 37a20cb |

### Three-lane derivative `dser3` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +72.4 ps, type table read into `u_decoder.alloc_pointer[11]` (estimate) | run 67, 37a20cb |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,059.3 ps setup, +46.2 ps hold (layout tool) | run 57, 9fd019b |
| scan shift, setup | 100 MHz | +1,540.0 ps | run 67, 37a20cb |
| hold, every mode | at FF, 8 ps uncertainty | +6.8 ps | run 67, 37a20cb |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 67, 37a20cb |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +113.7 ps | run 67, 37a20cb |
| port registers off the mean arrival | within 30 ps | 20.6 ps (own check), 19.3 ps (sign-off) | run 67, 37a20cb |
| SLVT share | at most 35% of cells | 2.4% (2,207 of 92,164) | run 67, 37a20cb |
| starting utilization | 53%, spares counted | 53.50% | run 67, 37a20cb |
| outline | an L with a 1.6:1 box and the scheduler's corner (40% of the width, 45% of the height), set at the RTL freeze, never grown, box at most 56,178.1 um2 | L in a 299.808 x 187.380 um box (1.600:1), notch 119.934 x 84.240 um (40.0%, 45.0%), box 56,178.0 um2, L 46,074.8 um2, 36 of 36 floorplan figures | run 67, 37a20cb |
| signal layers | M1 to M7 | M2 to M7, none above | run 67, 37a20cb |
| static IR drop | 3% per rail | VDD 1.51%, VSS 1.59% | run 67, 37a20cb |
| scan chains | 32, within 10 flops, one leg each | 32 of 449 to 450, each in one leg | run 67, 37a20cb |
| memory test | all 18 macros within 8,000 cycles | 2,563 cycles, 19 of 19 runs on the routed netlist (a fault in each of the 18 macros), through the macro clock gates | run 67, 37a20cb |
| field rate per lane | at least 0.969 (three fields a cycle) | 0.970 (2.909 fields a cycle) | run 67, 37a20cb |
| decode lanes reported | 3 | 3 | run 67, 37a20cb |
| string bytes per cycle | at least 32 | 32.0 | run 67, 37a20cb |
| cells | planned 72,000, at most 144,000 | 79,834 synthesized (79,852 at the freeze, run 60), 92,164 placed | run 67, 37a20cb |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 90 clusters, 1,440 cells, largest distance 17.0 um | run 67, 37a20cb |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser3_eco: 30 passed; 12 of 12 own checks (0 cells changed, 4 nets rerouted, M2, M3, V1 and V2 redrawn, spare reach 27.6 um after it) | run 67, 37a20cb |
| pin edges and order | the ports of the two-lane levels on the same edges, in the same order | 825 pins, equal to `doc/pin_order_dser3.txt` | run 57, 9fd019b |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 67, 37a20cb |
| power, workload run at TT | no target | 77.39 mW (57.81 mW SRAMs, estimate) | run 67, 37a20cb |
| locked bench copy, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 67, 37a20cb |
| coverage | 90% lines and branches | 100.0%, 99.9% | run 67, 37a20cb |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, and 29 of 30, 18 of 20 under the release bars (see Status) | run 67, 37a20cb |
| enum kind bench | every run passes, kind cases in every lane | 3 of 3 runs on the routed netlist, kind cases in all 3 lanes, 2.909 enum fields a cycle | run 67, 37a20cb |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 48 select changes | run 67, 37a20cb |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 67, 37a20cb |

## Status

### Release 5.0 (in progress)

Release 5.0 takes standard-cell area out of the same function and gives each
level a smaller outline (Dunbarton-DSER Block Specification, section 14). The
**5.0 RTL freeze** is commit 7dbe45b. Its reason is area: data registers that
a valid bit qualifies have no reset, 67 register banks with two lanes and 84
with three load through clock gates in place of hold multiplexers (92 and 112
gates in all), synthesis
runs at high effort, and the register port's table request and space return
are no longer copied. Lanes, memories, clocks, modes, ports, registers and
rates are those of release 4.0, and every port matches the release 4.0 RTL in
every cycle of every bench run (`make lockstep`). Sequential equivalence with
4.0 no longer holds, since registers without reset start unknown. Each outline
is set from 53% at the freeze and never grows.

The first 5.0 layouts (run 70, commits 0ef5a80 and 8c0e77a, `make signoff`
without `--record`) pass every check of the sign-off command but `record`,
whose figures are those of release 4.1, and 9 of 9 own checks at each level.
The figures are listed below with release 4.1's in parentheses.

| figure | `dser` | `dser_1ghz` | `dser3` |
|---|---|---|---|
| cell area at synthesis (target) | 8,139.6 um2 (7,892), 4.0: 8,769.3 | 8,357.9 um2 (7,892), 4.0: 8,743.5 | 10,398.6 um2 (9,977), 4.0: 11,085.9 |
| box, die area goal | 272.160 x 170.100 um, 46,294 um2 (47,478) | the same | 295.488 x 184.680 um, 54,571 um2 (56,178) |
| starting utilization | 53.29% | 53.86% | 53.56% |
| setup at SS (bar) | +61.4 ps (+33.3), 4.1: +51.6 | +54.7 ps (+27.1), 4.1: +36.9 | +71.3 ps (+33.3), 4.1: +72.4 |
| hold at FF | +9.8 ps (+10.6) | +11.7 ps (+11.3) | +11.6 ps (+6.8) |
| workload power at TT | 62.20 mW (68.25) | 64.63 mW (71.69) | 69.90 mW (77.39) |
| sustained-window power | 87.0 mW (92.1) | 94.1 mW (100.2) | 102.9 mW (109.6) |
| field rate a lane, string bytes, memory test | 1.000, 32, 2,563 cycles | 1.000, 32, 2,563 cycles | 0.970, 32, 2,563 cycles |
| scan chains, spare reach | 32 of 371 to 373, 16.3 um | 32 of 369 to 374, 16.3 um | 32 of 440 to 448, 16.2 um |

Every port keeps its edge and its place in the edge's order (pin order
listings in `doc/`), at new positions along the shorter edges.

Open items of release 5.0:

| item | state |
|---|---|
| standard-cell area at synthesis | missed at every level after three attempts (the classes of the plan, synthesis effort, register port copies; run 69): 247.6, 465.9 and 421.6 um2 over. Registers are 40 to 43% of the area and hold multiplexers and reset gates under 5%; the rest is the units' decode, steering and select logic. Listed in `signoff/pending`. |
| release runs | the clean checkout with `make signoff SIGNOFF_ARGS=--record`, `make eco-signoff` and `--release` at each level has not been run, so `record` still holds release 4.1's figures |
| trial rounds | rewritten for the 5.0 layouts (`eco/`). Each round passes every check of the command but `record` and 12 of 12 own checks, with 0 cells changed and 4, 4 and 5 nets rerouted (run 71). After the round the nearest unused spare inverter is 23.4 um (850 MHz) and 26.0 um (`dser3`) from some logic cells, beyond the plan's 20 um, as listed by the spare check. The patched views were not written. |
| hand-off views | not yet written from the 5.0 layouts (`make views`) |
| surviving mutants | 19 (reset synchronizer's first stage stuck at 1) and 27 (one bit of the decoder's tag window stuck at 0; 29 in the `dser3` draw) survive as in release 4.x, and their invariants are asserted in the assertion run. Mutant 14 (the memory test's write enable held at 1, new with the 5.0 resets) survived the first 5.0 draw and is now caught by the memory test bench (`tb/dser_march_tb.sv`, Testbench section 10); `make signoff` has not run since. The line references of the testbench notes' older sections date from release 4.x. |
| lane 0 descriptor pin channel, `dser3` | 37.0 um from the nearest decoder register against the plan's 20 um (review finding R1), with +96.8 ps on its read data (run 70) |

### Release 4.1

Release 4.1 is commit 37a20cb, and every level of it is signed off. One clean
checkout of it ran `make signoff LEVEL=NAME SIGNOFF_ARGS=--record` for the
three levels one after the other, then `signoff run signoff/NAME.toml
--release` and the trial round's `make eco-signoff` on each (runs 65 to 67).
Every final DEF has the digest of release 4.0. At release 4.1
`signoff/pending` was empty, and no locked limit misstates the requirements.

| level | `make signoff` | release bars | trial round, `make eco-signoff` | run |
|---|---|---|---|---|
| `dser` | SIGNOFF PASS dser: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser: 30 passed | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks | 65 |
| `dser_1ghz` | SIGNOFF PASS dser_1ghz: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser_1ghz: 30 passed | SIGNOFF PASS dser_1ghz_eco: 30 passed; 12 of 12 own checks | 66 |
| `dser3` | SIGNOFF PASS dser3: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser3: 30 passed | SIGNOFF PASS dser3_eco: 30 passed; 12 of 12 own checks | 67 |

Release 4.1 changes no RTL, layout or bench. It adds the metal-only round of
`dser3` (its trial patch, base digest and ECO configuration), the power of the
sustained-rate window at every level (Dunbarton-DSER Power, section 6: 92.1,
100.2 and 109.6 mW, run 64), the patched views of every trial round with their
abstract check and read-back, and the test command in lanes. The outline
bound of `dser3` is now a goal of its locked limits. The patched masks of
each round change only M2 and M3 with their vias (M4 and V3 too at 1 GHz),
and the mask comparison fails its bad copy at every level.

No item of release 4.1 is open. The known weaknesses that bear on the block's
use are listed below, and the others in Dunbarton-DSER Releases, section 8.

| item | levels | state |
|---|---|---|
| spare reach after a trial round | `dser_1ghz`, `dser3` | Each round takes both inverters of one cluster, and the nearest unused spare inverter of some logic cells then lies 25.3 um (1 GHz) and 27.6 um (`dser3`) away, beyond the plan's 20 um. The spare check lists the distance and passes, since only the base layout is held to the reach. |
| window of `dser3` | `dser3` | Its stream ends 2,458 cycles after the first ingress beat, so its window spans 2,077 cycles against 2,550 at the two-lane levels and ends 31 cycles ahead of the last beat. |
| lane 0 descriptor pin channel | `dser3` | 25.5 um from the nearest decoder register, over the plan's 20 um (review finding R1), with +29.7 ps on its read data. A band of rows between lanes 0 and 2 made every figure worse and was taken back (run 62). |
| hold at FF | `dser3` | +6.8 ps (`scan_in[31]` into an arena queue register in scan shift), below the +10.6 and +11.3 ps of the two-lane grades. A chip that times the block flat may find hold inside it a few ps worse than alone. |
| outline | `dser3` | holds the frozen RTL at 53.50% starting utilization. A larger netlist would raise it, because the outline does not grow. |
| mutant 108 under the release bars | `dser3` | The release bars judge with the bench copy alone, and control mutant 108 (the written-word compare of a queued presence write in `arena_writer` stuck at 1) survives, 18 of 20 control mutants against 19 of 20 in `make signoff` (bar 14). The read-back bench (`tb/dser_readback_tb.sv`) catches it, but the bench copy may differ from the locked bench only in its three allowed lines. |
| surviving mutants 19, 29 and 92 | all | 19 (reset synchronizer's first stage stuck at 1), 29 (one bit of the decoder's tag window stuck at 0) and 92 (ring base write's condition inverted) survive at both two-lane grades, and 19 and 92 in `dser3`. No directed case reaches them under legal use at the ports, and the invariant that makes each one equivalent is asserted in the assertion run (Testbench, section 6). |
| power, IR drop, SRAM path timing | all | estimates, since they rest on the macros' typical views and on the specification's macro power figures |

## Build and test

The build needs the `signoff` command, OpenROAD, KLayout, Verilator, Python 3
and the tools that [Tools](tools/README.rst) lists with their versions and
steps. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which CI runs through `.ci/run`. Its steps
run in five lanes side by side, and each step's log is kept in `build/ci/`.

| lane | steps |
|---|---|
| bench | the sign-off command's lock, design, bench, coverage and mutant checks at 850 MHz, and its lock, design and bench checks of `dser3` |
| RTL | at both lane counts the assertion run, the lockstep run against the release 4.0 RTL and the enum kind, window, release and memory test benches, the bench copy check, case set regeneration, macro duty, reading of the three ECO configurations, and the bad case of every own check |
| 850 MHz layout | the RTL four-state run, the flow through global and detailed placement, the bad cases of the area and clock gate count check, equivalence of the placed netlist, early sign-off, floorplan, scan, spare and pin order checks, four-state runs of each netlist, scan shift with its fault cases and the memory test on the placed netlist |
| three-lane layout | the flow through placement, equivalence, early sign-off, floorplan, spare and pin order checks |
| 1 GHz constraints | synthesis at 1 GHz and early sign-off on its netlist |

On a clean clone of commit 316ec5f it gave `59 passed, 0 failed` in 9.5
minutes, beside a trial round's sign-off (0857180 gave 50 steps in 7.7
minutes on an idle machine). The longest lane is the three-lane layout, whose
early sign-off takes about 5 minutes. As before, routed layouts, the command's layout, timing, power, drop,
DRC, LVS and gate-level checks, routed scan and memory test runs, coverage and
mutants of `dser3` and the metal-only rounds are left to `make signoff` and
`make eco-signoff`.

`make signoff LEVEL=NAME` builds a level from a clean checkout to GDS, ECOs
included, and runs the sign-off command (`SIGNOFF_ARGS`, for example
`--record`) and then, whatever its verdict, 9 own checks: the assertion run,
and on the routed design the scan shift through all 32 chains, four-state
reset, the memory test with a fault in each macro, floorplan, scan and layer
targets, SLVT share, port register clocks, spares and the enum kind bench.
Each check prints its figure against the specification's bar and logs to
`build/final_checks*/`, and the target passes only with SIGNOFF PASS and every
check passing. In release 4.1 it took 34 minutes at 850 MHz, 38 at 1 GHz and
38 for `dser3` (runs 65 to 67), each beside a release bar or trial round run,
with up to 10.2 GB in one process. Two sign-offs side by side took 41.8 GB
(run 31), so run one at a time where memory is short. `make eco-signoff` runs
the same chain on the metal-only round of a level, with 12 own checks that add
the scan order traced through the patched netlist and the round's bad cases.
It took 32 to 36 minutes with up to 12.2 GB (runs 65 to 67).

| target | what it does |
|---|---|
| `make synth`, `place`, `cts`, `route`, `final`, `timing`, `clocks`, `picture` | synthesis to `build/flow/synth/dser.v`, the layout stages (a database and a DEF each in `build/flow/`), a stage's reports, clock arrivals by edge, the layout picture |
| `make views`, `liberty-readback`, `abstract-check` | hand-off views in `build/views/` (GDS, L-shaped LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode) and their checks |
| `make equiv-release`, `copy-check`, `cases-check`, `bound-checks`, `mbist-gate` | the two-lane placed netlist (or `EQUIV_RELEASE_NETLIST`) against the RTL of release 3.2, the bench copy against the locked bench, the case sets against `tests/cases/` (each with a `-bad` case), the benches with bound assertions, the memory test on the routed netlist with a fault in each macro (`MBIST_NETLIST`) |
| `make floorplan-review`, `spares-check`, `spares-picture`, `macro-duty`, `power-groups`, `window-power` | the floorplan review of `dser3`, the spare clusters against the plan and their picture, macro access duty, power by group, power of the sustained-rate window |
| `make eco-trial`, `eco`, `eco-margin`, `eco-bad`, `eco-views`, `eco-readback`, `eco-masks`, `eco-picture` | trial patch and base digest in `eco/`, the metal-only round (`ECO_PATCH`), slack through a patch's nets (`ECO_NET`, `ECO_MARGIN=round`), bad cases, views in `build/views_eco/` and their read-back, changed mask layers (with `eco-masks-bad`), the picture of the round |
| `make area-classes`, `lockstep`, `release-sim` | area at synthesis by class and by unit, held to the level's target and to 150 clock gates (each with a `-bad` case); every bench run on the RTL beside the release 4.0 RTL, ports compared each cycle; the release bench (errored release followed by unwritten slots) |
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
