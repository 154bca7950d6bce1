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

The block is **not signed off**. The last whole sign-off (run 12, on the
layout of the RTL frozen at commit 9f1145a, built by the flow of commit
6535e52) ended `SIGNOFF FAIL` with 26 checks passed and two failed:

- IR drop on VDD is 3.54% against the specification's 3%, local to the frame
  stack SRAM (VSS and every other macro pass). This is open.
- The gate-level runs of `test=errors` stopped reading their case file,
  which the bench sweep enlarged while that run was under way. The gate
  simulation run alone on the committed bench (run 13) passes every run on
  both netlists. This is closed.

The IR drop stands in `signoff/pending`. Everything else passed in run 12: bench,
coverage, mutants, size, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, power, DRC, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and the goals. The
block is flat, so flat timing across a hierarchy does not apply. The
project's own checks that CI runs (scan shift through all 32 chains and its
fault cases, the four-state simulation of the RTL and both netlists, the
floorplan and scan targets and their bad case, equivalence of the placed
netlist with the RTL, the early sign-off) passed on a clean clone of commit
08eb29a, 11 of 11 steps in 15 minutes.

The RTL was frozen at commit 9f1145a; the outline was set from that
netlist (doc/spec.rst, section 9.1.1). Review findings, their fixes and the
runs that cover them are in `doc/design_review.rst`; the run history is in
`runs/`.

### Open items and known weaknesses

- IR drop on VDD at the frame stack, 3.54% against 3% (run 12). One fix was
  tried (M7 straps at 5.376 um, from 4.66%); denser M5 straps over the small
  macros is the next one.
- The cell count is 63,030 at RTL freeze against the plan's estimate of
  50,000 (inside the locked ceiling of 100,000). The written-word map and the
  four-entry arena bank queues are most of the difference; the planned size
  was corrected, not the design.
- The router reports 324 markers of its own at the 162 notch pins, where it
  reads the notch as an obstruction. The sign-off routing check does not
  count them and passes (run 12).
- Three mutants survive (tb/README.rst, section 6, gives why each cannot be
  seen at the ports under legal use).
- A metastable register crossing is not simulated. The crossing's structure
  is held by the sign-off crossings check, and the reset and request cases
  by test=reset_reg and test=reset_core.
- Power, IR drop and SRAM path timing rest on the macros' typical views and
  on the specification's macro power figures, so they are estimates.
- The pin order of each edge, `doc/pin_order.txt`, is a copy of the flow's
  listing from the layout of run 12; `make floorplan` writes it again to
  `build/flow/4_pins.pins`, and no check compares the two yet.

## Targets

The figures below come from the whole sign-off of run 12 unless the source
column says otherwise; `runs/` holds each run's record. Setup is at SS
(0.63 V, 100 C) with 5% OCV, hold at FF. SRAM paths, power and drop rest on
the macros' typical views and are estimates.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func | 850 MHz at SS | +49.6 ps | run 12 |
| core clock, setup, mbist | 850 MHz at SS | +58.9 ps | run 12 |
| scan shift, setup | 100 MHz | +1,460.7 ps | run 12 |
| hold, every mode | at FF, 8 ps uncertainty | +10.8 ps | run 12 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 12 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 12 |
| port registers off the mean arrival | within 5% of the period (plan: 30 ps) | 11.6 ps | run 12 |
| clock skew, insertion delay | none (plan: port registers within 30 ps) | 26.2 ps, 248.4 ps at SS | run 12 |
| SLVT share | at most 35% of cells | 1.6% | run 11 |
| starting utilization | 53% | 53.16% | floorplan check, commit 08eb29a |
| signal layers | M1 to M7 | M2 to M7 | run 12 (routing) |
| static IR drop | 3% per rail | VDD 3.54% (miss), VSS 2.6% | run 12 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, 14 lower and 18 upper leg | floorplan check, commit 08eb29a |
| memory test | all macros within 8,000 cycles | 2,563 cycles | bench, run 12; routed netlist, run 20 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | bench, run 12 |
| string bytes per cycle | at least 32 | 32.0 | bench, run 12 |
| cells | planned 50,000, at most 100,000 | 63,030 synthesized, 72,182 placed | run 11 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7 | run 12 |
| power | none | 101.6 mW (84.8 mW SRAMs, estimate) | run 12 |
| coverage | 90% lines and branches | 99.9%, 99.7% | bench sweep, commit 2180764 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | bench sweep, commit 2180764 |

## Build and test

The tools that the build needs are the `signoff` command (the project's
sign-off), OpenROAD and KLayout, Verilator, Python 3 and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also gives their versions and the step that each runs. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`. It runs the sign-off command's lock, design,
bench and mutant checks, the four-state simulation of the RTL, the flow
through placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan and scan target check, the
four-state simulation of both netlists and the scan shift simulation, and
closes with a line `N passed, M failed`. CI runs it through `.ci/run`.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/flow/synth/dser.v` |
| `make place`, `cts`, `route`, `final` | the layout stages, each saving a database and a DEF in `build/flow/` |
| `make timing`, `clocks`, `picture` | reports of a stage, clock arrivals by edge, the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty (SS, FF), netlist, SPEF, SDC in `build/views/` |
| `make signoff` | the whole sign-off run on the final database and GDS |
| `make mbist-gate` | the memory test on the routed netlist, good and with a fault in each macro (`MBIST_NETLIST` for another netlist) |
| `python3 model/gen_cases.py` | the bench's inputs and expected outputs in `tests/cases/` |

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
