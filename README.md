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

Release 3.2 is commit f5ce9b5. It adds one control bit, `CTRL[2]`
(`enum_kind`), which lets descriptor kind 6, the kind that schema compilers
give to enum fields, decode as kind 0 on wire type 0 (section Change of
release 3.2). The change was made after tape-out by metal only: both grades
keep the base layers of release 3.1 (commit 1875822), whose final layouts the
build still rebuilds with their recorded digests, and a gate patch for each
grade takes 22 (850 MHz) and 21 (1 GHz) spare cells into use. **Both grades
are signed off** (runs 47 and 48, section Releases). `make signoff` now runs
the whole chain: the release 3.1 layout, its digest check, the metal-only
round, the sign-off command under the grade's ECO configuration and 12 checks
of the project's own on the patched netlist and layout.

Release 3.1 (commit 1875822) laid 74 clusters of spare cells over each layout
and made the metal-only round; release 3.0 (commit e1c9f13) clocks each SRAM
macro through a clock gate of its own, which cut the power of the workload
run by a third. The power targets are sign-off goals of each grade:

| grade | release 2.0 | target | release 3.0 | release 3.1 | release 3.2 |
|---|---|---|---|---|---|
| 850 MHz | 101.7 mW (run 30, commit 45cfb5e) | at most 76.0 mW | 68.4 mW (run 37, commit e1c9f13) | 68.2 mW (run 43, commit 1875822) | 68.2 mW (run 47, commit f5ce9b5) |
| 1 GHz | 111.2 mW (run 31, commit 45cfb5e) | at most 83.0 mW | 71.7 mW (run 36, commit e1c9f13) | 72.3 mW (run 42, commit 1875822) | 72.3 mW (run 48, commit f5ce9b5) |

The gates, their placement and clock tree, the figures by group and the
power of a sustained-rate window are described in `doc/power.rst` and run 34;
the memory test and scan pass through the gates (`doc/memory_test.rst`,
`doc/integration.rst`). Releases 3.1 (commit 1875822), 3.0 (commit e1c9f13)
and 2.1 (commit 7133607) stay buildable from their commits, and `make
signoff-base` signs off the release 3.1 layout from this commit.

`signoff/pending` is empty. A planted fault that holds `reg_ack` high in a
register port reset (`tests/faults/`) shows in both grades' sign-off that the
bench catches it; under the ECO configurations the fault is carried into the
changed RTL copy. The plan, the path classes and the 1 GHz grade's first
results are in `doc/speed_grade.rst`, the pictures in `doc/layout.png`
(850 MHz) and `doc/layout_1ghz.png`. The reviews are in
`doc/design_review.rst`: the implementation in section 3 (F1 to F5),
release 1.0 in section 4 (G1 to G3), release 2.0 in section 5 (H1), the
macro clock gates in section 6 (J1, J2), release 3.0 as a hand-off in
section 7 (K1 to K3) and the change of release 3.2 and its gate patch plan in
section 8 (E1 to E8, P1 to P6).

### Power by group

The sign-off power of the workload run at TT is listed below by group, before
the macro clock gates (release 2.0), with them (release 3.0) and with the
spare cells and the skid change (release 3.1). The metal-only change of
release 3.2 leaves the totals at 68.20 and 72.32 mW (runs 47 and 48). The
macro group holds the specification's fixed 46 mW for the 16 macros.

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
`clk` tree and are not on the scan chains until a patch stitches one in
(`doc/eco.rst`, section 6). The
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
starts from the grade's final layout, rebuilt from the release 3.1 RTL and
scripts, and refuses a layout whose final DEF has another digest than the one
recorded in `eco/`. It applies a patch that names spares and connections,
reroutes only the nets that the patch touches and writes the database, DEF,
netlist, parasitics and GDS; `make eco-signoff` runs the sign-off command
under the grade's ECO configuration, whose frozen check starts from the
release 3.1 final DEF. The digests of release 3.1, the base of every patch,
are:

| grade | final DEF, SHA-256 |
|---|---|
| 850 MHz | `0b4b26f345d997da07bb920a0f5eec956628f6c101e9ea59d4c2d2f624c6fa5f` |
| 1 GHz | `9f375e8cf92e8063b2fb21936bc2407bec6e92b953a2f4a4afd016e75bccd5b7` |

