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
takes into use is therefore not scanned, and the logic that it feeds is tested
only by the functional patterns of that release. The spare clock gate has its
clock input tied low, since a gate fed from the tree would add a clocked cell
to every cluster for a change that is rare. A patch that uses it connects its
clock input to the leaf clock net nearest to the registers that it gates.

7 Spare check
=============

``make spares-check`` (placed layout) and ``make final-spares-check`` (final
layout, one of the own checks of ``make signoff``) read the layout's DEF and
check that:

* every cluster holds the mix of section 3, with the cells unresized;
* every spare input is on its cluster's tie net and every spare output is
  open;
* every logic cell has a spare of each kind within the distance given in
  section 4, measured between cell centres.

``make spares-check-bad`` removes one whole cluster from a copy of the placed
layout and passes only when the check fails on that copy.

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
