.. ----------------------------------------------------------------------------
.. speed_grade.rst  Timing closure of the 1 GHz speed grade
.. ----------------------------------------------------------------------------

=====================================
Dunbarton-DSER 1 GHz Speed Grade
=====================================

1 Grade
=======

The 1 GHz grade is the same block as the 850 MHz grade, for an offload chip
that clocks the core faster. Function, ports, the 16 macros, the L outline of
47,478 um2 at most, the pin edges, the modes, scan and the memory test are
unchanged. So are the per-cycle rates and the two known-risk bounds of
Dunbarton-DSER Block Specification: the next-field recurrence closes in one
cycle for two scalar fields, and a length-delimited tag reaches the next
field's decode in at most four cycles, descriptor read included. Only the core
clock and the core port budgets change, as listed below.

================================ ============ ============
Target                           850 MHz      1 GHz
================================ ============ ============
``clk`` period, SS and FF        1.176 ns     1.000 ns
Ingress ``in_*``                 470 ps       400 ps
Write stream ``wr_*``            640 ps       544 ps
Completion ``done_*``            530 ps       451 ps
Crossing and asynchronous bound  1.176 ns     1.000 ns
SLVT share of the cells          35% at most  35% at most
================================ ============ ============

The register port (200 MHz), scan shift (100 MHz) and the uncertainty (35 ps
setup, 8 ps hold) are those of the 850 MHz grade. Each grade has a layout of
its own from the same RTL. One layout could serve both, since a layout that
meets 1 GHz also meets the longer period and budgets of the 850 MHz grade,
but two were kept for these reasons:

- The 850 MHz grade keeps the layout of its release. Its final DEF is the
  same file before and after the 1 GHz settings were added, so its sign-off
  stands as it was.
- The 1 GHz layout pays for its speed: synthesis at 1 GHz and repair into
  SLVT take its SLVT share from 1.5% to about 5% and its power from
  101.7 mW to about 111 mW, with more leakage at SS. A chip that runs the
  core at 850 MHz has no use for that cost. The environment variable ``DSER_GRADE`` (``850mhz``,
the default, or ``1ghz``) selects the period and budgets in the constraints of
every mode and the grade's own layout settings in every layout stage, so
synthesis, layout and the reports of one build all read one grade.

2 Paths of the released layout at 1 GHz
=======================================

The released 850 MHz layout was timed with the func constraints of the 1 GHz
grade, on its final database and extracted parasitics. It misses by 158.1 ps
with a TNS of -106.6 ns, on 2,569 endpoints of 184 registers. The register
groups fall into the classes listed below, each with the figures of its worst
path. Logic is the delay of the path's gates other than buffers, and wire is
the delay of its nets.

=============================== ======== ========= ======= ===== ======== ===================
Class, worst endpoints          Slack    Logic     Wire    Gates Distance Cause
=============================== ======== ========= ======= ===== ======== ===================
Decoder control from the field  -151 ps  880 ps    88 ps   27    11 um    logic depth
lengths (``end_limit``,
``d_valid``, ``error_code``,
``position``,
``message_fields``)
Drain ring offset and space     -157 ps  948 ps    35 ps   25    22 um    logic depth
from ``message_take``
Type table and frame stack      -158 ps  764 ps    134 ps  20    156 um   macro access across
addresses                                                                 the upper leg
Arena write address and         -147 ps  744 ps    41 ps   22    114 um   macro access, read
allocation pointer from the                                               data of the
descriptor and type table reads                                           descriptor banks
Clock-gate enables of the       -124 ps  633 ps    120 ps  20    45 um    skew, gate clocked
ingress windows                                                           95 ps ahead of its
                                                                          flops
Arena bank addresses and map    -132 ps  519 ps    93 ps   13    64 um    fan-out, 381 ps of
from the presence read-back                                               buffers
Drain skid and write registers  -57 ps   116 ps    32 ps   4     189 um   port budget, wire
behind ``wr_ready``                                                       and fan-out
=============================== ======== ========= ======= ===== ======== ===================

Every class but the last is set by the cells that synthesis chose for a
period of 1.176 ns, with 750 to 950 ps of logic on paths of 20 to 27 gates.
At 1 GHz a scan flop and the uncertainty leave about 800 ps for logic and
wire, so these paths must first be built for the shorter period. The write
stream paths lose 96 ps to the tighter budget. ``wr_ready`` has 456 ps less
the setup time to reach the skid buffer's load enables, which span 322 bits
and 190 um of the lower leg.

3 Paths of the first 1 GHz placement
====================================