A trial round of run 44 put two spare inverters in series into one net of
each grade, which kept the function, and passed the frozen check and the
sign-off (`eco/trial_*.patch`).

### Change of release 3.2

The RTL change is `eco/enum_kind_rtl.patch`, which `make eco-rtl` applies to
a copy of `rtl/` in `build/eco_rtl/rtl`, so that `rtl/` keeps the released
design. It adds the register `ctrl_enum_kind` beside `ctrl_enable` in
`reg_file`, loaded by the same `CTRL` writes, read back at `CTRL` bit 2, and
ORs `enum_kind && kind == 6` into the wire type 0 term of each lane's kind
check in `field_decoder`. The specification, Interface, integration notes,
memory test sequence, reference model and case generator describe the bit;
the ten locked case sets regenerate unchanged. `make eco-synth` synthesizes
the copy with the release's script and settings, and that netlist is the
reference of the ECO configurations' equivalence check.

The gate patches are `eco/enum_kind_850mhz.patch` and
`eco/enum_kind_1ghz.patch`, planned in `doc/eco.rst`, section 10, and drawn in
`doc/eco_enum.png` and `doc/eco_enum_1ghz.png`. Each builds the register on a
spare flop of the `clk` tree, stitched into scan chain 15 of the upper leg
between two neighbours (chain 15 grows from 377 to 378 flops), the read-back,
and the kind 6 term in the kind check of both lanes, next to the check.
At 850 MHz the term also enters the frame push select of lane 0, where
synthesis had folded the old kinds (run 45). At 1 GHz three patches of the
lane 0 check alone missed setup at the round's own timing (-19.8, -21.1 and
-28.6 ps), and the fourth adds a fanout split of the presence update on two
spare buffers (+0.9 ps at the round's timing, +11.1 ps at sign-off).

| figure | 850 MHz, run 47 | 1 GHz, run 48 |
|---|---|---|
| spares in use | 22: flop 1, inv 4, nand2 9, nor2 3, ao22 3, oa22 2 | 21: flop 1, inv 1, buf 2, nand2 9, nor2 4, ao22 1, oa22 3 |
| spares left of each kind | inv 144, buf 148, nand2 139, nor2 145, ao22 71, oa22 72, xor2 74, flop 147, icg 74 | inv 147, buf 146, nand2 139, nor2 144, ao22 73, oa22 71, xor2 74, flop 147, icg 74 |
| reach to an unused spare beyond the plan's 20 um (listed, not failed) | nand2 29.5, ao22 26.7, inv 26.6, oa22 23.8 um | nand2 27.8, oa22 27.6, ao22 26.2, buf 20.5 um |
| cells added, removed, resized, moved (goal 0) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted (goal) | 60 (at most 64) | 58 (at most 63) |
| frozen: base layers, pins, pin order, outline | 0 changes each | 0 changes each |
| mask layers redrawn | M2 to M7 and V1 to V6 (12 of 51 layers); wells, diffusion, gate, local interconnect, V0, M1 and every cell and placement unchanged | M2 to M7 and V1 to V6 (12 of 51 layers); wells, diffusion, gate, local interconnect, V0, M1 and every cell and placement unchanged |
| block setup at SS, before and after | +33.3 ps (run 43), +29.9 ps | +27.1 ps (run 42), +11.1 ps |
| block hold at FF, before and after | +7.5 ps, +7.5 ps | +10.9 ps, +10.9 ps |

The slack through every net that the patches cut, load or add was taken with
`make eco-margin` before and after the round, in func, mbist and shift, setup
at SS and hold at FF (the corners of the specification's timing targets); the
full tables are in runs 47 and 48. These figures come from the layout tool
on the extracted wires of each stage, which ran 10 to 18 ps below the
sign-off's block slack; the binding points are listed below.

| grade | point | setup at SS, before and after | hold at FF, before and after |
|---|---|---|---|
| 850 MHz | lane 0 kind check (`_052517_`, then `kind_ok_n_lane0`) | +92.3, +33.5 ps | +101.2, +130.3 ps |
| 850 MHz | lane 1 kind check (`_046306_`, then `kind_ok_lane1`) | +92.4, +12.0 ps | +70.4, +112.4 ps |
| 850 MHz | lane 0 push select (`_052317_`, then `lane0_push_kind`) | +122.5, +61.4 ps | +159.8, +149.8 ps |
| 850 MHz | scan link into the new flop (`_004471_`) | +210.2, +211.3 ps | +39.1, +38.6 ps |
| 1 GHz | lane 0 kind check (`_043073_`, then `kind_ok_n_lane0`) | +37.7, +1.0 ps | +93.6, +141.0 ps |
| 1 GHz | presence update fanout (`net8797`) | +34.1, +1.0 ps | +147.9, +147.6 ps |
| 1 GHz | lane 1 kind check input (`_048928_`, then `lane1_kind_check_b`) | +107.7, +31.6 ps | +96.5, +137.2 ps |
| 1 GHz | scan link into the new flop (`_004473_`) | +223.1, +223.3 ps | +24.5, +24.2 ps |

The new function's test is `tb/dser_enum_tb.sv`, an extra bench of the same
top written from the specification: kinds 6 and 7 on every wire type with the
bit set and clear, read-back, `rst_n` and `reg_rst_n`, the refused write and
the start write, changes between and inside messages, a stop with 0x4 while
enum messages are queued and the restart with 0x5, and enum fields at full
rate (2.000 fields a cycle, as uint fields). It passes on the changed RTL
(CI), on the synthesized netlist and on both patched routed netlists
(`make signoff`), and fails on the released RTL. The locked bench passes
unchanged on the changed RTL and on the patched netlists.

The sign-off's mutant draw placed no mutant in the new logic, so the release
bars judge it through the locked bench alone, which does not set the bit. Of
16 mutants planted by hand in the new logic (reset, load and refusal terms,
read-back, the kind compare and its lanes and wire types), the new bench
catches all 16 and the locked bench 3: the enum reset removed, the load by a
start or a refused write, both read-back faults, the stop with 0x0 keeping
the bit, the two-bit kind compare, the compare against kind 2, each lane
alone and kind 6 accepted on wire types 1, 2 or 5 are caught only by the new
bench.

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
- The 1 GHz grade's setup margin fell from +27.1 ps (run 42) to +11.1 ps
  (run 48): the lane 0 kind check of the patch binds, on the descriptor read
  into `presence[18]`, and it closed only with a fanout split on two spare
  buffers (`doc/eco.rst`, section 10.5). The 850 MHz grade went from +33.3 ps
  to +29.9 ps. Hold at FF is +7.5 ps at 850 MHz, against +10.4 ps in release
  3.0. The 1 GHz layout lost about 20 ps in the layout tool when the spares
  were added in release 3.1 (run 40), and the cause was not traced further.
- After the patches, the largest distance from a logic cell to an unused
  spare exceeds the plan's 20 um for four kinds in each grade (NAND2 29.5 um
  at 850 MHz and 27.8 um at 1 GHz, section Change of release 3.2), because
  the patches used every NAND2 of four clusters and the AO22 or OA22 of
  several. The spare check lists these and holds the base layout to 20 um. A
  next patch near those clusters must take cells from further away.
- The sign-off's mutant draw has no mutant in the new logic, so the release
  bars, which count the locked bench alone, do not judge it. The new bench
  caught 16 of 16 mutants planted by hand there, of which the locked bench
  caught 3.
- The new bench checks a stop with 0x0 under queued messages and a change of
  the bit inside a message against the free order of the Interface only (each
  outcome allowed, and no later field back on the old value); every observed
  case gave error 7. It sees the clearing of the bit by `rst_n` only in the
  read-back, since every write that sets `CTRL.enable` also loads the bit.
- The lane 0 push select at 850 MHz was found by the equivalence check, not
  by the patch plan: synthesis had decoded a LEN field's nested kind from two
  kind bits, which held only for the old kinds (run 45). The 1 GHz lane 1 kind
  error, an OA211 beside the kind check, was found the same way.
- Scan patterns for chain 15 must be made again from the traced order of the
  patched netlist: the stitched flop adds one inversion and one shift.
- The first release run of release 3.1 (run 41, commit e4d6c31) failed the
  1 GHz grade's crossings check, because the new chain order let a
  synchronizer's first stage drive the lockup latch, and the crossings check
  had not been run on the trial layouts. The stitch now keeps first stages
  off the lockup latch. The first release run of release 3.0 (run 35, commit
  b2da6b4) failed the 850 MHz grade's electrical check in the same way, on a
  check not run on the trial layout.
- The cell count is 62,764 at synthesis (run 43; 63,650 for the 1 GHz grade,
  run 42), and 63,492 and 62,963 for the changed RTL synthesized as the ECO
  reference (runs 47 and 48), against the plan's estimate of 50,000 (inside the locked ceiling of
  100,000). The written-word map and the arena bank queues make most of the
  difference, and the two lanes are fixed by the macro set (Dunbarton-DSER
  Block Specification, section 1).

