# Dunbarton-DSER

Dunbarton-DSER is a schema-driven deserializer for varint-tagged RPC messages.
It takes messages from a 256-bit valid/ready byte stream, decodes two scalar
fields a cycle (or copies 32 string bytes a cycle) against a type table and a
hashed descriptor table, builds each message as objects in a 16 KB staging
arena, drains finished objects as 256-bit writes to a destination ring and
reports each message to the RPC scheduler. It is a flat ASAP7 block at
850 MHz, with a 1 GHz speed grade beside it, with 16 SRAM macros, full scan and a March C- memory test, laid out
as an L beside the scheduler's corner.

![Routed layout](doc/layout.png)

The function is specified in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan's review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

Release 3.1 is commit 1875822. It holds two speed grades of the same RTL, each
with a layout of its own (Dunbarton-DSER 1 GHz Speed Grade, section 1, gives
why), and **both grades are signed off** (runs 42 and 43, section Releases).
Release 3.1 prepares the block for tape-out and for changes after it:

- 74 clusters of spare cells lie over both legs of each layout, for
  metal-only changes (section Spare cells and metal-only changes,
  `doc/eco.rst`);
- a scripted metal-only ECO round takes spares into use and reroutes only the
  nets that a patch touches, and its trial in both grades passes the frozen
  check that holds the base layers, pins, pin order and outline (run 44);
- `wr_ready` no longer reaches the skid register's load enables, which
  brings the 850 MHz grade's setup margin from +13.0 ps (run 37) to +33.3 ps
  (runs 38 and 43);
- the scan chains take the flops of each clock gate together, which leaves 1
  and 4 hold buffers for the routed shift repair, against 21 and 4 in
  release 3.0 (runs 39 and 41).

Release 3.0 (commit e1c9f13) clocks each SRAM macro through a clock gate of
its own, enabled in the cycles in which the macro is accessed, and so cut the
power of the workload run by a third in both grades. The power targets are
sign-off goals of each grade:

| grade | release 2.0 | target | release 3.0 | release 3.1 |
|---|---|---|---|---|
| 850 MHz | 101.7 mW (run 30, commit 45cfb5e) | at most 76.0 mW | 68.4 mW (run 37, commit e1c9f13) | 68.2 mW (run 43, commit 1875822) |
| 1 GHz | 111.2 mW (run 31, commit 45cfb5e) | at most 83.0 mW | 71.7 mW (run 36, commit e1c9f13) | 72.3 mW (run 42, commit 1875822) |

The gates, their placement and clock tree, the figures by group and the
power of a sustained-rate window are described in `doc/power.rst` and run 34;
the memory test and scan pass through the gates (`doc/memory_test.rst`,
`doc/integration.rst`). Releases 3.0 (commit e1c9f13) and 2.1 (commit
7133607) stay buildable from their commits.

`signoff/pending` is empty. A planted fault that holds `reg_ack` high in a
register port reset (`tests/faults/`) shows in both grades' sign-off that the
bench catches it. The plan, the path classes and the 1 GHz grade's first
results are in `doc/speed_grade.rst`, the pictures in `doc/layout.png`
(850 MHz) and `doc/layout_1ghz.png`. The reviews are in
`doc/design_review.rst`: the implementation in section 3 (F1 to F5),
release 1.0 in section 4 (G1 to G3), release 2.0 in section 5 (H1), the
macro clock gates in section 6 (J1, J2) and release 3.0 as a hand-off in
section 7 (K1 to K3).

### Power by group

The sign-off power of the workload run at TT is listed below by group, before
the macro clock gates (release 2.0), with them (release 3.0) and with the
spare cells and the skid change (release 3.1). The macro group holds the
specification's fixed 46 mW for the 16 macros.