Synthesized at 1 GHz with the flow of the 850 MHz grade, the block has 63,463
cells (63,041 at 850 MHz), and synthesis estimates a miss of 96 ps. After
placement and its repair, every mode meets setup with ideal clocks (func and
mbist +18.5 ps). The nearest classes are listed below.

=============================== ======== ========= ======= ===== ======== ===================
Class, worst endpoints          Slack    Logic     Wire    Gates Distance Cause
=============================== ======== ========= ======= ===== ======== ===================
``rst_n`` to ``wr_valid``       +18.5 ps 73 ps     110 ps  3     226 um   port budget, wire
                                                                          across the leg
Decoder ``end_limit``,          +23.5 ps 748 ps    64 ps   25    53 um    logic depth
``error_code``
Arena ``aw_ready``              +34.7 ps 716 ps    74 ps   20    50 um    logic depth
Type table address              +37.8 ps 627 ps    150 ps  20    200 um   macro access
Arena write address from the    +40.8 ps 598 ps    45 ps   21    108 um   macro access
descriptor read
Drain skid address behind       +58.4 ps 104 ps    48 ps   3     199 um   port budget, wire
``wr_ready``
=============================== ======== ========= ======= ===== ======== ===================

The logic classes have lost 130 to 200 ps against the released layout, so
the period is met by synthesis and repair alone at this stage. The margins are
small, and the clock tree, routing and the write stream budget take the rest.

4 Fixes
=======

The fixes are taken in the order below, the least disruptive first, and each
is judged at placement and at the clock tree in func, mbist and shift before
the layout is routed. A later fix is taken only for a class that the earlier
ones leave missed.

1. Synthesis at the 1 GHz period. Synthesis maps to LVT and RVT, as for the
   850 MHz grade. This is the fix at the cause of the logic classes.
2. Layout repair at the 1 GHz period, with the repair settings of the 850 MHz
   grade. Placement, the clock tree, global routing and the final ECO each
   repair setup and hold against the 1 GHz constraints.
3. SLVT by repair only. Timing repair may swap a cell to SLVT where a path
   misses, and synthesis maps no SLVT. The share is counted on the final
   layout over every standard cell except fill, tap and decap cells. Mapping
   SLVT in synthesis is taken only if repair leaves a logic class missed and
   the share after routing stays under 35%.
4. Floorplan and pin changes for the macro access and port classes, taken per
   grade. The type table and the frame stack would move from the notch
   toward the decoder, and the ``wr_`` pins would be spread to shorten the
   skid buffer's enable tree.
5. Register-bounded ports. Every port is already registered at the edge. A
   register on ``wr_ready`` ahead of the skid buffer would need a third skid
   entry to keep the rate, which is an RTL change.
6. A register moved or added in the RTL, only with the path report that calls
   for it. The next-field recurrence can take no register, since it must close
   in one cycle. The type table read of a nested field sits in the third cycle
   of the four-cycle bound and can take no register either. The drain's ring
   compare and the arena's presence read-back lie outside both bounds and
   could take a register. Any RTL change signs off the 850 MHz grade again.

5 Settings per grade
====================

The layout settings that differ between the grades are listed below. The
850 MHz grade keeps every setting of its release, so its layout is built as it
was.

=============================== ============ ==============================
Setting                         850 MHz      1 GHz
=============================== ============ ==============================
Synthesis and layout period     1.176 ns     1.000 ns
Threshold flavors of synthesis  LVT, RVT     LVT, RVT
Repair flavors                  LVT, RVT,    LVT, RVT, SLVT
                                SLVT
Buffers on write data shared by none         one per macro, beside its pins
macro pairs
Test trees repaired on          no           one round in the final stage
extracted wires
=============================== ============ ==============================

The descriptor table is written through the register port, and synthesis at
1 GHz drives the write data of all four descriptor banks and of the type table
from one buffer a bit. After routing, the repair buffers of those nets stood
east of lane 0 way 1, whose pins face west, so that macro no longer faced its
logic. In the 1 GHz grade each macro on a net shared by two pairs gets a
buffer of its own beside its pins before global placement, which keeps its
write data in its pin channel.

Case analysis holds ``scan_en`` and ``test_mode`` in every layout step, so
their buffer trees are repaired on estimated wires in placement and never
judged on routed wires. At 1 GHz one leaf of the scan enable tree in the
crowded ingress area read 217 ps on estimated wires and 363 ps on extracted
wires, against a limit of 320 ps. The final stage of the 1 GHz grade frees
both pins for one round of the repair on extracted wires before its usual
rounds.

6 Results
=========

