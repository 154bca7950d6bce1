# Dunbarton-DSER

Dunbarton-DSER is a schema-driven deserializer for varint-tagged RPC messages.
It takes messages from a 256-bit valid/ready byte stream, decodes two or three
scalar fields a cycle (or copies 32 string bytes a cycle) against a type table
and a hashed descriptor table, builds each message as objects in a 16 KB
staging arena, drains finished objects as 256-bit writes to a destination ring
and reports each message to the RPC scheduler. It is a flat ASAP7 block with
full scan and a March C- memory test, laid out as an L beside the scheduler's
corner, and is built at three sign-off levels from one RTL:

| level | configuration | decode lanes | core clock | macros | outline |
|---|---|---|---|---|---|
| `dser` | `signoff/dser.toml` | 2 | 850 MHz | 16 | 275.616 x 172.260 um box, frozen |
| `dser_1ghz` | `signoff/dser_1ghz.toml` | 2 | 1 GHz | 16 | the same |
| `dser3` | `signoff/dser3.toml` | 3 | 850 MHz | 18 | 299.808 x 187.380 um box, set at its RTL freeze |

![Routed layout](doc/layout.png)

The function is specified in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the plan's review in `doc/design_review.rst`, the
three-lane floorplan in `doc/floorplan_dser3.rst` and the notes for chip
integration in `doc/integration.rst`. The tools and the step each runs are
listed in `tools/README.rst`.

## Status

Release 4.0 is in preparation and **not yet released or signed off**: the
release runs (`make signoff SIGNOFF_ARGS=--record` and `--release` on one
clean checkout, for each level) have not been made. The last release is 3.2
(commit f5ce9b5), which signs off both two-lane grades by a metal-only change
on the release 3.1 layouts; it stays buildable from its commit.

What release 4.0 holds so far:

- `CTRL[2]` `enum_kind` is part of `rtl/` (commit a72964f), with the function
  and register rules of release 3.2, and the specification, Interface,
  integration notes and model describe it in their main text.
- The RTL takes `DECODE_LANES` of 2 or 3 from the level's design file (the
  macro `DSER_DECODE_LANES`); any other count stops elaboration. With three
  lanes the window holds three beats and one ahead, the aligner forms the
  second field's end a stage ahead, so that the recurrence stays two chained
  lookups, lane 2 has its own table copy (`u_descriptor_l2w0`,
  `u_descriptor_l2w1`), each bank queue of the arena takes three writes a
  cycle in six entries, and the memory test covers 18 macros.