| group (mW) | 850 MHz, run 30, 45cfb5e | 850 MHz, run 37, e1c9f13 | 850 MHz, run 43, 1875822 | 1 GHz, run 31, 45cfb5e | 1 GHz, run 36, e1c9f13 | 1 GHz, run 42, 1875822 |
|---|---|---|---|---|---|---|
| total | 101.68 | 68.43 | 68.20 | 111.19 | 71.71 | 72.32 |
| internal | 49.03 | 15.84 | 15.60 | 57.75 | 18.33 | 18.88 |
| switching | 4.56 | 4.49 | 4.51 | 5.32 | 5.21 | 5.31 |
| leakage | 2.09 | 2.10 | 2.09 | 2.13 | 2.16 | 2.12 |
| clock | 4.70 | 4.81 | 4.46 | 5.57 | 5.53 | 5.98 |
| sequential | 10.67 | 10.68 | 10.83 | 12.55 | 12.54 | 12.75 |
| combinational | 1.47 | 1.47 | 1.46 | 1.73 | 1.76 | 1.71 |
| macro | 84.84 | 51.45 | 51.46 | 91.34 | 51.88 | 51.88 |

### Spare cells and metal-only changes

Each layout holds 74 clusters of spare cells, 62 on a staggered grid of
27.5 um and 12 more in the densest logic (`doc/spares.png`,
`doc/spares_1ghz.png`). Every cluster holds the cells below, all RVT, with its
inputs tied low and its outputs open. The spare flops are clocked by the
`clk` tree and are not on the scan chains (`doc/eco.rst`, section 6). The
figures come from the spare check of `make signoff` in runs 43 (850 MHz) and
42 (1 GHz), commit 1875822.

| kind | cell | per cluster | in each layout |
|---|---|---|---|
| inv | INVx2 | 2 | 148 |
| buf | BUFx2 | 2 | 148 |
| nand2 | NAND2x1 | 2 | 148 |
| nor2 | NOR2x1 | 2 | 148 |
| ao22 | AO22x1 | 1 | 74 |
| oa22 | OA22x2 | 1 | 74 |
| xor2 | XOR2x1 | 1 | 74 |
| flop | SDFHx1 | 2 | 148 |
| icg | ICGx1 | 1 | 74 |
| tielo, tiehi | TIELOx1, TIEHIx1 | 1 each | 74 each |

| figure | plan | 850 MHz, run 43 | 1 GHz, run 42 |
|---|---|---|---|
| spare and tie cells | 1 to 3% of placed cells | 1,184 (1.65%) | 1,184 (1.61%) |
| largest distance from a logic cell to a spare of each kind | 20 um | 16.5 um (nor2); inv 16.4, buf 15.9, nand2 15.9, ao22 16.1, oa22 15.9, xor2 16.0, flop 15.9, icg 16.2 | 16.5 um (icg); inv 15.7, buf 15.8, nand2 15.9, nor2 15.8, ao22 15.9, oa22 16.2, xor2 16.3, flop 16.2 |
| spare area | | 158.6 um2 | 158.6 um2 |
| starting utilization, spares counted | 53% +- 1 | 53.55% (53.29% in release 3.0) | 53.81% (53.26%) |

`make eco` is the metal-only round (`doc/integration.rst`, section 10). It
starts from the grade's final layout, rebuilt from the release commit, and
refuses a layout whose final DEF has another digest than the one recorded in
`eco/`. It applies a patch that names spares and connections, reroutes only
the nets that the patch touches and writes the database, DEF, netlist and
GDS; `make eco-signoff` then runs the sign-off command under a configuration
whose frozen check starts from the release's final DEF. The digests of
release 3.1, the base of the next metal-only change, are:

| grade | final DEF, SHA-256 |
|---|---|
| 850 MHz | `0b4b26f345d997da07bb920a0f5eec956628f6c101e9ea59d4c2d2f624c6fa5f` |
| 1 GHz | `9f375e8cf92e8063b2fb21936bc2407bec6e92b953a2f4a4afd016e75bccd5b7` |

The trial round of run 44 puts the two spare inverters of one cluster in
series into a net with margin, which leaves the function unchanged. It is not
a release.