## Releases

Each release is named by its commit. The verdict lines come from
`make signoff SIGNOFF_ARGS=--record` and then `signoff run signoff/NAME.toml
--release`, both on a clean checkout of that commit, for each grade
(`GRADE=1ghz` and `signoff/dser_1ghz.toml` for the 1 GHz grade). From release
3.2 on, `make signoff` signs off the patched layout under
`signoff/dser_eco.toml` and `signoff/dser_1ghz_eco.toml`, and the release bars
run on those configurations; the two grades ran one after the other.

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
| 3.2 | 850 MHz | f5ce9b5 | 2026-12-25 | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks | SIGNOFF PASS dser_eco: 31 passed | run 47 |
| 3.2 | 1 GHz | f5ce9b5 | 2026-12-25 | SIGNOFF PASS dser_1ghz_eco: 30 passed; 12 of 12 own checks | SIGNOFF PASS dser_1ghz_eco: 31 passed | run 48 |

The 1 GHz grade was not signed off at release 2.0, since only SIGNOFF PASS
is; it is signed off from release 2.1 on. A
tag `v1.0` was set on the machine of that run but is not part of the
repository, so the commit is the release's name. The hand-off views are
described in `doc/integration.rst` (Dunbarton-DSER Integration Notes,
section 9 for the 1 GHz grade), the
memory test in `doc/memory_test.rst` and the pin order in
`doc/pin_order.txt`.