- With two lanes the synthesized netlist of the 4.0 RTL is proven equal to
  the RTL of release 3.2 (`make equiv-release`: that commit's RTL with its
  enum patch, from the repository's history), and both designs have the same
  12,074 registers under the same names. The check was seen to fail on the
  release 3.1 netlist, which lacks the bit; it ended there without a proof
  rather than with a counterexample.
- The locked bench and the enum kind bench pass unchanged with two lanes; the
  three-lane bench (`tb/dser3_tb.sv`, `tb/dser3_tests.svh`) is a copy of the
  locked top and test list that `make copy-check` holds to its three allowed
  differences. New benches of the project's own cover the window rule
  (`tb/dser_window_tb.sv`) and the presence read-back (`tb/dser_readback_tb.sv`).
- The three-lane level `dser3` has its RTL freeze, outline, floorplan review
  and a full layout that passes `make signoff LEVEL=dser3` on a clean
  checkout (run 53, section Three-lane derivative).
- Both two-lane grades are laid out again from the 4.0 RTL on the frozen
  outline, pins and pin order, with the spares placed again and new base
  digests and trial patches in `eco/` (run 52). Their setup at sign-off is
  +51.6 ps at 850 MHz and +36.9 ps at 1 GHz, against +33.3 and +27.1 ps in
  release 3.1, after the routed repair's aim was raised to the release's
  margin; hold is +10.6 and +11.3 ps. On clean checkouts of commit e7c0fd4
  both pass `make signoff` (SIGNOFF PASS, 28 passed, 9 of 9 own checks; run
  53, not a release run), with power 68.25 and 71.69 mW and drop at most
  0.60%, and both rebuild the final DEF digests that `eco/` records. `make
  signoff` now signs off
  the level's own final layout; the metal-only round with the trial patch is
  `make eco-signoff` under the ECO configurations.
- The 20 ps that the 1 GHz layout lost when the spares came in (release 3.1)
  is traced in run 49: it was a draw of the routing stage's repair among
  about a hundred near-critical endpoints, mostly the `wr_ready` paths into
  the drain's output registers, not the spares themselves.

`signoff/pending` is empty. Release 3.2's signed-off figures stay in section
Targets until the 4.0 release runs replace them.

### Three-lane derivative

The RTL freeze of `dser3` is the RTL of commit 45333c3; `rtl/` has changed
since only in comments. Its first synthesis had 79,852 cells and 14,384
registers (run 60), against the plan's estimate of 72,000 and the locked
ceiling of 144,000; the third lane and its window add about 16,000 cells to
the 63,773 of the two-lane netlist of the same RTL. The outline was set once
from that netlist at 53% starting utilization (11,085.9 um2 of cells,
13,372.8 um2 of macros) and does not grow: an L in a 299.808 x 187.380 um box
whose upper right 119.934 x 84.240 um is the scheduler's, 46,074.8 um2 of L.
`signoff/dser3.toml` holds the box area as a goal on `die_area_um2` (at most
56,178.1 um2). The floorplan, its review and the answers to the findings R1 to
R7 are in `doc/floorplan_dser3.rst`; its placement picture is
`doc/floorplan_dser3.png`, the routed layout `doc/layout3.png`.

![Three-lane floorplan](doc/floorplan_dser3.png)

The first full layout (run 63) passed the sign-off command in every mode on
its branch. On a clean checkout of commit e7c0fd4, with the routed repair's
aim of run 52, the whole chain gave `SIGNOFF PASS dser3: 28 passed` and
`make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed`
(run 53, not a release run). Its figures are listed below against the
850 MHz two-lane grade of release 3.2.

| figure | `dser3`, run 53, e7c0fd4 | 850 MHz, run 47, f5ce9b5 |
|---|---|---|
| cells, synthesized and placed | 79,834, 92,164 | 63,492, 71,715 |
| setup at SS, worst path | +72.4 ps, type table read into `u_decoder.alloc_pointer[11]` (estimate); +31.6 ps in run 63 | +29.9 ps |
| hold at FF, worst path | +6.8 ps, `scan_in[31]` into an arena queue register in shift | +7.5 ps |
| worst port path | +113.7 ps, `rst_n` to `wr_valid` | |
| field rate per lane | 0.970 (2.909 fields a cycle, 3 lanes; every 64-field message in 22 cycles) | 1.000 (2 lanes) |
| string bytes a cycle | 32.0 | 32.0 |
| memory test | 2,563 cycles, 19 runs with a fault in each of the 18 macros on the routed netlist | 2,563 cycles, 16 macros |
| static drop, VDD and VSS | 1.51%, 1.59% | 0.45%, 0.60% |
| starting utilization, spares counted | 53.50% | 53.55% |
| scan chains | 32 of 449 to 450 flops, each in one leg | 32 of 377 to 378 |
| port registers off the mean arrival | 20.6 ps | 12.3 ps |
| SLVT share | 2.4% | 1.0% |
| spare reach | 17.0 um | 16.5 um |
| coverage, mutants | 100.0%, 99.9%; 29 of 30, 19 of 20 | 99.9%, 99.7%; 28 of 30, 19 of 20 |
| power, workload run at TT | 77.39 mW | 68.20 mW |

In run 63 the workload power was 9.18 mW above the 850 MHz grade's, of which
6.35 mW is the specification's 3 mW for each of the two more 256x64 macros;
internal power added 2.11 mW, sequential 1.66, switching 0.80, clock 0.74,
combinational 0.42 and leakage 0.27 (run 63, section 3, where the groups
overlap as the sign-off reports them). `dser3` has no power target.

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
starts from the grade's final layout and refuses a layout whose final DEF has
another digest than the one recorded in `eco/`. It applies a patch that names
spares and connections, reroutes only the nets that the patch touches and
writes the database, DEF, netlist, parasitics and GDS; `make eco-signoff` runs
the sign-off chain under the grade's ECO configuration, whose frozen check
starts from the base final DEF. `make eco-trial` writes a grade's trial patch,
a spare inverter pair in series on a net with ample slack, and the digest of
its final DEF; both are committed in `eco/` whenever a new final layout
becomes the base. The figures above are those of the release 3.1 layouts,
whose spares release 3.2 used; the 4.0 layouts place the spares again by the
same method, and their figures come with the release runs.

### Change of release 3.2

Release 3.2 made the change below by metal only, with its RTL and gate
patches in `eco/` of commit f5ce9b5; from release 4.0 on the change is part
of `rtl/` and the patches have left the tree. The RTL change was
`eco/enum_kind_rtl.patch`, which `make eco-rtl` of that commit applies to a
copy of `rtl/`. It adds the register `ctrl_enum_kind` beside `ctrl_enable` in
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

Open before release 4.0 can be made:

- The release runs of the three levels on one clean checkout, one after the
  other, then the release bars on each, and the targets tables below from
  those runs. None has been made.
- The metal-only trial round on the 4.0 layouts passed `make eco-signoff`
  at 1 GHz (SIGNOFF PASS dser_1ghz_eco, 29 passed, 12 of 12 own checks; run
  53); at 850 MHz it has not run. `eco/` holds the patches and the digests of
  the run 52 layouts.
- The hand-off views of the 4.0 layouts of all three levels, the mask
  comparison of the trial round and the power by group of the two-lane 4.0
  layouts have not been made. The pictures `doc/layout.png`,
  `doc/layout_1ghz.png` and `doc/layout3.png` show the layouts of run 53.

Known weaknesses:

- In `dser3` lane 0's descriptor pin channel is 25.5 um from the nearest
  decoder register, over the plan's 20 um (review finding R1); its read data
  has +29.7 ps. A band of rows between lanes 0 and 2 made every figure worse
  and was taken back (run 62).
- `dser3` hold at FF is +5.9 ps, below the two-lane grade's +7.5 ps.
- The `dser3` outline holds the frozen RTL at 53.50% starting utilization; a
  larger netlist would raise it, since the outline does not grow.
- The three-lane lane check of the assertion run covers decode steps only;
  positions set after a LEN start, a skip or a string copy end are covered by
  the benches' results.
- The per-level cycle bounds of the read-back bench are measured on the RTL,
  so a legitimate change of pop timing will need them measured again.
- The router reports 324 markers of its own at the 162 notch pins of the
  two-lane outline. It blocks the area outside an L-shaped die on every
  layer, and each notch pin ends on that boundary; with the die set to its
  bounding box the same check reports none (run 14). The sign-off routing and
  DRC checks pass, and the pins stay on their edges.
- Two mutants survive in both two-lane grades and one more in `dser3`. No
  directed case reaches them under legal use at the ports, and the invariant
  that makes each one equivalent is asserted in the assertion run (Testbench,
  section 6).
- The bound assertions, among them the rule behind the two-cycle path of the
  memory test select, run only in the project's own assertion run, because
  the sign-off bench may not reach inside the design.
- A metastable register crossing is not simulated. The crossing's structure
  is held by the sign-off crossings check, and the reset and request cases by
  test=reset_reg and test=reset_core.
- Power, IR drop and SRAM path timing rest on the macros' typical views and
  on the specification's macro power figures, so they are estimates.
- Two classes of power found in the plan were not taken: holding the address
  and write data of idle macros and clock gates on idle register banks
  (`doc/power.rst`, sections 3 and 5).
- The cell count of the two-lane grades is about 63,800 at synthesis against
  the plan's 50,000 (inside the locked ceiling of 100,000). The written-word
  map and the arena bank queues make most of the difference.
- The first release runs of releases 3.0 and 3.1 each failed on a check that
  the trial layouts had not run (runs 35 and 41); every sign-off check must
  run on the candidate layouts before a release run.

## Releases

Each release is named by its commit. The verdict lines come from
`make signoff SIGNOFF_ARGS=--record` and then `signoff run signoff/NAME.toml
--release`, both on a clean checkout of that commit, for each grade
(`GRADE=1ghz` and `signoff/dser_1ghz.toml` for the 1 GHz grade). From release
3.2, `make signoff` signed off the patched layout under
`signoff/dser_eco.toml` and `signoff/dser_1ghz_eco.toml`, and the release bars
ran on those configurations; the two grades ran one after the other. From
release 4.0 on, `make signoff LEVEL=NAME` signs off each level's own final
layout. Release 4.0 has no row yet: its runs have not been made.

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

The tables below are those of release 3.2, the last release; the release
runs of 4.0 will replace them with a table for each of the three levels. The
first figures of `dser3` are in section Three-lane derivative, and the
setup and hold of the two-lane 4.0 layouts in section Status.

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
sign-off command's lock, design, bench, coverage and mutant checks of the
850 MHz level and the lock, design and bench checks of `dser3`, the
four-state simulation of the RTL, the assertion run at both lane counts, the
enum kind, window and memory test benches at both lane counts, the copy check
of the three-lane bench, the regeneration of the locked case sets, the
reading of the ECO configurations, the flow through placement of the 850 MHz
level and of `dser3`, with equivalence of each placed netlist with the RTL,
the early sign-off on each placed DEF and the floorplan, spare and pin order
checks of each, the four-state simulation of both netlists, the scan shift
simulation and its fault cases and the memory test on the 850 MHz placed
netlist, the bad case of every check of the project's own, and the synthesis
and early sign-off of the 1 GHz grade on its netlist. It closes with a line
`N passed, M failed`; on a clean clone of commit fa83107 it gave `49
passed, 0 failed` in 19 minutes. CI leaves to `make signoff` the routed layouts, the
sign-off command's layout, timing, power, drop, DRC, LVS and gate-level
checks, the scan and memory test runs on routed netlists, coverage and
mutants of `dser3`, and the metal-only round.

`make signoff LEVEL=NAME` is the whole sign-off of a level. From a clean
checkout it synthesizes the RTL at the level's lane count and runs every
layout stage, the ECOs and the GDS merge, then the sign-off command under the
level's configuration on the final database and GDS (extra arguments in
`SIGNOFF_ARGS`, for example `--record`), then 9 checks of the project's own:
the assertion run, and on the routed netlist and layout the scan shift
through all 32 chains, the four-state reset simulation, the memory test with
a fault in each macro, the floorplan, scan and signal layer targets, the SLVT
share, the clock arrival at the port registers, the spare check and the enum
kind bench. Every check runs whatever the command's verdict, prints one line
with its figure and the specification's bar, and keeps its log in
`build/final_checks*/`. The target ends with one summary line and passes only
with SIGNOFF PASS and every check passing. It runs outside CI, and took about
35 minutes a level in earlier runs. `make eco-signoff` runs the same chain on
the metal-only round of a two-lane grade (12 own checks, with the scan order
traced through the patched netlist and the round's bad cases). Two whole
sign-offs side by side took 41.8 GB of the machine's memory (run 31), so run
one at a time where memory is short.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/flow/synth/dser.v` |
| `make place`, `cts`, `route`, `final` | the layout stages, each saving a database and a DEF in `build/flow/` |
| `make timing`, `clocks`, `picture` | reports of a stage, clock arrivals by edge, the layout picture |
| `make views` | hand-off views: GDS, L-shaped LEF, Liberty (SS, FF), netlist, SPEF, SDC by mode in `build/views/` |
| `make liberty-readback`, `abstract-check` | checks of the timing views and the abstract |
| `make signoff` | the whole sign-off of a level: build to GDS, the sign-off command and the own checks |
| `make equiv-release` | the two-lane placed netlist (or `EQUIV_RELEASE_NETLIST`) against the RTL of release 3.2 |
| `make copy-check`, `cases-check` | the three-lane bench against the locked bench, and the case sets regenerated against `tests/cases/` (each with its `-bad` case) |
| `make floorplan-review` | the placement report and picture of the floorplan review (`LEVEL=dser3`) |
| `make bound-checks` | the bench runs with the assertions bound into the RTL |
| `make macro-duty`, `power-groups`, `window-power` | each macro's access duty in the workload run, the sign-off power by group, and the power of the sustained-rate window on the routed layout (`doc/power.rst`) |
| `make spares-check`, `spares-picture` | the spare clusters of the placed layout against the plan, and the picture of the final layout's clusters |
| `make eco-trial` | the grade's trial patch and the digest of its final DEF in `eco/` |
| `make eco`, `eco-margin`, `eco-signoff`, `eco-bad` | the metal-only round on the final layout (`ECO_PATCH`, default the grade's trial patch in `eco/`), the slack through a patch's nets before or after the round (`ECO_NET`, `ECO_MARGIN=round`), the sign-off command under the frozen check, and the round's bad cases (`doc/integration.rst`, section 10) |
| `make eco-views`, `eco-masks`, `eco-picture` | the hand-off views of the patched layout in `build/views_eco/`, the mask layers that the round changes against the base GDS (with `eco-masks-bad`), and the picture of the spares used and the rerouted nets |
| `LAYOUT=eco` | any final check on the patched layout |
| `make mbist-gate` | the memory test on the routed netlist, good and with a fault in each macro (`MBIST_NETLIST` for another netlist) |
| `python3 model/gen_cases.py` | the bench's inputs and expected outputs in `tests/cases/` |

`LEVEL` selects the level: `dser`, the default, `dser_1ghz` or `dser3`
(`GRADE=1ghz` still names the 1 GHz level). The constraints take the core
period and port budgets from `constraints/grade_GRADE.sdc`, and the lane
count reaches synthesis, equivalence and the simulations as the macro
`DSER_DECODE_LANES`. The 1 GHz level builds in `build/flow_1ghz/`, writes its
views to `build/views_1ghz/` and its checks to `build/final_checks_1ghz/`,
and `dser3` uses the suffix `3` in the same way (`build/flow3/`), so each
level is signed off beside the others with `make signoff LEVEL=NAME`.

Stages rerun when the content of their inputs changes. `build/` is a link to
a folder under `/var/cache` on the machines that run the flow; it is never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `dser`) |
| `macros/` | simulation models of the four SRAM macros, with the memory test's fault plusargs |
| `model/` | reference model and case generator |
| `tb/` | self-checking testbench and its three-lane copy, the benches of the enum kind bit, the window and the presence read-back, scan shift, four-state and memory test benches |
| `tests/` | generated bench cases, the bad floorplan case, the memory test run lists and the scan fault scripts |
| `constraints/` | SDC by mode (func, shift, mbist) |
| `flow/` | the layout scripts, one file a stage |
| `eco/` | the trial patches of the metal-only round and the digests of the final layouts that they are written for |
| `tools/` | tool include, synthesis script, equivalence and simulation wrappers, tool notes |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, four-state, memory test, clock report) and the power scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table and run records |
| `doc/` | specification, interface, review, integration notes, memory test, speed grade, power |