| figure | 850 MHz, run 44 | 1 GHz, run 44 |
|---|---|---|
| patch | `eco/trial_850mhz.patch`: `spare_29_inv_0` and `_1` in series on net `_020392_` | `eco/trial_1ghz.patch`: `spare_38_inv_0` and `_1` on net `_016603_` |
| slack through the net, setup SS and hold FF, before and after (layout tool) | +739.2 and +66.6 ps; +712.0 and +76.9 ps | +415.8 and +56.2 ps; +377.3 and +70.9 ps |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted (the cut net, two new nets, the cluster's tie net) | 4 | 4 |
| frozen: base layers, pins, pin order, outline | 0 changes each | 0 changes each |
| `make eco-signoff SIGNOFF_ARGS=--record` | SIGNOFF PASS dser_eco: 30 passed | SIGNOFF PASS dser_1ghz_eco: 30 passed |
| block setup and hold, power | +33.3 ps, +7.5 ps, 68.2 mW | +27.1 ps, +10.9 ps, 72.3 mW |

The first trial sign-off of the 1 GHz round, without `--record`, ended
`SIGNOFF FAIL dser_1ghz_eco: 30 passed; failed: record`, because
`runs/signoff.csv` had no row for the new configuration; the run with
`--record` wrote the rows. The project's own checks of the routed netlist
were not run on the patched netlists.

### Open items and known weaknesses

- The router reports 324 markers of its own at the 162 notch pins. It blocks
  the area outside an L-shaped die on every layer, and each notch pin ends on
  that boundary; with the die set to its bounding box the same check reports
  none (run 14). The sign-off routing and DRC checks pass, and the pins stay
  on their edges.
- Three mutants survive. No directed case reaches them under legal use at the
  ports, and the invariant that makes each one equivalent is asserted in the
  assertion run (Testbench, section 6).
- The bound assertions, among them the rule behind the two-cycle path of the
  memory test select, run only in the project's own assertion run, because
  the sign-off bench may not reach inside the design.
- Shift hold is still repaired on the routed database, with 1 hold buffer at
  850 MHz (run 43) and 4 at 1 GHz (run 42), against 21 and 4 in release 3.0.
  The chains keep each clock gate's registers together since run 39, and the
  routed repair stays in the flow as the catch. Where the 4 buffers of the
  1 GHz grade lie in the chains was not examined.
- A metastable register crossing is not simulated. The crossing's structure
  is held by the sign-off crossings check, and the reset and request cases by
  test=reset_reg and test=reset_core.
- Power, IR drop and SRAM path timing rest on the macros' typical views and
  on the specification's macro power figures, so they are estimates. The
  macro views charge the clock pin on every edge, which is what the macro
  clock gates recover; a macro whose real clock power follows its enable
  would give a smaller saving.
- Two classes of power found in the plan were not taken: holding the address
  and write data of idle macros (at most 1.0 mW in the sustained-rate window)
  and clock gates on idle register banks (at most 5.1 mW there). Both grades
  meet their targets without them (`doc/power.rst`, sections 3 and 5).
- The 850 MHz grade's setup margin is +33.3 ps (run 43), on the ring offset's
  modulo add from `u_reg_file.dest_size` into `u_drain.emit_offset`; the
  `wr_ready` path that held release 3.0 at +13.0 ps no longer reaches the
  skid register (run 38). `wr_ready` still reaches the output register, which
  must hold its beat while the port stalls. The 1 GHz grade fell from
  +40.7 ps (run 36) to +27.1 ps (run 42): with the same netlist, its layout
  lost about 20 ps in the layout tool when the spares were added (run 40),
  and the cause was not traced further. Hold at FF is +7.5 ps at 850 MHz,
  against +10.4 ps in release 3.0.
- A spare flop that a patch takes into use is not on a scan chain, and the
  spare clock gate has its clock tied low (`doc/eco.rst`, section 6). The
  ECO round's configurations compare the patched netlist with the release's
  synthesized netlist, so they can sign off only a patch that keeps the
  function; a functional patch also needs its RTL change resynthesized as the
  reference, which the build does not make yet. The project's own checks of
  the routed netlist (scan shift, four-state, memory test) are not wired to
  the ECO netlist, and were not run on the trial rounds.
- The first release run of release 3.1 (run 41, commit e4d6c31) failed the
  1 GHz grade's crossings check, because the new chain order let a
  synchronizer's first stage drive the lockup latch, and the crossings check
  had not been run on the trial layouts. The stitch now keeps first stages
  off the lockup latch. The first release run of release 3.0 (run 35, commit
  b2da6b4) failed the 850 MHz grade's electrical check in the same way, on a
  check not run on the trial layout.
- The cell count is 62,764 at synthesis (run 43; 63,650 for the 1 GHz grade,
  run 42) against the plan's estimate of 50,000 (inside the locked ceiling of
  100,000). The written-word map and the arena bank queues make most of the
  difference, and the two lanes are fixed by the macro set (Dunbarton-DSER
  Block Specification, section 1).