## Targets

The figures below come from runs 47 (850 MHz) and 48 (1 GHz), the release
3.2 runs on clean checkouts of commit f5ce9b5, on the patched layouts; the
memory test select figures come from the layout tool on the release 3.1
layouts (runs 43 and 42), whose mbist paths the patches do not touch.
`runs/` holds each run's record. Setup is at SS (0.63 V, 100 C) with 5% OCV, hold at FF. SRAM paths,
power and drop rest on the macros' typical views and are estimates.

### 850 MHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +29.9 ps (+33.3 ps in release 3.1) | run 47, commit f5ce9b5 |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,312.8 ps setup, +86.6 ps hold (layout tool) | run 43, commit 1875822 |
| scan shift, setup | 100 MHz | +1,403.2 ps | run 47, commit f5ce9b5 |
| hold, every mode | at FF, 8 ps uncertainty | +7.5 ps | run 47, commit f5ce9b5 |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 47, commit f5ce9b5 |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 47, commit f5ce9b5 |
| port registers off the mean arrival | within 30 ps | 12.3 ps (own check), 13.0 ps (sign-off) | run 47, commit f5ce9b5 |
| SLVT share | at most 35% of cells | 1.0% (753 of 71,715) | run 47, commit f5ce9b5 |
| starting utilization | 53%, spares counted | 53.55% | run 47, commit f5ce9b5 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 47, commit f5ce9b5 |
| signal layers | M1 to M7 | M2 to M7, none above | run 47, commit f5ce9b5 |
| static IR drop | 3% per rail | VDD 0.45%, VSS 0.60% | run 47, commit f5ce9b5 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 47, commit f5ce9b5 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 47, commit f5ce9b5 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 47, commit f5ce9b5 |
| string bytes per cycle | at least 32 | 32.0 | run 47, commit f5ce9b5 |
| cells | planned 50,000, at most 100,000 | 62,764 synthesized (63,492 for the changed RTL), 71,715 placed | run 47, commit f5ce9b5 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um before the patch; 22 in use, reach beyond 20 um listed for four kinds (nand2 29.5 um) | run 47, commit f5ce9b5 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7; base layers unchanged, M2 to M7 and V1 to V6 redrawn | run 47, commit f5ce9b5 |
| power, workload run at TT | at most 76.0 mW | 68.2 mW (51.5 mW SRAMs, estimate) | run 47, commit f5ce9b5 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 47, commit f5ce9b5 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 47, commit f5ce9b5 |
| metal-only change | base layers, pins, pin order and outline of release 3.1; no cell added, removed, resized or moved | 0 changes, 0 cells; 60 of at most 64 nets rerouted | run 47, commit f5ce9b5 |
| enum kind bench | every run passes on the changed RTL and the patched netlist | 3 of 3 runs on each, 2.000 enum fields a cycle | run 47, commit f5ce9b5 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 47, commit f5ce9b5 |

