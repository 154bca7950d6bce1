# Dunbarton-DSER

Dunbarton-DSER is a schema-driven deserializer for varint-tagged RPC messages.
It takes messages from a 256-bit valid/ready byte stream, decodes two scalar
fields a cycle (or copies 32 string bytes a cycle) against a type table and a
hashed descriptor table, builds each message as objects in a 16 KB staging
arena, drains finished objects as 256-bit writes to a destination ring and
reports each message to the RPC scheduler. It is a flat ASAP7 block at
850 MHz with 16 SRAM macros, full scan and a March C- memory test, laid out
as an L beside the scheduler's corner.

![Routed layout](doc/layout.png)

The function is specified in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan's review in `doc/design_review.rst` and the
notes for chip integration in `doc/integration.rst`.

## Status

The 850 MHz grade is **signed off** at release 1.1, commit 56cac79 (section
Releases, run 23). Release 1.1 times the memory test select at sign-off in
mbist, as the layout times it (Dunbarton-DSER Block Specification, section
7), and repairs scan shift hold on global routes before detailed routing
(run 22), so the shift ECO on the routed database inserted 20 hold buffers
where release 1.0 inserted 1,096.

The 1 GHz grade (`GRADE=1ghz`) is **not signed off**.
Its layout meets every timing target of the grade (run 29: setup +34.1 ps,
hold +7.6 ps, SLVT 4.9%, floorplan 35 of 35, commit f4e003d), but the locked
sign-off bench fails its `reset_reg` run at a core period of exactly
1.000 ns, a race of the bench's own checker, so its bench, coverage,
gate-level, mutant and assertion runs stand in `signoff/pending`, and run 29
ended SIGNOFF FAIL (coverage was listed only after it). `signoff/pending`
holds only those rows. The 1 GHz release runs and release 2.0 are not done.
The plan and results are in `doc/speed_grade.rst`, the picture in
`doc/layout_1ghz.png`. The reviews
are in `doc/design_review.rst`: the implementation in section 3 (F1 to F5),
release 1.0 in section 4 (G1 to G3).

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
- The last shift hold misses, between scan neighbours behind two different
  clock gates of the aligner, are still repaired on the routed database
  (6 to 20 hold buffers). A chain order that keeps each clock gate's
  registers together would remove them and was not tried (run 22).
- A metastable register crossing is not simulated. The crossing's structure
  is held by the sign-off crossings check, and the reset and request cases by
  test=reset_reg and test=reset_core.
- Power, IR drop and SRAM path timing rest on the macros' typical views and
  on the specification's macro power figures, so they are estimates.
- The cell count is 63,361 at synthesis (run 23) against the plan's estimate of 50,000
  (inside the locked ceiling of 100,000). The written-word map and the arena
  bank queues make most of the difference, and the two lanes are fixed by the
  macro set (Dunbarton-DSER Block Specification, section 1).

## Releases

Each release is named by its commit. The verdict lines come from
`make signoff SIGNOFF_ARGS=--record` and then `signoff run signoff/dser.toml
--release`, both on a clean checkout of that commit.

| release | commit | date | make signoff | release bars | record |
|---|---|---|---|---|---|
| 1.0 | 2eb8156 | 2026-12-23 | SIGNOFF PASS dser: 28 passed; 7 of 7 own checks | SIGNOFF PASS dser: 29 passed | runs 17, 18 |
| 1.1 | 56cac79 | 2026-12-23 | SIGNOFF PASS dser: 28 passed; 7 of 7 own checks | SIGNOFF PASS dser: 29 passed | run 23 |

A tag `v1.0` was set on the machine of that run but is not part of the
repository, so the commit is the release's name. The hand-off views are
described in `doc/integration.rst`, the memory test in `doc/memory_test.rst`
and the pin order in `doc/pin_order.txt`.

## Targets

The figures below come from run 23, the closing run of release 1.1 on a
clean checkout of commit 56cac79, unless the source column says otherwise;
`runs/` holds each run's record. Setup is at SS (0.63 V, 100 C) with 5% OCV,
hold at FF. SRAM paths, power and drop rest on the macros' typical views and
are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +44.0 ps | run 23, commit 56cac79 |
| memory test select into the macros, mbist | two-cycle path | +1,116.4 ps setup, +84.6 ps hold (layout tool) | run 23, commit 56cac79 |
| scan shift, setup | 100 MHz | +1,442.8 ps | run 23, commit 56cac79 |
| hold, every mode | at FF, 8 ps uncertainty | +7.8 ps | run 23, commit 56cac79 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 23, commit 56cac79 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 23, commit 56cac79 |
| port registers off the mean arrival | within 30 ps | 11.0 ps (own check), 10.3 ps (sign-off) | run 23, commit 56cac79 |
| SLVT share | at most 35% of cells | 1.5% (1,053 of 72,219) | run 23, commit 56cac79 |
| starting utilization | 53% | 53.23% | run 23, commit 56cac79 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 23, commit 56cac79 |
| signal layers | M1 to M7 | M2 to M7, none above | run 23, commit 56cac79 |
| static IR drop | 3% per rail | VDD 0.62%, VSS 1.24% | run 23, commit 56cac79 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 23, commit 56cac79 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist | run 23, commit 56cac79 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 23, commit 56cac79 |
| string bytes per cycle | at least 32 | 32.0 | run 23, commit 56cac79 |
| cells | planned 50,000, at most 100,000 | 63,361 synthesized, 72,219 placed | run 23, commit 56cac79 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 23, commit 56cac79 |
| power | none | 101.7 mW (84.8 mW SRAMs, estimate) | run 23, commit 56cac79 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 23, commit 56cac79 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 23, commit 56cac79 |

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
simulation and its fault cases, the memory test on the placed netlist, and
the bad case of every check of the project's own, and the synthesis and
early sign-off of the 1 GHz grade on its netlist. It closes with a line
`N passed, M failed`.

`make signoff` is the whole sign-off. From a clean checkout it synthesizes
the block and runs every layout stage, the ECO and the GDS merge, then the
sign-off command on the final database and GDS (extra arguments in
`SIGNOFF_ARGS`, for example `--record`), then the project's own checks: the
assertion run, and on the routed netlist and layout the scan shift through
all 32 chains, the four-state reset simulation, the memory test with a fault
in each macro, the floorplan, scan and signal layer targets, the SLVT share
and the clock arrival at the port registers. Every check runs whatever the
command's verdict, prints one line with its figure and the specification's
bar, and keeps its log in `build/final_checks/`. The target ends with one
summary line and passes only with SIGNOFF PASS and every check passing. It
runs outside CI and takes about 50 minutes and 21 GB.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/flow/synth/dser.v` |
| `make place`, `cts`, `route`, `final` | the layout stages, each saving a database and a DEF in `build/flow/` |
| `make timing`, `clocks`, `picture` | reports of a stage, clock arrivals by edge, the layout picture |
| `make views` | hand-off views: GDS, L-shaped LEF, Liberty (SS, FF), netlist, SPEF, SDC by mode in `build/views/` |
| `make liberty-readback`, `abstract-check` | checks of the timing views and the abstract |
| `make signoff` | the whole sign-off: build to GDS, the sign-off command and the own checks |
| `make bound-checks` | the bench runs with the assertions bound into the RTL |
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
| `tools/` | tool include, synthesis script, equivalence and simulation wrappers, tool notes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, memory test, clock report) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes, memory test |