## Releases

Each release is named by its commit. The verdict lines come from
`make signoff SIGNOFF_ARGS=--record` and then `signoff run signoff/NAME.toml
--release`, both on a clean checkout of that commit, for each grade
(`GRADE=1ghz` and `signoff/dser_1ghz.toml` for the 1 GHz grade).

| release | grade | commit | date | make signoff | release bars | record |
|---|---|---|---|---|---|---|
| 1.0 | 850 MHz | 2eb8156 | 2026-12-23 | SIGNOFF PASS dser: 28 passed; 7 of 7 own checks | SIGNOFF PASS dser: 29 passed | runs 17, 18 |
| 1.1 | 850 MHz | 56cac79 | 2026-12-23 | SIGNOFF PASS dser: 28 passed; 7 of 7 own checks | SIGNOFF PASS dser: 29 passed | run 23 |
| 2.0 | 850 MHz | 45cfb5e | 2026-12-24 | SIGNOFF PASS dser: 28 passed; 7 of 7 own checks | SIGNOFF PASS dser: 29 passed | run 30 |
| 2.0 | 1 GHz | 45cfb5e | 2026-12-24 | SIGNOFF OPEN dser_1ghz: 24 passed; open: bench, coverage, mutants, gatesim; 6 of 7 own checks (bound-checks failed) | SIGNOFF FAIL dser_1ghz: 25 passed; failed: bench, coverage, mutants, gatesim (no item may be open under the release bars) | run 31 |
| 2.1 | 850 MHz | 7133607 | 2026-12-24 | SIGNOFF PASS dser: 29 passed; 7 of 7 own checks | SIGNOFF PASS dser: 30 passed | run 32 |
| 2.1 | 1 GHz | 7133607 | 2026-12-24 | SIGNOFF PASS dser_1ghz: 29 passed; 7 of 7 own checks | SIGNOFF PASS dser_1ghz: 30 passed | run 33 |
| 3.0 | 850 MHz | b2da6b4 | 2026-12-24 | SIGNOFF FAIL dser: 28 passed; failed: electrical; 7 of 7 own checks (not a release; mended in e1c9f13) | not run to its end | run 35 |
| 3.0 | 1 GHz | e1c9f13 | 2026-12-24 | SIGNOFF PASS dser_1ghz: 29 passed; 7 of 7 own checks | SIGNOFF PASS dser_1ghz: 30 passed | run 36 |
| 3.0 | 850 MHz | e1c9f13 | 2026-12-24 | SIGNOFF PASS dser: 29 passed; 7 of 7 own checks | SIGNOFF PASS dser: 30 passed | run 37 |
| 3.1 | 1 GHz | e4d6c31 | 2026-12-24 | SIGNOFF FAIL dser_1ghz: 28 passed; failed: crossings; 8 of 8 own checks (not a release; mended in 1875822) | not run | run 41 |
| 3.1 | 1 GHz | 1875822 | 2026-12-24 | SIGNOFF PASS dser_1ghz: 29 passed; 8 of 8 own checks | SIGNOFF PASS dser_1ghz: 30 passed | run 42 |
| 3.1 | 850 MHz | 1875822 | 2026-12-24 | SIGNOFF PASS dser: 29 passed; 8 of 8 own checks | SIGNOFF PASS dser: 30 passed | run 43 |

The 1 GHz grade was not signed off at release 2.0, since only SIGNOFF PASS
is; it is signed off from release 2.1 on. A
tag `v1.0` was set on the machine of that run but is not part of the
repository, so the commit is the release's name. The hand-off views are
described in `doc/integration.rst` (Dunbarton-DSER Integration Notes,
section 9 for the 1 GHz grade), the
memory test in `doc/memory_test.rst` and the pin order in
`doc/pin_order.txt`.

