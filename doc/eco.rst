.. ----------------------------------------------------------------------------
.. eco.rst  Spare cells and the metal-only change
.. ----------------------------------------------------------------------------

=======================
Dunbarton-DSER ECO Plan
=======================

1 Purpose
=========

Dunbarton-DSER carries spare cells so that a fault found after the masks are
made can be mended by a change of metal and vias alone. The base layers (well,
diffusion, gate, local interconnect and the cells' own first metal) stay as
they were released, and only the routing layers from the first via up are
drawn again. This document gives the changes that the spares are sized for,
the spare mix and its distribution, how the spares survive the flow, and how a
metal-only round is made and signed off.

2 Changes after tape-out
========================

The changes that a block of this kind meets after tape-out are listed below
with the spares that each one takes.

==================== =============================================== ==========================
Change               Example                                         Spares
==================== =============================================== ==========================
control fix          a handshake or state term that misses a case    NAND2, NOR2, AO22, OA22,
                     (an extra condition on a valid or a stall)      inverter
datapath bit         a wrong bit in a select, compare or count       XOR2, AO22 as a 2:1 select,
                                                                     inverter
register field       a new control bit, or a bit with another reset  flop, AO22 as load select,
                     value                                           NOR2 for the reset term
new flop             one more pipeline stage on a late signal        flop, buffer
hold or slew fix     a short path or a weak long net                 buffer, inverter pair
clock enable         a register group that must stop in a mode       clock gate
==================== =============================================== ==========================

A change that needs more than a few cells on one path, or new memory, is not
a metal-only change and goes into the next full release.

3 Spare mix
===========

A spare cluster holds the 16 cells below. All are of the RVT flavour, which
leaks least among the flavours that the design uses, and the flop is the
design's own register cell, so a spare flop can take the place of any
register's timing.

=========== ===================== ===== =========================================
Kind        Cell                  Count Use
=========== ===================== ===== =========================================
inv         ``INVx2``             2     inversion, inverter pair as a delay
buf         ``BUFx2``             2     hold and slew repair, fanout split
nand2       ``NAND2x1``           2     control terms
nor2        ``NOR2x1``            2     control terms, synchronous reset
ao22        ``AO22x1``            1     2:1 select, load enable of a flop
oa22        ``OA22x2``            1     product of sums
xor2        ``XOR2x1``            1     parity, compare, bit inversion
flop        ``SDFHx1``            2     new register bit or pipeline stage
icg         ``ICGx1``             1     clock gate of a new register group
tielo       ``TIELOx1``           1     low tie of every spare input
tiehi       ``TIEHIx1``           1     high level for a patch
=========== ===================== ===== =========================================

4 Count and distribution
========================

Blocks commonly keep 1 to 3% of their placed standard cells as spares. Most
changes after tape-out in a design of this size take fewer than ten gates,
and the spares are meant for several such changes spread over the block, not
for one large one, so the plan takes the low end of that range, about 1.5%
of the 71,493 placed cells of release 3.0 at 850 MHz. The spares are RVT and
small, so the area and leakage that they cost are a fraction of a percent of
the block's.

The clusters are placed over the standard-cell area of both legs of the L,
never over a macro, its 2 um halo or the notch. A staggered grid, every
other row shifted by half a pitch, sets the spacing. Its pitch is the largest
one, searched down from 32 um in steps of 0.5 um, that brings every logic cell
within 17 um of a cluster centre. That leaves 3 um of the 20 um reach for the
cluster's own extent and its move in legalization. One further cluster for
every five on the grid goes into the densest tile of globally placed logic
between grid points. The distribution reads only the geometry of the core and
the density of the placed logic, never a net or a path, since the changes
that the spares serve are not yet known. The same algorithm and settings are
used in both grades, and they give the figures below on the final layouts of
release 3.1 (runs 42 and 43).

============================== ================= =================
Figure                         850 MHz           1 GHz
============================== ================= =================
grid pitch                     27.5 um           27.5 um
clusters (grid and extra)      74 (62 and 12)    74 (62 and 12)
spare and tie cells            1,184             1,184
share of placed cells          1.65%             1.61%
spare area                     158.6 um2         158.6 um2
starting utilization           53.55%            53.81%
largest distance to a spare    16.5 um (nor2)    16.5 um (icg)
============================== ================= =================

Each kind has 74 or 148 cells (74 of each single kind and tie, 148 of each
pair). The starting utilization counts the spares and stays within the
floorplan's 53% +- 1. The spare area is 0.4 points of utilization. Its
leakage and the clock power of the 148 spare flops are included in the
sign-off power of runs 42 and 43.

5 Survival through the flow
===========================

The spares are created by the layout stage ``7_spares``, after the scan
chains are stitched and before detailed placement, so that detailed placement
legalizes them with the logic around them. Every spare is named
``spare_NN_KIND_I``, where ``NN`` is the two-digit cluster number, ``KIND``
the kind in section 3 and ``I`` the index in the cluster. The ties are
``spare_NN_tielo`` and ``spare_NN_tiehi``, and they drive the nets
``spare_NN_lo`` and ``spare_NN_hi``.

Every logic input of a spare is tied low through its cluster's
``spare_NN_lo`` net, and every output is left open. The gates, the ties and
the tie nets are marked dont-touch, so that timing repair, resizing, buffering
and the routed ECO stages leave them as they were placed. The flops are left
free, because the clock tree builder stops on a dont-touch register. Nothing
else in the flow removes a cell that has no load. Fill is inserted around the
spares in the final stage, and the spare check in section 7 counts every spare
and its ties on the final layout of every run.

6 Clocking and scan of the spare flops
======================================

The spare flops are clocked by the core clock ``clk`` from the clock tree,
which balances them with the registers around them. A patch that takes a
spare flop into use then needs no change to a clock net, and the new register
is clocked within the skew of its neighbours, without a new leaf or a new
branch. The cost is the clock power of 148 flop clock pins and the
leaf buffers that reach them, included in the sign-off power that
section 4 refers to.

The spare flops are not on the scan chains. A chain through the spares would
lengthen the chains, move their balance and bring shift hold repairs between
clusters, all for registers that hold a constant. A spare flop that a patch
takes into use is stitched by the same patch into the chain of its leg,
between two neighbours on its clock leaf, with its ``SE`` on their scan enable
net (section 10.4). Where shift timing or the balance does not allow that, the
flop stays unscanned and the patch's plan lists it. The spare clock gate has its
clock input tied low, since a gate fed from the tree would add a clocked cell
to every cluster for a change that is rare. A patch that uses it connects its
clock input to the leaf clock net nearest to the registers that it gates.

7 Spare check
=============

``make spares-check`` (placed layout) and ``make final-spares-check`` (final
layout, one of the own checks of ``make signoff-base``) read the layout's DEF
and check that:

* every cluster holds the mix of section 3, with the cells unresized and
  where placement left them;
* every spare input is on its cluster's tie net, every spare output is open,
  and each tie net holds its own cluster's cells alone;
* every spare flop is clocked from ``clk``;
* every logic cell has a spare of each kind within the distance given in
  section 4, measured between cell centres.

On the layout of a metal-only round the check also reads the round's patch.
A spare is in use when the patch connects one of its pins to a net other than
its cluster's tie nets. The spares in use are exempt from the tie and open
rules, and every other spare must still be tied and open. A spare that the
layout shows in use but the patch does not name therefore fails the check,
and so does a spare that the patch names but the layout leaves tied. A pin
that the patch connects to a tie net is allowed on that net. The check
reports the unused spares of each kind and measures the distance to them
alone. When a cluster's only cells of a kind are used, the largest distance
to that kind can exceed 20 um. The figure is then listed on the check's last
line and does not fail it, because the reach is a rule of the spare placement
and the round cannot move a cell. The final layout as released is still held
to 20 um.

The figures below are those of the 850 MHz grade, on the final layout and on
the trial round, which uses both inverters of cluster 29.

================================= ================== ==================
Figure                            Final layout       Trial round
================================= ================== ==================
spares in use                     none               2 (inv)
inverters unused                  148 of 148         146 of 148
largest distance to an inverter   16.4 um            21.1 um, listed
largest distance, other kinds     16.5 um (nor2)     16.5 um (nor2)
================================= ================== ==================

``make spares-check-bad`` removes one whole cluster from a copy of the placed
layout. ``make spares-check-eco-bad`` makes two copies of the round: its patch
without the statements of the first spare that it uses, and its DEF with one
input of an unused spare (``spare_00_nand2_0/A``) taken off the tie net. Each
target passes only when the check fails on every copy.

8 Metal-only round
==================

A metal-only round starts from a grade's final database of a release, which
``make final`` rebuilds from the release commit. ``make eco`` first compares
the digest of the rebuilt final DEF with the one recorded in
``eco/base_850mhz.sha256`` or ``eco/base_1ghz.sha256`` and stops if they
differ, since a patch is only valid on the layout that was taped out.

A patch file names spares and connections only. It can connect an instance
pin to a net, disconnect a pin and create a net, and it never adds, removes,
resizes or moves a cell, so the fill stays too. The round applies the patch to
the database, destroys the wires of every net that the patch touches, routes
those nets again incrementally, and writes the DEF, the GDS and the netlist
into ``build/eco`` (``build/eco_1ghz`` for the 1 GHz grade). The router may
also move the wires of neighbouring nets while it clears its rule violations,
and the frozen check reports every net rerouted.

The round is signed off under ``signoff/dser_eco.toml`` or
``signoff/dser_1ghz_eco.toml``. These hold the grade's limits, modes and goals
and a frozen table whose start is the grade's release database. The frozen
check keeps the base layers (the same cells in the same places, fill
included), the pins, their order and the outline, and it reports the cells
added, removed, resized and moved and the nets rerouted. A functional patch
also needs the changed RTL, resynthesized, as the reference of the
equivalence check, and the bench run on the patched netlist.

9 Sign-off of the round
=======================

``make signoff`` signs off the metal-only round as one chain, in the order
below. ``make signoff GRADE=1ghz`` does the same for the 1 GHz grade.

1. The grade's final layout, rebuilt from the release's scripts.
2. The digest check and the round (``make eco``), which writes ``eco.odb``,
   ``eco.def``, ``eco.v``, ``eco.spef`` and ``eco.gds`` in ``build/eco``
   (``build/eco_1ghz``).
3. The changed RTL copy in ``build/eco_rtl/rtl`` and its synthesis.
4. The sign-off command under the round's configuration, with the arguments
   in ``SIGNOFF_ARGS`` (``--record`` for a release run).
5. The project's own checks in section 9.2, on the changed RTL and on the
   patched netlist and layout.

The command's output, its verdict and a log of each check are kept in
``build/final_checks_eco`` (``build/final_checks_eco_1ghz``). Every check
runs whatever the verdict, and a check that cannot run fails. The target
ends with the line ``make signoff: SIGNOFF PASS from the command, N of M own
checks passed`` and passes only with SIGNOFF PASS and every check passed.
``make signoff-base`` signs off the final layout as released, under the
grade's own configuration and with its eight own checks in
``build/final_checks``. Any check of the final layout runs alone on the round
with ``LAYOUT=eco`` (for example ``make final-spares-check LAYOUT=eco``).

9.1 Scan order
--------------

A patch that takes a spare flop as a new register stitches it into the chain
of its leg by metal, between two neighbouring flops: its scan input on the
first flop's ``QN`` net, its own ``QN`` net to the second flop's scan input,
and its scan enable on the scan enable tree. The patched chain is then one
flop longer than in ``scan_chains.txt`` of the final layout.

The order of the round is traced through the patched netlist from each
``scan_in`` port to its ``scan_out`` port, through the buffers and inverter
pairs that repair added, and written to ``build/eco/scan_chains.txt``. The
trace fails unless every chain keeps its base order apart from the spare
flops that the patch stitches (those whose scan input the patch connects to
a net other than their ties), every such flop is on a chain, each link holds
an even number of inverters and each stitched flop's scan enable comes from
``scan_en``. A failed trace writes no order, so that the scan shift and the
floorplan check, which read it, fail as well. ``make scan-order-bad`` passes
only when the trace fails on three copies of the round: two flops of chain 3
exchanged (which a shift simulation alone would pass), chain 5 cut at its
flop 100, and a patch that stitches a spare flop that the netlist does not
hold.

9.2 Own checks
--------------

The own checks of the round are listed below in the order in which they run.
Each target prints one line with its figure against the specification's
target.

===================== ================================ =====================================
Target                Reads                            Passes when
===================== ================================ =====================================
bound-checks          changed RTL copy                 every bench run holds the bound
                                                       assertions
xprop-rtl             changed RTL copy                 no control output is unknown after
                                                       reset
final-scan-order      patched netlist, patch           the trace of section 9.1 holds
final-scan-shift      patched netlist, traced order    all 32 chains shift
final-xprop           patched netlist                  no control output is unknown after
                                                       reset
final-mbist-gate      patched netlist                  every macro's fault is reported
final-floorplan-check patched DEF, traced order        floorplan and scan targets, chains
                                                       balanced and each in one leg
final-slvt-check      patched DEF                      SLVT share within its limit
final-port-clocks     round's database and parasitics  port registers within the window of
                                                       the mean arrival
final-spares-check    patched DEF, patch               section 7
final-enum-sim        patched netlist                  the test of ``CTRL[2]`` passes at
                                                       gate level
final-eco-bad         ``tests/cases/eco_bad``          the round refuses another layout's
                                                       digest and every bad patch
===================== ================================ =====================================

The assertion run and the four-state simulation of the RTL take their RTL
folder as an argument, so that the round checks the changed copy and not the
released RTL:

* ``scripts/bound_checks_sim.sh --rtl build/eco_rtl/rtl OUT_DIR``
* ``scripts/xprop_sim.sh build/eco_rtl/rtl OUT_DIR``

The test of the new function is ``scripts/enum_sim.sh NETLIST OUT_DIR``.
Until that script is in the repository, ``final-enum-sim`` fails as a check
that cannot run.

10 Change of release 3.2
========================

Release 3.2 adds ``CTRL[2]`` (``enum_kind``), which lets descriptor kind 6
decode as kind 0 on wire type 0 (Dunbarton-DSER Block Specification, kinds and
register map). The RTL change is ``eco/enum_kind_rtl.patch``. It is made on
the release 3.1 layouts of both grades by the gate patches
``eco/enum_kind_850mhz.patch`` and ``eco/enum_kind_1ghz.patch``, which use
spares alone.

From release 4.0 on the change is part of ``rtl/``, and the release 4.0
layouts are made from that RTL on every layer, base layers included. The RTL patch applies to the release
3.1 RTL and the gate patches to the release 3.1 layouts, so this section and
the three patches describe release 3.2 as it is built from its commit
(f5ce9b5).

10.1 Gate form
--------------

The change takes the same four parts in both grades:

* the register: a spare flop on the ``clk`` tree, whose next state is the
  load value (``core_wdata[2]`` out of reset) when the select of
  ``CTRL.enable`` is high and its own value otherwise, so that it loads with
  exactly the writes that load ``CTRL.enable``. The flop's ``QN`` gives the
  complement, and a spare inverter the value itself;
* the read-back: the complement of read data bit 2 ahead of
  ``core_rdata[2]`` is ANDed with the complement of (``CTRL`` read and bit
  set);
* the kind check of each decode lane: the net that carries ``kind_ok`` or its
  complement is replaced by the same function ORed with kind 6 on wire type 0
  while the bit is set. Where synthesis shared a factor of the check with
  another gate (lane 1 at 1 GHz, whose kind error is an OA211 on the check's
  inputs), the term goes into that shared AND input instead. The kind bits of the hit way arrive from the
  descriptor banks late in the cycle, so the term is built as two NAND2 gates
  (bits 2 and 1, and bit 0 clear with the wire type and bit term) and one
  OA22 or AO22 next to the kind check, while the wire type and bit term, which
  comes from registers, is built in a cluster beside the wire type register;
* at 850 MHz, the frame push select of lane 0. Synthesis decoded the push of
  a LEN field (passing kind other than 4) as bit 0 set or bit 2 clear, which
  holds only for the kinds that passed before. Kind 6 with the term is added
  to it, so that the patched netlist equals the changed RTL in every state,
  although a LEN field never has wire type 0.

10.2 Patch points and margins
-----------------------------

The margins below were taken with ``make eco-margin`` on the final layouts of
release 3.1, in func at SS (setup) and FF (hold). mbist gives the same figures
on these nets, and shift has no setup path below 8.9 ns and the same hold.

========= ============================== ================= ========= =========
Grade     Point                          Net               Setup SS  Hold FF
========= ============================== ================= ========= =========
850 MHz   lane 0 kind check (complement) ``_052517_``       92.3      101.2
850 MHz   lane 0 kind bits 2, 1, not 0   ``_052316_``,     108.8,    159.8,
                                         ``_052314_``,     92.3,     166.0,
                                         ``_049470_``      110.4     158.7
850 MHz   lane 0 push select, not bit 2  ``_052317_``       122.5     159.8
850 MHz   lane 1 kind check              ``_046306_``       92.4      70.4
850 MHz   lane 1 kind bits 2, 1, not 0   ``_043202_``,     106.6,    167.8,
                                         ``_043205_``,     92.4,     166.5,
                                         ``_043210_``      117.9     164.2
850 MHz   CTRL.enable select             ``_041312_``       604.5     73.3
850 MHz   read data bit 2 (complement)   ``_046601_``       354.6     76.3
1 GHz     lane 0 kind check (complement) ``_043073_``       37.7      93.6
1 GHz     lane 0 kind bits 2, 1, not 0   ``_043065_``,     51.0,     144.0,
                                         ``_043049_``,     49.4,     145.9,
                                         ``_034595_``      62.0      143.2
1 GHz     presence update fanout         ``net8797``        34.1      147.9
1 GHz     lane 1 kind check AND input    ``_048928_``       107.7     96.5
1 GHz     lane 1 kind bits 2, 1, not 0   ``_048824_``,     81.4,     155.7,
                                         ``_048836_``,     94.1,     166.2,
                                         ``_048821_``      88.8      156.4
1 GHz     CTRL.enable select             ``_043436_``       459.0     67.4
1 GHz     read data bit 2 (complement)   ``_043451_``       256.3     69.1
========= ============================== ================= ========= =========

The wire type and register nets have 200 ps of setup margin or more. The lane
kind checks are the binding points, because the new gate and the wire to the
nearest cluster (11 to 15 um) come on top of the descriptor read. At 1 GHz the
lane 0 check has the least margin, and three patches that only added the kind
term missed it at the round's own timing (section 10.5).

10.3 Spares
-----------

The spares that each patch takes are listed below by cluster.

========= ======== =========================================================
Grade     Cluster  Cells and use
========= ======== =========================================================
850 MHz   45       flop, inv, nor2, ao22: the register, its load value and
                   next state
850 MHz   53       nand2, oa22: the read-back
850 MHz   65       nand2 x2, nor2: lane 0 wire type 0 and bit term
850 MHz   43       nand2 x2, oa22: lane 0 kind check; inv, ao22: push select
850 MHz   28       nand2 x2, nor2: lane 1 wire type 0 and bit term
850 MHz   44       nand2 x2, inv x2, ao22: lane 1 kind check
1 GHz     45       flop, inv, nor2, ao22: the register, its load value and
                   next state
1 GHz     52       nor2, nand2, oa22: the read-back
1 GHz     28       nand2 x2, nor2: lane 0 wire type 0 and bit term; buf x2:
                   presence update fanout split
1 GHz     50       nand2 x2, oa22: lane 0 kind check
1 GHz     64       nand2 x2, nor2: lane 1 wire type 0 and bit term
1 GHz     44       nand2 x2, oa22: lane 1 kind check
========= ======== =========================================================

A patch that uses every cell of a kind in a cluster leaves that kind's
nearest spare further away for the logic around the cluster. The patches use
up these kinds:

* 850 MHz: AO22 in clusters 43, 44 and 45, OA22 in 43 and 53, NAND2 in 28,
  43, 44 and 65, and the inverters of 44;
* 1 GHz: AO22 in cluster 45, OA22 in 44, 50 and 52, NAND2 in 28, 44, 50 and
  64, and the buffers of 28.

No cluster loses its last flop. The spare check of the patched layout reports
the largest distance to an unused spare of each kind, and lists a kind whose
distance exceeds the plan's 20 um without failing the round (section 7). The
base layout is still held to 20 um.

10.4 Scan stitch
----------------

The new register is stitched into chain 15 of the upper leg, between two flops
next to it on the same clock leaf: ``since_last[4]`` and ``message_type[24]``
at 850 MHz, ``since_last[6]`` and ``since_last[7]`` at 1 GHz. Its ``SE`` joins
the scan enable net of those neighbours. Chain 15 grows from 377 to 378 flops,
within the 10-flop balance, and the scan shift simulation follows the patched
order. Every SDFHx1 passes its ``QN`` on, so each flop inverts. With one
flop more, chain 15 inverts an even number of times instead of an odd one,
and each bit below the new flop arrives at ``scan_out[15]`` one shift later
and inverted once more than before. Patterns for chain 15 are therefore made
again from the traced order of the patched netlist, which the scan shift
simulation reads.

10.5 Timing of the 1 GHz lane 0 check
-------------------------------------

The round reports setup at SS on its extracted wires, which ran 6 to 7 ps below
sign-off's figure on the release 3.1 layouts. The 1 GHz lane 0 patches gave:

======= ============================================================ ==========
Attempt Patch                                                        Setup SS
======= ============================================================ ==========
1       OA22 on the kind check's output, cluster 50, all three loads -19.8 ps
2       OA22 on the check's B input (kind 2 on wire type 5)          -21.1 ps
3       two OA22, one for the binding load alone (cluster 43)        -28.6 ps
4       attempt 1 and the presence update fanout split on two spare  +0.9 ps
        buffers of cluster 28
======= ============================================================ ==========

The binding path runs from the descriptor bank through the kind check into
``presence[18]``, where a BUFx3 (``rebuffer8994``) drove 33 presence update
inputs with 61.6 ps and an 89 ps slew. Attempt 4 moves the 18 inputs that had
16 ps of slack or more onto two spare buffers driven from the same source, so
the BUFx3 drives the 15 that bind. Attempt 2 put the new gate on a path with
54.6 ps of margin, but the OA22 and its 13 um of wire each way took 75 ps, and
attempt 3 loaded the kind bits with a second pair of NAND2 gates. At sign-off the
patched 1 GHz layout has +11.1 ps of setup at SS and +10.9 ps of hold at FF,
and the 850 MHz layout +29.9 ps and +7.5 ps (runs 47 and 48).