### 1 GHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +11.1 ps (+27.1 ps in release 3.1) | run 48, commit f5ce9b5 |
| memory test select into the macros and their gates, mbist | two-cycle path | +849.6 ps setup, +64.3 ps hold (layout tool) | run 42, commit 1875822 |
| scan shift, setup | 100 MHz | +1,543.3 ps | run 48, commit f5ce9b5 |
| hold, every mode | at FF, 8 ps uncertainty | +10.9 ps | run 48, commit f5ce9b5 |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 48, commit f5ce9b5 |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack) | run 48, commit f5ce9b5 |
| port registers off the mean arrival | within 30 ps | 14.2 ps (own check), 13.1 ps (sign-off) | run 48, commit f5ce9b5 |
| SLVT share | at most 35% of cells | 4.5% (3,333 of 73,477) | run 48, commit f5ce9b5 |
| starting utilization | 53%, spares counted | 53.81% | run 48, commit f5ce9b5 |
| outline | at most 47,478 um2, never grows | 47,477.6 um2 | run 48, commit f5ce9b5 |
| signal layers | M1 to M7 | M2 to M7, none above | run 48, commit f5ce9b5 |
| static IR drop | 3% per rail | VDD 0.50%, VSS 0.60% | run 48, commit f5ce9b5 |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 48, commit f5ce9b5 |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 48, commit f5ce9b5 |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 48, commit f5ce9b5 |
| string bytes per cycle | at least 32 | 32.0 | run 48, commit f5ce9b5 |
| cells | planned 50,000, at most 100,000 | 63,650 synthesized (62,963 for the changed RTL), 73,477 placed | run 48, commit f5ce9b5 |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um before the patch; 21 in use, reach beyond 20 um listed for four kinds (nand2 27.8 um) | run 48, commit f5ce9b5 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 7 of 7; base layers unchanged, M2 to M7 and V1 to V6 redrawn | run 48, commit f5ce9b5 |
| power, workload run at TT | at most 83.0 mW | 72.3 mW (51.9 mW SRAMs, estimate) | run 48, commit f5ce9b5 |
| locked bench | every run passes | 10 of 10 runs pass | run 48, commit f5ce9b5 |
| gate-level runs | every run from every start | 20 of 20 pass | run 48, commit f5ce9b5 |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 48, commit f5ce9b5 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 48, commit f5ce9b5 |
| metal-only change | base layers, pins, pin order and outline of release 3.1; no cell added, removed, resized or moved | 0 changes, 0 cells; 58 of at most 63 nets rerouted | run 48, commit f5ce9b5 |
| enum kind bench | every run passes on the changed RTL and the patched netlist | 3 of 3 runs on each, 2.000 enum fields a cycle | run 48, commit f5ce9b5 |
| assertion run | every check holds | 10 of 10 runs, 40 select changes | run 48, commit f5ce9b5 |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 48, commit f5ce9b5 |

## Build and test

The tools that the build needs are the `signoff` command (the project's
sign-off), OpenROAD and KLayout, Verilator, Python 3 and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also gives their versions and the step that each runs. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

