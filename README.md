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

Release 3.0 is commit e1c9f13. It holds two speed grades of the same RTL, each
with a layout of its own (Dunbarton-DSER 1 GHz Speed Grade, section 1, gives
why), and **both grades are signed off** (runs 36 and 37, section Releases).
Release 3.0 clocks each SRAM macro through a clock gate of its own, enabled in
the cycles in which the macro is accessed, and so cuts the power of the
workload run by a third in both grades:

| grade | release 2.0 | target | release 3.0 |
|---|---|---|---|
| 850 MHz | 101.7 mW (run 30, commit 45cfb5e) | at most 76.0 mW | 68.4 mW (run 37, commit e1c9f13) |
| 1 GHz | 111.2 mW (run 31, commit 45cfb5e) | at most 83.0 mW | 71.7 mW (run 36, commit e1c9f13) |

The targets are sign-off goals of each grade. The gates, their placement and
clock tree, the figures by group and the power of a sustained-rate window are
described in `doc/power.rst` and run 34; the memory test and scan pass through
the gates (`doc/memory_test.rst`, `doc/integration.rst`). Release 2.1
(commit 7133607) stays buildable from its commit.

Release 3.1 adds spare cells for metal-only changes and a scripted
metal-only ECO round (`doc/eco.rst`), takes `wr_ready` off the skid
register's load enables (run 38) and orders the scan chains by clock gate
(run 39). Its layouts are those of run 40, with the 1 GHz layout as run 41
mended it after the first release run failed the crossings check there; its
sign-off runs are not yet recorded here, so the figures below are still those of release 3.0 unless a
run after 37 is named.

`signoff/pending` is empty. A planted fault that holds `reg_ack` high in a
register port reset (`tests/faults/`) shows in both grades' sign-off that the
bench catches it. The plan, the path classes and the 1 GHz grade's first
results are in `doc/speed_grade.rst`, the pictures in `doc/layout.png`
(850 MHz) and `doc/layout_1ghz.png`. The reviews are in
`doc/design_review.rst`: the implementation in section 3 (F1 to F5),
release 1.0 in section 4 (G1 to G3), release 2.0 in section 5 (H1) and the
macro clock gates in section 6 (J1, J2).

### Power by group

The sign-off power of the workload run at TT is listed below by group, before
(release 2.0) and after (release 3.0). The macro group holds the
specification's fixed 46 mW for the 16 macros.