The figures of the 1 GHz layouts are listed below: the first layout with the
850 MHz settings (run 25), the grade layout as the working build first read
it (run 28), and the same layout signed off from a clean checkout of the
release 2.0 commit 45cfb5e (run 31). Setup, hold, electrical and clocks are
the sign-off command's, with the 1 GHz limits and every mode at
``DSER_GRADE=1ghz``. SLVT share, cells and the floorplan check are the
project's own. The clocks check of run 28 did not finish; run 31 ran every check.

=========================== ============== ============== ==============
Figure                      Run 25         Run 28         Run 31
=========================== ============== ============== ==============
Setup slack, func and mbist +11.8 ps       +31.5 ps       +34.1 ps
Setup slack, shift          +1,442.4 ps    +1,582.1 ps    +1,573.7 ps
Hold slack, every mode (FF) +10.6 ps       +8.7 ps        +7.6 ps
Electrical                  pass           pass           pass
Clocks                      pass           not finished   pass
SLVT share                  2.8%           5.3%           4.9%
Standard cells              73,359         73,381         73,575
Floorplan check             34 of 35       35 of 35       35 of 35
=========================== ============== ============== ==============

Every timing target of the grade is met by synthesis and layout at the
1 GHz period, with no RTL, floorplan or pin change and no SLVT in synthesis,
so fixes 3 to 6 of section 4 were not needed. Run 31 differs from run 28 in
the test-tree repair of the final stage, which was committed between them.
The worst setup paths of run 31 at sign-off, at SS in func, are listed
below. Each is logic depth, as in section 3.

================================================== ===================================== ========
Start                                              End                                   Slack
================================================== ===================================== ========
``u_arena.message_release[0]``                     ``u_arena.release_ptr[11]``           +34.1 ps
``u_arena.message_release[0]``                     ``u_arena.release_ptr[9]``            +38.9 ps
``u_ingress.window1_len[64]``                      ``u_frame_ram.u_macro``               +43.1 ps
``u_ingress.window1_len[93]``                      ``u_ingress.window0_tag[1]``          +44.4 ps
``u_ingress.window1_len[64]``                      ``u_type_table.u_macro``              +45.0 ps
================================================== ===================================== ========

Worst hold, +7.6 ps at FF, is an ingress input into its skid register
(``in_data[251]`` to ``u_ingress.skid_data[251]``), as in the 850 MHz grade.
The memory test select reaches the macro pins 1,629.6 ps after its launch
(``u_arena_bank6.u_macro/wd_in[17]``, layout tool, SS), which meets the
two-cycle path with +566.5 ps but would miss one cycle; its hold at FF is
+46.2 ps (``u_frame_ram.u_macro/ce_in``).

The 850 MHz grade was not rebuilt for this work. Its settings select none of
the grade's own steps, so its flow runs the commands of its release, and its
final DEF on the release 2.0 commit (run 30) is the same file as at release
1.1.

7 Sign-off of the grade
=======================

The grade is signed off from release 2.1 on. ``make signoff GRADE=1ghz`` on
a clean checkout of 7133607 (run 33) ended::

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

and the release bars on the same checkout gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At release 2.0 (run 31) the same layout ended SIGNOFF OPEN, on one fault of
the locked bench. Its run ``test=reset_reg`` drops ``reg_rst_n`` a whole
number of core periods after a register request is presented on a
``reg_clk`` falling edge, and at a core period of exactly 1.000 ns the drop
can fall on a later falling edge. The bench's checker on that edge read
``reg_ack`` in the same time step, before the block's asynchronous clear of
the port reset had reached the pin, and reported ``reg_ack live in register
port reset`` (first at 20,321.370 ns). The same run passed at 1.001, 1.02,
1.1 and 1.176 ns. The failure also stopped the gate-level runs of
``reset_reg``, the mutant run, the coverage run and the project's assertion
run, and the release bars failed on the same items.

The bench was mended in the lock: when the checker sees ``reg_rst_n`` low at
a falling ``reg_clk`` edge, it reads ``reg_ack`` 0.05 ns later (Testbench,
section 1, and Dunbarton-DSER Design Review, finding H1). The block and the
layout did not change. In run 33 every run of the bench passes at 1.000 ns,
on the RTL and on both netlists, coverage is 99.9% of lines and 99.7% of branches, the mutants 28 of 30 and 19 of 20, and
the planted fault ``reg_ack_in_reset`` fails the bench at 6.420 ns, which
shows that the mended checker still catches ``reg_ack`` held high in reset.

Release 3.0 gave the grade a new layout, with a clock gate on each macro
clock (Dunbarton-DSER Power). It is signed off in run 36 at +40.7 ps of
setup and +9.1 ps of hold, and draws 71.7 mW in the workload run against
111.2 mW at release 2.0. The figures of sections 5 and 6 are those of the
release 2.0 layout.
