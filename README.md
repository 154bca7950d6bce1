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

Release 4.0 is commit 9fd019b. It builds and signs off three levels from one
RTL, each with `make signoff LEVEL=NAME SIGNOFF_ARGS=--record` and then
`signoff run signoff/NAME.toml --release` on one clean checkout of that
commit, the levels one after the other (runs 54, 55 and 56):

| level | `make signoff` | release bars |
|---|---|---|
| `dser` | SIGNOFF PASS dser: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser: 30 passed |
| `dser_1ghz` | SIGNOFF PASS dser_1ghz: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser_1ghz: 30 passed |
| `dser3` | SIGNOFF PASS dser3: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser3: 30 passed |

`signoff/pending` is empty, and no locked limit misstates the
requirements. Release 4.0 holds the following changes:

- `CTRL[2]` `enum_kind`, which release 3.2 added by metal on the release 3.1
  masks, is part of `rtl/`, and the specification, Interface, integration
  notes and model describe it in their main text.
- The RTL takes `DECODE_LANES` of 2 or 3 from the level's design file (the
  macro `DSER_DECODE_LANES`); any other count stops elaboration. With three
  lanes the window holds three beats and one ahead, the aligner forms the
  second field's end a stage ahead, so that the recurrence stays two chained
  lookups, lane 2 has its own table copy (`u_descriptor_l2w0`,
  `u_descriptor_l2w1`), each bank queue of the arena takes three writes a
  cycle in six entries, and the memory test covers 18 macros.
