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

The routed layout of the 850 MHz grade on the release 5.0 outline (run 76,
commit e8530c8).

## Levels

The block is built and signed off at three levels from one RTL.

| level | configuration | decode lanes | core clock | macros | outline |
|---|---|---|---|---|---|
| `dser` | `signoff/dser.toml` | 2 | 850 MHz | 16 | 272.160 x 170.100 um box, set at the 5.0 RTL freeze (release 4.1: 275.616 x 172.260 um) |
| `dser_1ghz` | `signoff/dser_1ghz.toml` | 2 | 1 GHz | 16 | the same |
| `dser3` | `signoff/dser3.toml` | 3 | 850 MHz | 18 | 295.488 x 184.680 um box, set at the 5.0 RTL freeze (release 4.1: 299.808 x 187.380 um) |

## Targets

The targets of each level are listed below with the figures of commit
e8530c8 (run 76), whose layouts one clean checkout built and signed off at
every level with `make signoff LEVEL=NAME SIGNOFF_ARGS=--record`. They hold
the register access repairs of the Status section on the outlines of the 5.0
RTL freeze. Release 4.1 (commit 37a20cb) is the last release, and its
figures are in [Dunbarton-DSER Releases](doc/release.rst). Setup is at SS
(0.63 V, 100 C) with 5% OCV, and hold at FF. SRAM paths, power and drop rest
on the macros' typical views and are estimates. `runs/` holds the record of
every run.

### 850 MHz grade `dser` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +74.3 ps (+51.6 ps in release 4.1, run 65; +33.3 ps in release 3.1, run 43) | run 76, e8530c8 |
| memory test select, mbist | two-cycle path into the macros and their gates, one cycle elsewhere | macros and their gates +963.3 ps setup, +73.2 ps hold; the controller's own gate enable at one cycle +614.6 ps setup, +191.5 ps hold (layout tool) | run 76, e8530c8 |
| scan shift, setup | 100 MHz | +1,529.7 ps | run 76, e8530c8 |
| hold, every mode | at FF, 8 ps uncertainty | +12.6 ps | run 76, e8530c8 |
| register port | 200 MHz, asynchronous | crossings (request, acknowledge, delivery and reset synchronizers, qualified data) and 1.176 ns bounds pass | run 76, e8530c8 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +88.1 ps | run 76, e8530c8 |
| port registers off the mean arrival | within 30 ps | 22.1 ps (own check), 23.8 ps (sign-off) | run 76, e8530c8 |
| SLVT share | at most 35% of cells | 1.5% (981 of 66,341) | run 76, e8530c8 |
| starting utilization | 53%, spares counted | 53.26% | run 76, e8530c8 |
| outline | box at most 47,478 um2 (locked), 46,295 um2 (goal at the 5.0 freeze), never grows | 272.160 x 170.100 um, 46,294.4 um2, frozen | run 76, e8530c8 |
| signal layers | M1 to M7 | M2 to M7, none above | run 76, e8530c8 |
| static IR drop | 3% per rail | VDD 0.36%, VSS 0.48% | run 76, e8530c8 |
| scan chains | 32, within 10 flops, one leg each | 32 of 369 to 375, each in one leg | run 76, e8530c8 |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 76, e8530c8 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 76, e8530c8 |
| string bytes per cycle | at least 32 | 32.0 | run 76, e8530c8 |
| cells | planned 50,000, at most 100,000 | 55,161 synthesized, 66,341 placed | run 76, e8530c8 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 73 clusters, 1,168 cells, largest distance 15.9 um | run 76, e8530c8 |
| metal-only trial round | a round on the layout | none on this layout; the round in `eco/` is that of the 5.0 layout of 1bfa6c8 (run 71) and runs from that commit | run 71, 0daad0e |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 76, e8530c8 |
| power, workload run at TT | at most 76.0 mW | 61.05 mW (50.70 mW SRAMs, estimate) | run 76, e8530c8 |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 76, e8530c8 |
| coverage | 90% lines and branches | 99.9%, 99.6% | run 76, e8530c8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 76, e8530c8 |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 76, e8530c8 |
| register access bench | every run passes | 4 of 4 runs on the RTL (rst_n wait, held through reg_rst_n, two resets, DEST_SIZE alone), in coverage and mutants, and 4 of 4 on the routed netlist | run 76, e8530c8 |
| assertion run | every check holds | 23 of 23 runs of 7 benches, 70 select changes | run 76, e8530c8 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 76, e8530c8 |