## Targets

The figures below come from runs 43 (850 MHz) and 42 (1 GHz), the release
3.1 runs on clean checkouts of commit 1875822; `runs/` holds each run's
record. Setup is at SS (0.63 V, 100 C) with 5% OCV, hold at FF. SRAM paths,
power and drop rest on the macros' typical views and are estimates.

### 850 MHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +33.3 ps | run 43, commit 1875822 |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,312.8 ps setup, +86.6 ps hold (layout tool) | run 43, commit 1875822 |
| scan shift, setup | 100 MHz | +1,403.2 ps | run 43, commit 1875822 |
| hold, every mode | at FF, 8 ps uncertainty | +7.5 ps | run 43, commit 1875822 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 43, commit 1875822 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 43, commit 1875822 |
| port registers off the mean arrival | within 30 ps | 12.3 ps (own check), 13.0 ps (sign-off) | run 43, commit 1875822 |
| SLVT share | at most 35% of cells | 1.0% (753 of 71,715) | run 43, commit 1875822 |
| starting utilization | 53%, spares counted | 53.55% | run 43, commit 1875822 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 43, commit 1875822 |
| signal layers | M1 to M7 | M2 to M7, none above | run 43, commit 1875822 |
| static IR drop | 3% per rail | VDD 0.45%, VSS 0.60% | run 43, commit 1875822 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 43, commit 1875822 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 43, commit 1875822 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 43, commit 1875822 |
| string bytes per cycle | at least 32 | 32.0 | run 43, commit 1875822 |
| cells | planned 50,000, at most 100,000 | 62,764 synthesized, 71,715 placed | run 43, commit 1875822 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um | run 43, commit 1875822 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 43, commit 1875822 |
| power, workload run at TT | at most 76.0 mW | 68.2 mW (51.5 mW SRAMs, estimate) | run 43, commit 1875822 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 43, commit 1875822 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 43, commit 1875822 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 43, commit 1875822 |

### 1 GHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +27.1 ps | run 42, commit 1875822 |
| memory test select into the macros and their gates, mbist | two-cycle path | +849.6 ps setup, +64.3 ps hold (layout tool) | run 42, commit 1875822 |
| scan shift, setup | 100 MHz | +1,543.3 ps | run 42, commit 1875822 |
| hold, every mode | at FF, 8 ps uncertainty | +10.9 ps | run 42, commit 1875822 |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 42, commit 1875822 |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 42, commit 1875822 |
| port registers off the mean arrival | within 30 ps | 14.1 ps (own check), 13.0 ps (sign-off) | run 42, commit 1875822 |
| SLVT share | at most 35% of cells | 4.5% (3,333 of 73,477) | run 42, commit 1875822 |
| starting utilization | 53%, spares counted | 53.81% | run 42, commit 1875822 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 42, commit 1875822 |
| signal layers | M1 to M7 | M2 to M7, none above | run 42, commit 1875822 |
| static IR drop | 3% per rail | VDD 0.50%, VSS 0.60% | run 42, commit 1875822 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 42, commit 1875822 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 42, commit 1875822 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 42, commit 1875822 |
| string bytes per cycle | at least 32 | 32.0 | run 42, commit 1875822 |
| cells | planned 50,000, at most 100,000 | 63,650 synthesized, 73,477 placed | run 42, commit 1875822 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um | run 42, commit 1875822 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 42, commit 1875822 |
| power, workload run at TT | at most 83.0 mW | 72.3 mW (51.9 mW SRAMs, estimate) | run 42, commit 1875822 |
| locked bench | every run passes | 10 of 10 runs pass | run 42, commit 1875822 |
| gate-level runs | every run from every start | 20 of 20 pass | run 42, commit 1875822 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 42, commit 1875822 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 42, commit 1875822 |
| assertion run | every check holds | 10 of 10 runs, 40 select changes | run 42, commit 1875822 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 42, commit 1875822 |

## Build and test