| group (mW) | 850 MHz, run 30, 45cfb5e | 850 MHz, run 37, e1c9f13 | 1 GHz, run 31, 45cfb5e | 1 GHz, run 36, e1c9f13 |
|---|---|---|---|---|
| total | 101.68 | 68.43 | 111.19 | 71.71 |
| internal | 49.03 | 15.84 | 57.75 | 18.33 |
| switching | 4.56 | 4.49 | 5.32 | 5.21 |
| leakage | 2.09 | 2.10 | 2.13 | 2.16 |
| clock | 4.70 | 4.81 | 5.57 | 5.53 |
| sequential | 10.67 | 10.68 | 12.55 | 12.54 |
| combinational | 1.47 | 1.47 | 1.73 | 1.76 |
| macro | 84.84 | 51.45 | 91.34 | 51.88 |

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
- Release 3.0 repaired the last shift hold misses on the routed database
  (21 hold buffers in run 37, 4 in the 1 GHz grade's run 36), most of them
  between scan neighbours behind two different clock gates of the aligner.
  The chains now keep each clock gate's registers together, which leaves 3
  and 5 buffers there, none of them between two gates (run 39). This order
  is not yet part of a release, and the repair on the routed database stays
  in the flow as the catch.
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
- Release 3.0 left the 850 MHz grade at +13.0 ps of setup, on the `wr_ready`
  input through two hold buffers and a fanout of 25 into the drain's skid
  data (run 34). The skid data now loads without `wr_ready` (run 38). With
  the chain order and the spares, the sign-off slack check gives +33.3 ps at
  850 MHz (on the ring offset add) and +20.9 ps at 1 GHz, where `wr_ready`
  still reaches the output register, which must hold its beat while the
  port stalls (run 40). The 1 GHz grade lost about 20 ps to the placement
  change that the spares bring.
- A spare flop that a patch takes into use is not on a scan chain, and the
  spare clock gate has its clock tied low (`doc/eco.rst`, section 6). The
  ECO round's configurations compare the patched netlist with the release's
  synthesized netlist, so they can sign off only a patch that keeps the
  function; a functional patch also needs its RTL change resynthesized as the
  reference, which the build does not make yet. The project's own checks of
  the routed netlist (scan shift, four-state, memory test) are not wired to
  the ECO netlist.
- The first release run of release 3.0 (run 35, commit b2da6b4) failed the
  850 MHz grade's electrical check on ten scan enable pins at 360 ps of slew,
  because the electrical check had not been run on that grade's trial
  layout. The final stage now repairs the test trees in both grades.
- The cell count is 63,575 at synthesis (run 37; 63,414 for the 1 GHz grade,
  run 36) against the plan's estimate of 50,000 (inside the locked ceiling of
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

The 1 GHz grade was not signed off at release 2.0, since only SIGNOFF PASS
is; it is signed off from release 2.1 on. A
tag `v1.0` was set on the machine of that run but is not part of the
repository, so the commit is the release's name. The hand-off views are
described in `doc/integration.rst` (Dunbarton-DSER Integration Notes,
section 9 for the 1 GHz grade), the
memory test in `doc/memory_test.rst` and the pin order in
`doc/pin_order.txt`.

## Targets

The figures below come from runs 37 (850 MHz) and 36 (1 GHz), the release
3.0 runs on clean checkouts of commit e1c9f13; `runs/` holds each run's
record. Setup is at SS (0.63 V, 100 C) with 5% OCV, hold at FF. SRAM paths,
power and drop rest on the macros' typical views and are estimates.

### 850 MHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +13.0 ps | run 37, commit e1c9f13 |
| memory test select into the macros and their gates, mbist | two-cycle path | +952.1 ps setup, +72.4 ps hold (layout tool) | run 37, commit e1c9f13 |
| scan shift, setup | 100 MHz | +1,424.6 ps | run 37, commit e1c9f13 |
| hold, every mode | at FF, 8 ps uncertainty | +10.4 ps | run 37, commit e1c9f13 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 37, commit e1c9f13 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 37, commit e1c9f13 |
| port registers off the mean arrival | within 30 ps | 12.4 ps (own check), 12.0 ps (sign-off) | run 37, commit e1c9f13 |
| SLVT share | at most 35% of cells | 2.4% (1,735 of 71,493) | run 37, commit e1c9f13 |
| starting utilization | 53% | 53.29% | run 37, commit e1c9f13 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 37, commit e1c9f13 |
| signal layers | M1 to M7 | M2 to M7, none above | run 37, commit e1c9f13 |
| static IR drop | 3% per rail | VDD 0.39%, VSS 0.60% | run 37, commit e1c9f13 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 37, commit e1c9f13 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 37, commit e1c9f13 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 37, commit e1c9f13 |
| string bytes per cycle | at least 32 | 32.0 | run 37, commit e1c9f13 |
| cells | planned 50,000, at most 100,000 | 63,575 synthesized, 71,493 placed | run 37, commit e1c9f13 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 37, commit e1c9f13 |
| power, workload run at TT | at most 76.0 mW | 68.4 mW (51.5 mW SRAMs, estimate) | run 37, commit e1c9f13 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 37, commit e1c9f13 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 37, commit e1c9f13 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 37, commit e1c9f13 |

### 1 GHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +40.7 ps | run 36, commit e1c9f13 |
| memory test select into the macros and their gates, mbist | two-cycle path | +684.9 ps setup, +55.4 ps hold (layout tool) | run 36, commit e1c9f13 |
| scan shift, setup | 100 MHz | +1,422.8 ps | run 36, commit e1c9f13 |
| hold, every mode | at FF, 8 ps uncertainty | +9.1 ps | run 36, commit e1c9f13 |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 36, commit e1c9f13 |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 36, commit e1c9f13 |
| port registers off the mean arrival | within 30 ps | 19.4 ps (own check), 19.7 ps (sign-off) | run 36, commit e1c9f13 |
| SLVT share | at most 35% of cells | 8.2% (6,045 of 73,340) | run 36, commit e1c9f13 |
| starting utilization | 53% | 53.26% | run 36, commit e1c9f13 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 36, commit e1c9f13 |
| signal layers | M1 to M7 | M2 to M7, none above | run 36, commit e1c9f13 |
| static IR drop | 3% per rail | VDD 0.48%, VSS 0.60% | run 36, commit e1c9f13 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 36, commit e1c9f13 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 36, commit e1c9f13 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 36, commit e1c9f13 |
| string bytes per cycle | at least 32 | 32.0 | run 36, commit e1c9f13 |
| cells | planned 50,000, at most 100,000 | 63,414 synthesized, 73,340 placed | run 36, commit e1c9f13 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 36, commit e1c9f13 |
| power, workload run at TT | at most 83.0 mW | 71.7 mW (51.9 mW SRAMs, estimate) | run 36, commit e1c9f13 |
| locked bench | every run passes | 10 of 10 runs pass | run 36, commit e1c9f13 |
| gate-level runs | every run from every start | 20 of 20 pass | run 36, commit e1c9f13 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 36, commit e1c9f13 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 36, commit e1c9f13 |
| assertion run | every check holds | 10 of 10 runs, 40 select changes | run 36, commit e1c9f13 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 36, commit e1c9f13 |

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
runs outside CI; from an empty build folder it took 33 minutes for the
850 MHz grade (run 37) and 30 for the 1 GHz grade (run 36), with up to
10.6 GB in one process. Two whole sign-offs side by side took 41.8 GB of the machine's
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