### 1 GHz grade `dser_1ghz` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +27.1 ps (+27.08), `wr_ready` into the drain's output register (+36.9 ps in release 4.1, run 66; +27.1 ps in release 3.1, run 42) | run 76, e8530c8 |
| memory test select, mbist | two-cycle path into the macros and their gates, one cycle elsewhere | macros and their gates +791.8 ps setup, +57.4 ps hold; the controller's own gate enable at one cycle +221.8 ps setup, +277.6 ps hold (layout tool) | run 76, e8530c8 |
| scan shift, setup | 100 MHz | +1,472.6 ps | run 76, e8530c8 |
| hold, every mode | at FF, 8 ps uncertainty | +11.7 ps | run 76, e8530c8 |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 76, e8530c8 |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +27.1 ps | run 76, e8530c8 |
| port registers off the mean arrival | within 30 ps | 16.1 ps (own check), 25.2 ps (sign-off) | run 76, e8530c8 |
| SLVT share | at most 35% of cells | 6.1% (4,113 of 67,548) | run 76, e8530c8 |
| starting utilization | 53%, spares counted | 53.56% | run 76, e8530c8 |
| outline | box at most 47,478 um2 (locked), 46,295 um2 (goal at the 5.0 freeze), never grows | 272.160 x 170.100 um, 46,294.4 um2, frozen | run 76, e8530c8 |
| signal layers | M1 to M7 | M2 to M7, none above | run 76, e8530c8 |
| static IR drop | 3% per rail | VDD 0.36%, VSS 0.48% | run 76, e8530c8 |
| scan chains | 32, within 10 flops, one leg each | 32 of 368 to 376, each in one leg | run 76, e8530c8 |
| memory test | all macros within 8,000 cycles | 2,563 cycles, 17 of 17 runs on the routed netlist, through the macro clock gates | run 76, e8530c8 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 76, e8530c8 |
| string bytes per cycle | at least 32 | 32.0 | run 76, e8530c8 |
| cells | planned 50,000, at most 100,000 | 56,287 synthesized, 67,548 placed | run 76, e8530c8 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 73 clusters, 1,168 cells, largest distance 16.2 um | run 76, e8530c8 |
| metal-only trial round | a round on the layout | none on this layout; the round in `eco/` is that of the 5.0 layout of 1bfa6c8 (run 71) and runs from that commit | run 71, 8ab4fb8 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 76, e8530c8 |
| power, workload run at TT | at most 83.0 mW | 63.00 mW (50.88 mW SRAMs, estimate) | run 76, e8530c8 |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 76, e8530c8 |
| coverage | 90% lines and branches | 99.9%, 99.6% | run 76, e8530c8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 76, e8530c8 |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 76, e8530c8 |
| register access bench | every run passes | 4 of 4 runs on the RTL at 1.000 ns, in coverage and mutants, and 4 of 4 on the routed netlist | run 76, e8530c8 |
| assertion run | every check holds | 23 of 23 runs of 7 benches, 70 select changes | run 76, e8530c8 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 76, e8530c8 |