The tools that the build needs are the `signoff` command (the project's
sign-off), OpenROAD and KLayout, Verilator, Python 3 and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also gives their versions and the step that each runs. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
four-state simulation of the RTL, the assertion run, the flow through
placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan and scan target check, the pin
order check, the four-state simulation of both netlists, the scan shift
simulation and its fault cases, the spare check and its bad case, the memory test on the placed netlist, and
the bad case of every check of the project's own, and the synthesis and
early sign-off of the 1 GHz grade on its netlist. It closes with a line
`N passed, M failed`.

`make signoff` is the whole sign-off. From a clean checkout it synthesizes
the block and runs every layout stage, the ECO and the GDS merge, then the
sign-off command on the final database and GDS (extra arguments in
`SIGNOFF_ARGS`, for example `--record`), then the project's own checks: the
assertion run, and on the routed netlist and layout the scan shift through
all 32 chains, the four-state reset simulation, the memory test with a fault
in each macro, the floorplan, scan and signal layer targets, the SLVT share,
the clock arrival at the port registers and the spare cells. Every check runs whatever the
command's verdict, prints one line with its figure and the specification's
bar, and keeps its log in `build/final_checks/`. The target ends with one
summary line and passes only with SIGNOFF PASS and every check passing. It
runs outside CI; from an empty build folder it took 31 minutes for the
850 MHz grade (run 43) and 32 for the 1 GHz grade (run 42), with up to
9.4 GB in one process, and the release bars up to 10.8 GB. Two whole sign-offs side by side took 41.8 GB of the machine's
memory (run 31), so run one at a time.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/flow/synth/dser.v` |
| `make place`, `cts`, `route`, `final` | the layout stages, each saving a database and a DEF in `build/flow/` |
| `make timing`, `clocks`, `picture` | reports of a stage, clock arrivals by edge, the layout picture |
| `make views` | hand-off views: GDS, L-shaped LEF, Liberty (SS, FF), netlist, SPEF, SDC by mode in `build/views/` |
| `make liberty-readback`, `abstract-check` | checks of the timing views and the abstract |
| `make signoff` | the whole sign-off: build to GDS, the sign-off command and the own checks |
| `make bound-checks` | the bench runs with the assertions bound into the RTL |
| `make macro-duty`, `power-groups`, `window-power` | each macro's access duty in the workload run, the sign-off power by group, and the power of the sustained-rate window on the routed layout (`doc/power.rst`) |
| `make spares-check`, `spares-picture` | the spare clusters of the placed layout against the plan, and the picture of the final layout's clusters |
| `make eco`, `eco-margin`, `eco-signoff`, `eco-bad` | the metal-only round on the final layout (`ECO_PATCH`, default the grade's trial patch in `eco/`), the margin through a net (`ECO_NET`), the sign-off command under the frozen check, and the round's bad cases (`doc/integration.rst`, section 10) |
| `make mbist-gate` | the memory test on the routed netlist, good and with a fault in each macro (`MBIST_NETLIST` for another netlist) |
| `python3 model/gen_cases.py` | the bench's inputs and expected outputs in `tests/cases/` |

`GRADE` selects the speed grade: `850mhz`, the default, or `1ghz`. The
constraints take the grade's core period and port budgets from
`constraints/grade_GRADE.sdc`. The 1 GHz grade builds in `build/flow_1ghz/`,
writes its views to `build/views_1ghz/` and its checks to
`build/final_checks_1ghz/`, and signs off with `signoff/dser_1ghz.toml`, so
`make signoff GRADE=1ghz` signs it off beside the 850 MHz grade.

Stages rerun when the content of their inputs changes. `build/` is a link to
a folder under `/var/cache` on the machines that run the flow; it is never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `dser`) |
| `macros/` | simulation models of the four SRAM macros, with the memory test's fault plusargs |
| `model/` | reference model and case generator |
| `tb/` | self-checking testbench, scan shift, four-state and memory test benches |
| `tests/` | generated bench cases, the bad floorplan case, the memory test run lists and the scan fault scripts |
| `constraints/` | SDC by mode (func, shift, mbist) |
| `flow/` | the layout scripts, one file a stage |
| `eco/` | trial patches of the metal-only round and the digests of the final layouts that they are written for |
| `tools/` | tool include, synthesis script, equivalence and simulation wrappers, tool notes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, memory test, clock report) and the power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes, memory test, speed grade, power |