- With two lanes the synthesized netlist of the 4.0 RTL is proven equal to
  the RTL of release 3.2 (`make equiv-release`: that commit's RTL with its
  enum patch, from the repository's history). Both designs have the same
  12,074 registers under the same names, so no register needed a stand-in.
  The check was seen to fail on the release 3.1 netlist, which lacks the
  bit; it ended there without a proof rather than with a counterexample.
- Both two-lane grades are laid out again from the 4.0 RTL on the frozen
  outline, pins and pin order, with the spares placed again. Their setup
  margin at sign-off is above that of release 3.1 at both grades (table
  below). `eco/` holds the final DEF digests of these layouts and a trial
  patch for each, and the trial round passes `make eco-signoff` at both
  grades (runs 53 and 57).
- The derivative `dser3` (three lanes, 850 MHz, 18 macros) has its RTL
  freeze, its own outline and a full layout (section Three-lane derivative).
- The 20 ps that the 1 GHz layout lost when the spares came in (release 3.1)
  is traced in run 49: it was a draw of the routing stage's repair among
  about a hundred near-critical endpoints, mostly the `wr_ready` paths into
  the drain's output registers, on whose shared trunk the routing stage's
  hold repair placed two to four buffers (57 to 116 ps). In two pairs of
  layouts built from one database with and without the spares, the spares
  cost 13.0 ps in one and gained 15.2 ps in the other, and four placement
  seeds gave +18.7 ps with the spares and +16.0 ps without on average, so
  the spares themselves cost nothing measurable.

The setup and hold of the two-lane grades at sign-off are listed below for
release 3.2 (runs 47 and 48, on the patched release 3.1 layouts) and
release 4.0 (runs 54 and 55). The release asks at least the setup margin of
release 3.1, +33.3 ps at 850 MHz and +27.1 ps at 1 GHz.

| figure | 850 MHz, 3.2 | 850 MHz, 4.0 | 1 GHz, 3.2 | 1 GHz, 4.0 |
|---|---|---|---|---|
| setup at SS | +29.9 ps | +51.6 ps | +11.1 ps | +36.9 ps |
| worst setup path (4.0) | | `wr_ready` to `u_drain.wr_data[37]` | | `wr_ready` to `u_drain.wr_addr[23]` |
| hold at FF | +7.5 ps | +10.6 ps | +10.9 ps | +11.3 ps |
| power, workload run at TT | 68.20 mW | 68.25 mW | 72.32 mW | 71.69 mW |

The margin came from aiming the routed repair 30 ps past the target in both
grades and the global-route repair 20 ps past it at 850 MHz (run 52). The
release 3.2 layouts stay buildable from commit f5ce9b5, whose `make
signoff` runs the metal-only round with the gate patches; from 4.0 on `make
signoff` signs off the level's own final layout.

The layout pictures `doc/layout.png`, `doc/layout_1ghz.png` and
`doc/layout3.png` were drawn from the final layouts of run 53, whose final
DEF digests equal those of runs 54 to 56, and the spare and trial round
pictures from the same layouts rebuilt in run 57.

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
`doc/floorplan_dser3.png`, the routed layout `doc/layout3.png` and its spare
clusters `doc/spares3.png`.

![Three-lane floorplan](doc/floorplan_dser3.png)

The release figures of `dser3` are listed below beside those of the 850 MHz
two-lane grade of the same release; section Targets gives every target.

| figure | `dser3`, run 56 | `dser`, run 54 |
|---|---|---|
| cells, synthesized and placed | 79,834, 92,164 | 63,757, 72,533 |
| setup at SS, worst path | +72.4 ps, type table read (`u_type_table.u_macro/rd_out[8]`) into `u_decoder.alloc_pointer[11]`, an estimate on the macro's typical view | +51.6 ps, `wr_ready` into `u_drain.wr_data[37]` |
| hold at FF, worst path | +6.8 ps, `scan_in[31]` into an arena queue register (`u_arena.queue_data[526]`) in scan shift | +10.6 ps, `in_data[173]` into `u_ingress.port_data[173]` |
| worst port path at SS | +113.7 ps, `rst_n` to `wr_valid` | +92.5 ps, `rst_n` to `wr_valid` |
| field rate per lane | 0.970 (2.909 fields a cycle, 3 lanes; every 64-field message in 22 cycles) | 1.000 (2 lanes) |
| string bytes a cycle | 32.0 | 32.0 |
| memory test | 2,563 cycles, 19 runs on the routed netlist, a fault in each of the 18 macros | 2,563 cycles, 17 runs on the routed netlist, 16 macros |
| static drop, VDD and VSS | 1.51%, 1.59% | 0.41%, 0.60% |
| starting utilization, spares counted | 53.50% | 53.71% |
| scan chains | 32 of 449 to 450 flops, each in one leg | 32 of 377 to 378 flops |
| port registers off the mean arrival | 20.6 ps | 13.1 ps |
| SLVT share | 2.4% | 1.0% |
| spare clusters, reach | 90, 17.0 um | 74, 16.2 um |
| coverage, mutants | 100.0%, 99.9%; 29 of 30, 19 of 20 | 99.9%, 99.7%; 28 of 30, 19 of 20 |
| power, workload run at TT | 77.39 mW | 68.25 mW |

The workload power of `dser3` is 9.14 mW above that of the 850 MHz
grade. The difference by power group, as the sign-off reports the groups
(they overlap), is listed below; `dser3` has no power target.

| group (mW) | `dser3`, run 56 | `dser`, run 54 | difference |
|---|---|---|---|
| total | 77.39 | 68.25 | +9.14 |
| internal | 17.71 | 15.63 | +2.08 |
| switching | 5.31 | 4.54 | +0.77 |
| leakage | 2.37 | 2.09 | +0.29 |
| clock | 5.20 | 4.49 | +0.71 |
| sequential | 12.49 | 10.83 | +1.66 |
| combinational | 1.88 | 1.46 | +0.42 |
| macro | 57.81 | 51.46 | +6.35 |

The macro group's difference is mostly the specification's 3 mW for each of
the two more 256x64 macros, and the rest follows the third lane, its window
and the larger arena queues.

### Power by group

The sign-off power of the workload run at TT is listed below by group, before
the macro clock gates (release 2.0), with them (release 3.0), with the spare
cells and the skid change (release 3.1) and on the 4.0 layouts. The
metal-only change of release 3.2 left the totals at 68.20 and 72.32 mW (runs
47 and 48). The macro group holds the specification's fixed 46 mW for the 16
macros.

| group (mW) | 850 MHz, run 30, 45cfb5e | 850 MHz, run 37, e1c9f13 | 850 MHz, run 43, 1875822 | 850 MHz, run 54, 9fd019b | 1 GHz, run 31, 45cfb5e | 1 GHz, run 36, e1c9f13 | 1 GHz, run 42, 1875822 | 1 GHz, run 55, 9fd019b |
|---|---|---|---|---|---|---|---|---|
| total | 101.68 | 68.43 | 68.20 | 68.25 | 111.19 | 71.71 | 72.32 | 71.69 |
| internal | 49.03 | 15.84 | 15.60 | 15.63 | 57.75 | 18.33 | 18.88 | 18.27 |
| switching | 4.56 | 4.49 | 4.51 | 4.54 | 5.32 | 5.21 | 5.31 | 5.29 |
| leakage | 2.09 | 2.10 | 2.09 | 2.09 | 2.13 | 2.16 | 2.12 | 2.13 |
| clock | 4.70 | 4.81 | 4.46 | 4.49 | 5.57 | 5.53 | 5.98 | 5.31 |
| sequential | 10.67 | 10.68 | 10.83 | 10.83 | 12.55 | 12.54 | 12.75 | 12.74 |
| combinational | 1.47 | 1.47 | 1.46 | 1.46 | 1.73 | 1.76 | 1.71 | 1.74 |
| macro | 84.84 | 51.45 | 51.46 | 51.46 | 91.34 | 51.88 | 51.88 | 51.90 |

### Spare cells and metal-only changes

Each two-lane layout holds 74 clusters of spare cells, 62 on a staggered grid
of 27.5 um and 12 more in the densest logic; `dser3` holds 90, 75 on the
grid and 15 more (`doc/spares.png`, `doc/spares_1ghz.png`,
`doc/spares3.png`). Every cluster holds the cells below, all RVT, with its
inputs tied low and its outputs open. The spare flops are clocked by the
`clk` tree and are not on the scan chains until a patch stitches one in
(`doc/eco.rst`, section 6). The figures come from the spare check of `make
signoff` in the release 4.0 runs 54 (850 MHz), 55 (1 GHz) and 56 (`dser3`),
commit 9fd019b.

| kind | cell | per cluster | two-lane layout | `dser3` |
|---|---|---|---|---|
| inv | INVx2 | 2 | 148 | 180 |
| buf | BUFx2 | 2 | 148 | 180 |
| nand2 | NAND2x1 | 2 | 148 | 180 |
| nor2 | NOR2x1 | 2 | 148 | 180 |
| ao22 | AO22x1 | 1 | 74 | 90 |
| oa22 | OA22x2 | 1 | 74 | 90 |
| xor2 | XOR2x1 | 1 | 74 | 90 |
| flop | SDFHx1 | 2 | 148 | 180 |
| icg | ICGx1 | 1 | 74 | 90 |
| tielo, tiehi | TIELOx1, TIEHIx1 | 1 each | 74 each | 90 each |

The spare figures of each level are listed below.

| figure | plan | 850 MHz, run 54 | 1 GHz, run 55 | `dser3`, run 56 |
|---|---|---|---|---|
| spare and tie cells | 1 to 3% of placed cells | 1,184 (1.63%) | 1,184 (1.61%) | 1,440 (1.56%) |
| largest distance from a logic cell to a spare of each kind | 20 um | 16.2 um (icg); inv 16.0, buf 15.9, nand2 15.8, nor2 15.8, ao22 15.9, oa22 16.1, xor2 16.0, flop 16.0 | 16.5 um (xor2); inv 15.9, buf 15.9, nand2 15.9, nor2 16.0, ao22 15.9, oa22 16.2, flop 16.2, icg 16.3 | 17.0 um (icg); inv 16.2, buf 16.0, nand2 16.6, nor2 15.8, ao22 16.6, oa22 16.3, xor2 16.5, flop 16.9 |
| spare area | | 158.6 um2 | 158.6 um2 | 192.9 um2 |
| starting utilization, spares counted | 53% +- 1 | 53.71% | 53.65% | 53.50% |

`make eco` is the metal-only round (`doc/integration.rst`, section 10). It
starts from the grade's final layout and refuses a layout whose final DEF has
another digest than the one recorded in `eco/`. It applies a patch that names
spares and connections, reroutes only the nets that the patch touches and
writes the database, DEF, netlist, parasitics and GDS; `make eco-signoff` runs
the sign-off chain under the grade's ECO configuration, whose frozen check
starts from the base final DEF. `make eco-trial` writes a grade's trial patch,
a spare inverter pair in series on a net with ample slack, and the digest of
its final DEF; both are committed in `eco/` whenever a new final layout
becomes the base. The digests in `eco/` are those of the 4.0 layouts
(`093dc41b...` at 850 MHz, `e8868e4b...` at 1 GHz), which the release runs
54 and 55 rebuilt exactly, and the trial round on them is listed below.

| figure | 850 MHz, run 57 | 1 GHz, run 53 |
|---|---|---|
| verdict | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks | SIGNOFF PASS dser_1ghz_eco: 29 passed (lock not applicable outside the repository); 12 of 12 own checks |
| base layout, final DEF digest | run 54, `093dc41b...` | the run 55 layout, `e8868e4b...` |
| spares in use | `spare_34_inv_0`, `spare_34_inv_1` | `spare_08_inv_0`, `spare_08_inv_1` |
| nets touched | 4 (goal at most 14) | 4 |
| cells added, removed, resized, moved (goal 0) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| slack through the trial nets, setup at SS and hold at FF (layout tool) | +615.1 ps, +60.2 ps | +441.1 ps, +57.2 ps |
| block setup and hold after the round | +51.6 ps, +10.6 ps | +36.9 ps, +11.3 ps |
| largest distance to an unused spare after the round | 18.8 um (inv), within the plan | 25.3 um (inv), listed beyond the plan's 20 um |
| mask layers changed (`make eco-masks`, run 57) | M2, M3, V1, V2 (4 of 51); base layers, cells and placements unchanged | M2 to M4, V1 to V3 (6 of 51); base layers, cells and placements unchanged |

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

No item of release 4.0 is open: `signoff/pending` is empty, and every level
passed `make signoff` and the release bars. The following were not run on
the 4.0 layouts:

- The power of the sustained-rate window (`make window-power`), last
  measured on the release 3.0 layouts.
- The hand-off views of the trial round's patched layouts (`make
  eco-views`); the views of the released layouts were written and checked
  (run 57).
- The 1 GHz trial round's sign-off ran on the same layout (same final DEF
  digest) in run 53, on a checkout apart from the locked files, so its lock
  check was not applicable; it was not run again in run 57.
- A metal-only round of `dser3`. Its layout has 90 spare clusters, but no
  trial patch, base digest or ECO configuration has been written for it.

Known weaknesses:

- In `dser3` lane 0's descriptor pin channel is 25.5 um from the nearest
  decoder register, over the plan's 20 um (review finding R1); its read data
  has +29.7 ps. A band of rows between lanes 0 and 2 made every figure worse
  and was taken back (run 62).
- `dser3` hold at FF is +6.8 ps (`scan_in[31]` into an arena queue register
  in scan shift), below the two-lane grades' +10.6 and +11.3 ps. A chip that
  times the block flat may find hold inside it a few ps worse than alone.
- The `dser3` outline holds the frozen RTL at 53.50% starting utilization; a
  larger netlist would raise it, since the outline does not grow.
- Under the release bars the mutant check of `dser3` judges with the bench
  copy alone, and control mutant 108 (the written-word compare of a queued
  presence write in `arena_writer` stuck at 1) then survives: 18 of 20
  control mutants against 19 of 20 in `make signoff` (bar 14). The project's
  read-back bench (`tb/dser_readback_tb.sv`) catches it, but the bench copy
  may differ from the locked bench only in its three allowed lines.
- Three mutants survive at both two-lane grades (19, the reset
  synchronizer's first stage stuck at 1, 29, one bit of the decoder's tag
  window stuck at 0, and 92, the ring base write's condition inverted), and
  19 and 92 in `dser3`. No directed case reaches them under legal use at the
  ports, and the invariant that makes each one equivalent is asserted in the
  assertion run (Testbench, section 6).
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
- The pin order check of commit 9fd019b compares the listing's comment line,
  which names the stage's folder, so it fails on the 1 GHz level's listing
  although every pin line is equal (run 57). Commit 9cc109d compares the pin
  lines only; the 850 MHz and `dser3` listings pass either way.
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
  the plan's 50,000 (inside the locked ceiling of 100,000), and that of
  `dser3` 79,834 against the plan's 72,000. The written-word map and the
  arena bank queues make most of the difference.
- The first release runs of releases 3.0 and 3.1 each failed on a check that
  the trial layouts had not run (runs 35 and 41). Before release 4.0 every
  check ran on the candidate layouts (run 53), and the release bars of
  `dser3` ran on its candidate layout in a probe beside run 54.

## Releases

Each release is named by its commit. The verdict lines come from
`make signoff SIGNOFF_ARGS=--record` and then `signoff run signoff/NAME.toml
--release`, both on a clean checkout of that commit, for each grade
(`GRADE=1ghz` and `signoff/dser_1ghz.toml` for the 1 GHz grade). From release
3.2, `make signoff` signed off the patched layout under
`signoff/dser_eco.toml` and `signoff/dser_1ghz_eco.toml`, and the release bars
ran on those configurations; the two grades ran one after the other. From
release 4.0 on, `make signoff LEVEL=NAME` signs off each level's own final
layout, and the three levels run one after the other on one checkout.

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
| 4.0 | 850 MHz (`dser`) | 9fd019b | 2026-12-25 | SIGNOFF PASS dser: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser: 30 passed | run 54 |
| 4.0 | 1 GHz (`dser_1ghz`) | 9fd019b | 2026-12-25 | SIGNOFF PASS dser_1ghz: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser_1ghz: 30 passed | run 55 |
| 4.0 | three lanes (`dser3`) | 9fd019b | 2026-12-25 | SIGNOFF PASS dser3: 29 passed; 9 of 9 own checks | SIGNOFF PASS dser3: 30 passed | run 56 |

The 1 GHz grade was not signed off at release 2.0, since only SIGNOFF PASS
is; it is signed off from release 2.1 on. A
tag `v1.0` was set on the machine of that run but is not part of the
repository, so the commit is the release's name. The hand-off views are
described in `doc/integration.rst` (Dunbarton-DSER Integration Notes,
section 9 for the 1 GHz grade and `dser3`), the memory test in
`doc/memory_test.rst` and the pin order in `doc/pin_order.txt` and, for
`dser3`, `doc/pin_order_dser3.txt`.

## Targets

The figures below come from the release 4.0 runs on one clean checkout of
commit 9fd019b: run 54 (850 MHz), run 55 (1 GHz) and run 56 (`dser3`), each
`make signoff SIGNOFF_ARGS=--record`. The memory test select figures come
from the layout tool on the same layouts, rebuilt on a second clean checkout
of the same commit (run 57). `runs/` holds each run's record. Setup is at SS
(0.63 V, 100 C) with 5% OCV, hold at FF. SRAM paths, power and drop rest on
the macros' typical views and are estimates.

### 850 MHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +51.6 ps (+33.3 ps in release 3.1, +29.9 ps in release 3.2) | run 54, commit 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,031.8 ps setup, +62.8 ps hold (layout tool) | run 57, commit 9fd019b |
| scan shift, setup | 100 MHz | +1,492.6 ps | run 54, commit 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +10.6 ps | run 54, commit 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 54, commit 9fd019b |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack); worst port path +92.5 ps | run 54, commit 9fd019b |
| port registers off the mean arrival | within 30 ps | 13.1 ps (own check), 13.3 ps (sign-off) | run 54, commit 9fd019b |
| SLVT share | at most 35% of cells | 1.0% (750 of 72,533) | run 54, commit 9fd019b |
| starting utilization | 53%, spares counted | 53.71% | run 54, commit 9fd019b |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 54, commit 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 54, commit 9fd019b |
| static IR drop | 3% per rail | VDD 0.41%, VSS 0.60% | run 54, commit 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 54, commit 9fd019b |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 54, commit 9fd019b |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 54, commit 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 54, commit 9fd019b |
| cells | planned 50,000, at most 100,000 | 63,757 synthesized, 72,533 placed | run 54, commit 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.2 um | run 54, commit 9fd019b |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_eco: 30 passed; 12 of 12 own checks; 0 cells changed, 4 nets touched, M2, M3, V1 and V2 redrawn | run 57, commit 9fd019b |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 54, commit 9fd019b |
| power, workload run at TT | at most 76.0 mW | 68.25 mW (51.46 mW SRAMs, estimate) | run 54, commit 9fd019b |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 54, commit 9fd019b |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 54, commit 9fd019b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 54, commit 9fd019b |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 54, commit 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 54, commit 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 54, commit 9fd019b |

### 1 GHz grade (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 1 GHz at SS | +36.9 ps (+27.1 ps in release 3.1, +11.1 ps in release 3.2) | run 55, commit 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +878.2 ps setup, +39.5 ps hold (layout tool) | run 57, commit 9fd019b |
| scan shift, setup | 100 MHz | +1,453.3 ps | run 55, commit 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +11.3 ps | run 55, commit 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.000 ns bounds pass | run 55, commit 9fd019b |
| port budgets | ingress 400 ps, write 544 ps, completion 451 ps, register port 2.5 ns | met (sdc, constrained, slack); worst port path +59.2 ps | run 55, commit 9fd019b |
| port registers off the mean arrival | within 30 ps | 15.8 ps (own check), 16.4 ps (sign-off) | run 55, commit 9fd019b |
| SLVT share | at most 35% of cells | 5.2% (3,826 of 73,369) | run 55, commit 9fd019b |
| starting utilization | 53%, spares counted | 53.65% | run 55, commit 9fd019b |
| outline | at most 47,478 um2, never grows | 47,477.6 um2, frozen | run 55, commit 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 55, commit 9fd019b |
| static IR drop | 3% per rail | VDD 0.64%, VSS 0.60% | run 55, commit 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 377 to 378, each in one leg | run 55, commit 9fd019b |
| memory test | all macros within 8,000 cycles | 2,563 cycles; 17 of 17 runs on the routed netlist, through the macro clock gates | run 55, commit 9fd019b |
| field rate per lane | at least 1.0 | 1.000 (2.0 fields a cycle, 2 lanes) | run 55, commit 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 55, commit 9fd019b |
| cells | planned 50,000, at most 100,000 | 62,968 synthesized, 73,369 placed | run 55, commit 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 74 clusters, 1,184 cells, largest distance 16.5 um | run 55, commit 9fd019b |
| metal-only trial round | sign-off of the round on the released layout | SIGNOFF PASS dser_1ghz_eco: 29 passed; 12 of 12 own checks (same layout digest) | run 53, commit e7c0fd4 |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 55, commit 9fd019b |
| power, workload run at TT | at most 83.0 mW | 71.69 mW (51.90 mW SRAMs, estimate) | run 55, commit 9fd019b |
| locked bench, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 55, commit 9fd019b |
| coverage | 90% lines and branches | 99.9%, 99.7% | run 55, commit 9fd019b |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | run 55, commit 9fd019b |
| enum kind bench | every run passes on the RTL and the routed netlist | 3 of 3 runs on the routed netlist, 2.000 enum fields a cycle | run 55, commit 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 44 select changes | run 55, commit 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 55, commit 9fd019b |

### Three-lane derivative `dser3` (signed off)

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup, func and mbist | 850 MHz at SS | +72.4 ps, type table read into `u_decoder.alloc_pointer[11]` (estimate) | run 56, commit 9fd019b |
| memory test select into the macros and their gates, mbist | two-cycle path | +1,059.3 ps setup, +46.2 ps hold (layout tool) | run 57, commit 9fd019b |
| scan shift, setup | 100 MHz | +1,540.0 ps | run 56, commit 9fd019b |
| hold, every mode | at FF, 8 ps uncertainty | +6.8 ps | run 56, commit 9fd019b |
| register port | 200 MHz, asynchronous | crossings and 1.176 ns bounds pass | run 56, commit 9fd019b |
| port budgets | ingress 470 ps, write 640 ps, completion 530 ps, register port 2.5 ns | met (sdc, constrained, slack); worst port path +113.7 ps | run 56, commit 9fd019b |
| port registers off the mean arrival | within 30 ps | 20.6 ps (own check), 19.3 ps (sign-off) | run 56, commit 9fd019b |
| SLVT share | at most 35% of cells | 2.4% (2,207 of 92,164) | run 56, commit 9fd019b |
| starting utilization | 53%, spares counted | 53.50% | run 56, commit 9fd019b |
| outline | an L with a 1.6:1 box and the scheduler's corner (40% of the width, 45% of the height), set at the RTL freeze, never grown; goal on the box at most 56,178.1 um2 | L in a 299.808 x 187.380 um box (1.600:1), notch 119.934 x 84.240 um (40.0%, 45.0%), box 56,178.0 um2, L 46,074.8 um2; 36 of 36 floorplan figures | run 56, commit 9fd019b |
| signal layers | M1 to M7 | M2 to M7, none above | run 56, commit 9fd019b |
| static IR drop | 3% per rail | VDD 1.51%, VSS 1.59% | run 56, commit 9fd019b |
| scan chains | 32, within 10 flops, one leg each | 32 of 449 to 450, each in one leg | run 56, commit 9fd019b |
| memory test | all 18 macros within 8,000 cycles | 2,563 cycles; 19 of 19 runs on the routed netlist (a fault in each of the 18 macros), through the macro clock gates | run 56, commit 9fd019b |
| field rate per lane | at least 0.969 (three fields a cycle) | 0.970 (2.909 fields a cycle) | run 56, commit 9fd019b |
| decode lanes reported | 3 | 3 | run 56, commit 9fd019b |
| string bytes per cycle | at least 32 | 32.0 | run 56, commit 9fd019b |
| cells | planned 72,000, at most 144,000 | 79,834 synthesized (79,852 at the freeze, run 60), 92,164 placed | run 56, commit 9fd019b |
| spare cells | plan: a spare of each kind within 20 um of every logic cell | 90 clusters, 1,440 cells, largest distance 17.0 um | run 56, commit 9fd019b |
| pin edges and order | the ports of the two-lane levels on the same edges, in the same order | 825 pins, equal to `doc/pin_order_dser3.txt` | run 57, commit 9fd019b |
| DRC, LVS | no error beyond a stock block's | 0 beyond stock, 3 of 3 and 7 of 7 | run 56, commit 9fd019b |
| power, workload run at TT | no target | 77.39 mW (57.81 mW SRAMs, estimate) | run 56, commit 9fd019b |
| locked bench copy, gate-level runs | every run passes | 14 of 14 bench items, 20 of 20 gate-level runs | run 56, commit 9fd019b |
| coverage | 90% lines and branches | 100.0%, 99.9% | run 56, commit 9fd019b |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; under the release bars 29 of 30, 18 of 20 (section Open items) | run 56, commit 9fd019b |
| enum kind bench | every run passes, kind cases in every lane | 3 of 3 runs on the routed netlist, kind cases in all 3 lanes, 2.909 enum fields a cycle | run 56, commit 9fd019b |
| assertion run | every check holds | 16 of 16 runs of 4 benches, 48 select changes | run 56, commit 9fd019b |
| planted fault of the reset checker | the bench fails on it | caught at 6.420 ns | run 56, commit 9fd019b |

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
`N passed, M failed`; on a clean clone of commit 171e1fb it gave `49
passed, 0 failed` in 25 minutes, beside a sign-off run. CI leaves to `make signoff` the routed layouts, the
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
with SIGNOFF PASS and every check passing. It runs outside CI, and took 30
minutes at 850 MHz, 31 at 1 GHz and 43 for `dser3` in the release runs 54 to
56, with up to 12.3 GB in one process. `make eco-signoff` runs the same chain on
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