### Three-lane derivative `dser3` (signed off)

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +81.8 ps (+72.4 ps in release 4.1, run 67) | run 76, e8530c8 |
| memory test select, mbist | two-cycle path into the macros and their gates, one cycle elsewhere | macros and their gates +1,275.4 ps setup, +56.8 ps hold; the controller's own gate enable at one cycle +460.5 ps setup, +258.4 ps hold (layout tool) | run 76, e8530c8 |
| scan shift, setup | 100 MHz | +1,517.4 ps | run 76, e8530c8 |
| hold, every mode | at FF, 8 ps uncertainty | +9.5 ps | run 76, e8530c8 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 76, e8530c8 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack), worst port path +129.6 ps | run 76, e8530c8 |
| port registers off the mean arrival | within 30 ps | 20.4 ps (own check), 19.2 ps (sign-off) | run 76, e8530c8 |
| SLVT share | at most 35% of cells | 4.3% (3,547 of 82,729) | run 76, e8530c8 |
| starting utilization | 53%, spares counted | 53.71% | run 76, e8530c8 |
| outline | an L with a 1.6:1 box and the scheduler's corner (40% of the width, 45% of the height), set at the RTL freeze, never grown, box at most 56,178.1 um2 (locked) and 54,571 um2 (goal at the 5.0 freeze) | L in a 295.488 x 184.680 um box, 54,570.7 um2, 36 of 36 floorplan figures | run 76, e8530c8 |
| signal layers | M1 to M7 | M2 to M7, none above | run 76, e8530c8 |
| static IR drop | 3% per rail | VDD 1.61%, VSS 1.36% | run 76, e8530c8 |
| scan chains | 32, within 10 flops, one leg each | 32 of 443 to 445, each in one leg | run 76, e8530c8 |
| memory test | all 18 macros within 8,000 cycles | 2,563 cycles, 19 of 19 runs on the routed netlist (a fault in each of the 18 macros), through the macro clock gates | run 76, e8530c8 |
| field rate per lane | at least 0.969 (three fields a cycle) | 0.970 (2.909 fields a cycle) | run 76, e8530c8 |
| decode lanes reported | 3 | 3 | run 76, e8530c8 |
| string bytes per cycle | at least 32 | 32.0 | run 76, e8530c8 |
| cells | planned 72,000, at most 144,000 | 71,020 synthesized, 82,729 placed | run 76, e8530c8 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 90 clusters, 1,440 cells, largest distance 16.2 um | run 76, e8530c8 |
| metal-only trial round | a round on the layout | none on this layout; the round in `eco/` is that of the 5.0 layout of 1bfa6c8 (run 71) and runs from that commit | run 71, 0daad0e |
| pin edges and order | the ports of the two-lane levels on the same edges, in the same order | 825 pins, equal to `doc/pin_order_dser3.txt` | run 76, e8530c8 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 76, e8530c8 |
| power, workload run at TT | no target | 68.37 mW (57.04 mW SRAMs, estimate) | run 76, e8530c8 |
| locked bench copy, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 76, e8530c8 |
| coverage | 90% lines and branches | 100.0%, 99.7% | run 76, e8530c8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 76, e8530c8 |
| enum kind bench | every run passes, kind cases in every lane | 3 of 3 runs on the routed netlist, kind cases in all 3 lanes, 2.909 enum fields a cycle | run 76, e8530c8 |
| register access bench | every run passes | 4 of 4 runs on the RTL with three lanes, in coverage and mutants, and 4 of 4 on the routed netlist | run 76, e8530c8 |
| assertion run | every check holds | 23 of 23 runs of 7 benches, 74 select changes | run 76, e8530c8 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 76, e8530c8 |

## Status

### Register access repairs (head of main)

Four faults of the 5.0 RTL (commit 1bfa6c8) are repaired, and every level was
laid out again and signed off on commit e8530c8 (run 76).

| fault | repair | test |
|---|---|---|
| a register request that waited through `rst_n` was served while `arena_empty` still held its reset value of 0 (`STATUS` 0x0B, `DEST_SIZE`, `DEST_BASE` and test start refused) | `arena_empty` resets to 1; the other status and refusal inputs reset to the values that they compute | `core_reset_wait`: 22 of 44 cases failed on 1bfa6c8, 0 now |
| a `DEST_RETURN` held on the port through `reg_rst_n` was added twice | the crossing delivers a request at the `reg_clk` edge that ends `reg_ack` and keeps a served, undelivered request through a port reset; the held request is acknowledged without a second service | `reg_reset_hold`: 80 of 114 points added 2,048 bytes on 1bfa6c8, 0 of 119 now; `double_reset` (after an independent review, finding R11): 0 of 2,170 |
| a `DEST_SIZE` write alone below the write offset sent beats past the ring's end | the ring stays unset, with the space at 0, until the next `DEST_BASE` write | `size_alone`: a beat to 0x0040_BB80 on 1bfa6c8, 0 of 3,700 beats outside the ring now |
| the memory test select's two-cycle exception also covered the controller's own clock gate | the mbist and merged constraints name the macros' gates by their SRAM wrappers | the controller's gate enable is timed at one cycle: +614.6 ps (`dser`), +221.8 ps (`dser_1ghz`), +460.5 ps (`dser3`) in the mbist timing report |