The test command is `make test`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutant checks, the
four-state simulation of the RTL, the assertion run, the changed RTL copy of
release 3.2 with its ECO configuration's design and bench checks, the bench
of the new bit and the four-state and assertion runs on the copy, the flow
through placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan and scan target check, the pin
order check, the four-state simulation of both netlists, the scan shift
simulation and its fault cases, the spare check and its bad case, the memory
test on the placed netlist, the bad case of every check of the project's own,
and the synthesis and early sign-off of the 1 GHz grade on its netlist. It
closes with a line `N passed, M failed`.

`make signoff` is the whole sign-off of the current release. From a clean
checkout it synthesizes the release 3.1 RTL and runs every layout stage, the
ECO and the GDS merge, checks the final DEF's digest, runs the metal-only
round with the grade's patch, then the sign-off command under the grade's ECO
configuration on the patched database and GDS (extra arguments in
`SIGNOFF_ARGS`, for example `--record`), then 12 checks of the project's own:
the assertion run and the four-state simulation on the changed RTL copy, and
on the patched netlist and layout the scan order traced from `scan_in` to
`scan_out`, the scan shift through all 32 chains in that order, the
four-state reset simulation, the memory test with a fault in each macro, the
floorplan, scan and signal layer targets, the SLVT share, the clock arrival
at the port registers, the spare check against the patch, the new bit's bench
on the routed netlist and the round's bad cases. Every check runs whatever
the command's verdict, prints one line with its figure and the
specification's bar, and keeps its log in `build/final_checks_eco/`. The
target ends with one summary line and passes only with SIGNOFF PASS and every
check passing. It runs outside CI; from an empty build folder it took 36
minutes in each grade (run 46), with up to 10.3 GB in one process. `make
signoff-base` is the sign-off of the release 3.1 layout as before, with its
8 own checks in `build/final_checks/`, and `LAYOUT=eco` runs any single final
check on the patched layout. Two whole sign-offs side by side took 41.8 GB of
the machine's memory (run 31), so run one at a time where memory is short.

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
| `make eco-rtl`, `eco-synth` | the changed RTL copy of release 3.2 and its design description in `build/eco_rtl/`, and its synthesis, the reference of the ECO configurations |
| `make eco`, `eco-margin`, `eco-signoff`, `eco-bad` | the metal-only round on the final layout (`ECO_PATCH`, default the grade's release 3.2 patch in `eco/`), the slack through a patch's nets before or after the round (`ECO_NET`, `ECO_MARGIN=round`), the sign-off command under the frozen check, and the round's bad cases (`doc/integration.rst`, section 10) |
| `make eco-views`, `eco-masks`, `eco-picture` | the hand-off views of the patched layout in `build/views_eco/`, the mask layers that the round changes against the release 3.1 GDS (with `eco-masks-bad`), and the picture of the spares used and the rerouted nets |
| `make signoff-base`, `LAYOUT=eco` | the sign-off of the release 3.1 layout, and any final check on the patched layout |
| `make mbist-gate` | the memory test on the routed netlist, good and with a fault in each macro (`MBIST_NETLIST` for another netlist) |
| `python3 model/gen_cases.py` | the bench's inputs and expected outputs in `tests/cases/` |

`GRADE` selects the speed grade: `850mhz`, the default, or `1ghz`. The
constraints take the grade's core period and port budgets from
`constraints/grade_GRADE.sdc`. The 1 GHz grade builds in `build/flow_1ghz/`,
writes its views to `build/views_1ghz/` and its checks to
`build/final_checks_eco_1ghz/` (`build/final_checks_1ghz/` for
`signoff-base`), and signs off with `signoff/dser_1ghz_eco.toml`, so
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
| `tb/` | self-checking testbench, the bench of the enum kind bit, scan shift, four-state and memory test benches |
| `tests/` | generated bench cases, the bad floorplan case, the memory test run lists and the scan fault scripts |
| `constraints/` | SDC by mode (func, shift, mbist) |
| `flow/` | the layout scripts, one file a stage |
| `eco/` | the RTL patch and the gate patches of release 3.2, the trial patches of the metal-only round and the digests of the final layouts that they are written for |
| `tools/` | tool include, synthesis script, equivalence and simulation wrappers, tool notes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, memory test, clock report) and the power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes, memory test, speed grade, power |