Interface section 5 and Block Specification section 6.2 say what a requester
does after `reg_rst_n` (hold the open request or present it again unchanged)
and what it can rely on (exactly one effect), and section 3.10 what a
`DEST_SIZE` write alone does. The tests are the register access bench
(`tb/dser_access_tb.sv`, `make access-sim`), an extra bench of every level.
Runs 72 to 76 record the causes, the repairs and the figures before and
after. The first layouts of the repaired RTL (run 73) failed the crossings
check on the delivery flop and, at 850 MHz, the macro facing check, and the
second (run 74) the three-lane port register clocks, so the crossing, the
850 MHz table write data buffers and the clock tree's port register leaves
changed. Run 75 passed at every level but left the gate enables of the lane
2 descriptor macros out of the exception, which e8530c8 adds. The two-lane
layouts of runs 75 and 76 are the same.

| level | `make signoff SIGNOFF_ARGS=--record`, commit e8530c8 | run |
|---|---|---|
| `dser` | SIGNOFF PASS dser: 29 passed; 9 of 9 own checks | 76 |
| `dser_1ghz` | SIGNOFF PASS dser_1ghz: 29 passed; 9 of 9 own checks | 76 |
| `dser3` | SIGNOFF PASS dser3: 29 passed; 9 of 9 own checks | 76 |

The figures are listed below beside those of the first 5.0 layouts, whose
RTL had none of the repairs (run 70).

| figure | `dser` | `dser_1ghz` | `dser3` |
|---|---|---|---|
| setup at SS | +74.3 ps (+61.4) | +27.1 ps (+54.7) | +81.8 ps (+71.3) |
| hold at FF | +12.6 ps (+9.8) | +11.7 ps (+11.7) | +9.5 ps (+11.6) |
| workload power at TT | 61.05 mW (62.20) | 63.00 mW (64.63) | 68.37 mW (69.90) |
| cells synthesized | 55,161 | 56,287 | 71,020 |
| port registers off the mean | 22.1 ps | 16.1 ps | 20.4 ps |

Not run on these layouts: the release bars (`--release`), the power of the
sustained-rate window and a metal-only round. The hand-off views were written
from them (`make views`, with the abstract check and Liberty read-back). The trial
rounds in `eco/` are written for the 5.0 layouts of commit 1bfa6c8 (run 71)
and stop on any other layout at their base digest, so they stay in the tree
outside `make signoff` and CI and run from a checkout of 1bfa6c8.

The register access bench passes on the RTL and, run by hand with
`scripts/access_sim.sh`, on the three routed netlists of run 76 (zero-delay
cells). It is not part of `make signoff`. The block counts a request as delivered at the rising `reg_clk` edge that ends
`reg_ack` (Interface section 2.2), so a requester that takes `reg_ack`
earlier in that cycle, meets a `reg_rst_n` before the edge and then presents
an equal request as a new one has it acknowledged as the repeat of the first.
No run covers that case.
The bench runs `reg_clk` at 5 ns (200 MHz) alone, so no run covers the
clock bound of Block Specification section 6.2 (`reg_clk` at most at half the
core clock), which is derived from the crossing's cycle counts.

### Release 5.0 (in progress)

Release 5.0 takes standard-cell area out of the same function and gives each
level a smaller outline (Dunbarton-DSER Block Specification, section 14). Its
release runs wait for the register access repairs above, which the layouts
of run 76 already hold. The
**5.0 RTL freeze** is commit 7dbe45b. Its reason is area: data registers that
a valid bit qualifies have no reset, 67 register banks with two lanes and 84
with three load through clock gates in place of hold multiplexers (92 and 112
gates in all), synthesis
runs at high effort, and the register port's table request and space return
are no longer copied. Lanes, memories, clocks, modes, ports, registers and
rates are those of release 4.0, and every port matches the release 4.0 RTL,
with the same register access repairs applied to it, in every cycle of every
bench run (`make lockstep`). Sequential equivalence with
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
| standard-cell area at synthesis | missed at every level after three attempts (the classes of the plan, synthesis effort, register port copies; run 69): 247.6, 465.9 and 421.6 um2 over at the freeze, and 236.2, 351.9 and 487.7 um2 over with the register access repairs (8,128.2, 8,243.9 and 10,464.7 um2, runs 75 and 76). Registers are 40 to 43% of the area and hold multiplexers and reset gates under 5%; the rest is the units' decode, steering and select logic. Listed in `signoff/pending`. |
| release runs | `make signoff SIGNOFF_ARGS=--record` passed at every level on commit e8530c8 (run 76), which records its figures. The release bars (`--release`) and a metal-only round on those layouts have not been run. |
| trial rounds | `eco/` holds the rounds of the 5.0 layouts of commit 1bfa6c8 (run 71): each passed every check of the command but `record` and 12 of 12 own checks, with 0 cells changed and 4, 4 and 5 nets rerouted, and the nearest unused spare inverter then 23.4 um (850 MHz) and 26.0 um (`dser3`) from some logic cells, beyond the plan's 20 um. They run from a checkout of 1bfa6c8; the layouts of run 76 have no round. |
| setup at 1 GHz | +27.08 ps on the layout of runs 75 and 76 against +54.7 ps in run 70, which meets the +27.1 ps that release 5.0 asks only to the tenth of a ps. The worst paths are `wr_ready` into the drain's output registers, which each layout draws anew (runs 49 and 52). |
| hand-off views | written from the layouts of run 76 at every level (`make views`, commit e8530c8): abstract check PASS, Liberty read-back PASS on 10 arcs at SS and FF. The mbist SDC carries the two-cycle paths into the macros' gates by their wrappers and none into the controller's gate. |
| surviving mutants | 27 (one bit of the decoder's tag window stuck at 0) survives the draws of run 76 at both lane counts (29 of 30, control 20 of 20), and its invariant is asserted in the assertion run. The line references of the testbench notes' older sections date from release 4.x. |
| lane 0 descriptor pin channel, `dser3` | 37.0 um from the nearest decoder register against the plan's 20 um (review finding R1), with +96.8 ps on its read data (run 70); not measured again on the layout of run 76 |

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
| RTL | at both lane counts the assertion run, the lockstep run against the release 4.0 RTL and the enum kind, window, release, register access and memory test benches, the bench copy check, case set regeneration, macro duty, and the bad case of every own check |
| 850 MHz layout | the RTL four-state run, the flow through global and detailed placement, the bad cases of the area and clock gate count check, equivalence of the placed netlist, early sign-off, floorplan, scan, spare and pin order checks, four-state runs of each netlist, scan shift with its fault cases and the memory test on the placed netlist |
| three-lane layout | the flow through placement, equivalence, early sign-off, floorplan, spare and pin order checks |
| 1 GHz constraints | synthesis at 1 GHz and early sign-off on its netlist |

On a clean clone of commit e2454c5 it gave `59 passed, 0 failed` in 8.1
minutes, beside the 1 GHz views of run 76 (316ec5f gave the same count in 9.5
minutes beside a trial round's sign-off). The longest lane is the three-lane layout, whose
early sign-off takes about 5 minutes. As before, routed layouts, the command's layout, timing, power, drop,
DRC, LVS and gate-level checks, routed scan and memory test runs, coverage and
mutants of `dser3` are left to `make signoff`, and the metal-only rounds, which
run from commit 1bfa6c8, to `make eco-signoff` there.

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
| `make area-classes`, `lockstep`, `release-sim`, `access-sim` | area at synthesis by class and by unit, held to the level's target and to 150 clock gates (each with a `-bad` case); every bench run on the RTL beside the release 4.0 RTL with the register access repairs, ports compared each cycle; the release bench (errored release followed by unwritten slots); the register access bench (with `access-sim-bad`) |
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
