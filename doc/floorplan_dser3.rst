.. ----------------------------------------------------------------------------
.. floorplan_dser3.rst  Floorplan of the three-lane derivative
.. ----------------------------------------------------------------------------

==========================================
Dunbarton-DSER Three-Lane Floorplan
==========================================

1 Outline
=========

The ``dser3`` level is the block with three decode lanes and 18 macros, laid
out as an L with a 1.6:1 bounding box and the scheduler's corner (40% of the
width, 45% of the height) cut away, as Dunbarton-DSER Block Specification,
section 9.4, asks. The outline is set from a starting utilization of 53%,
counted as cells and macros over the area of the L, and does not grow.

It was set from the first synthesis of the three-lane RTL (run 60), which
has 79,852 cells and 14,384 registers, with 11,085.9 um2 of cells by their
LEF sizes and 13,372.8 um2 of macros. The derivation is as follows.

1. The L area is (11,085.9 + 13,372.8) / 0.53 = 46,148 um2.
2. The box area is 46,148 / 0.82 = 56,278 um2.
3. H = sqrt(56,278 / 1.6) = 187.55 um, snapped to two rows, and W = 1.6 H,
   snapped to the site.

The outline is listed below. The floorplan script holds the two areas, so a
later netlist is placed in the same outline, and the box area is the
``die_area_um2`` goal of the level's sign-off.

=================== ===================== =================================
Part                Size                  Note
=================== ===================== =================================
bounding box        299.808 x 187.380 um  56,178.0 um2, 1.600:1
notch corner        x 179.874, y 103.140  notch 119.934 x 84.240 um
lower leg           299.808 x 103.140 um  full width
upper leg           179.874 x 84.240 um   on the left
L area              46,074.8 um2          53.09% from the netlist
=================== ===================== =================================

With the 90 spare clusters of the placement (192.9 um2), the starting
utilization is 53.50%, against 53% +- 1.

2 Macro places
==============

The macros are placed by ``flow/macros.tcl``, with the descriptor banks of
this level in ``flow/macros_dser3.tcl``. Every macro has its pins on one
vertical edge, so it is placed R0 or MY with that edge toward its logic. The
places are listed below, with the lower left corner of each macro.

===================== ================= ========= ========= ====== ===========
Macro                 View              x (um)    y (um)    Orient Pins face
===================== ================= ========= ========= ====== ===========
byte buffer bank 0    fakeram7_64x256   0.000     0.000     MY     east
byte buffer bank 1    fakeram7_64x256   0.000     140.544   MY     east
descriptor l0w0       fakeram_256x64    47.250    145.344   MY     east
descriptor l0w1       fakeram_256x64    77.970    145.344   R0     west
descriptor l1w0       fakeram_256x64    96.690    145.344   MY     east
descriptor l1w1       fakeram_256x64    127.410   145.344   R0     west
descriptor l2w0       fakeram_256x64    47.250    101.424   MY     east
descriptor l2w1       fakeram_256x64    77.970    101.424   R0     west
type table            fakeram7_128x64   163.154   165.744   R0     west
frame stack           fakeram_32x46     173.794   152.592   R0     west
arena bank 0          fakeram_256x64    94.048    0.000     MY     east
arena bank 1          fakeram_256x64    124.768   0.000     R0     west
arena bank 2          fakeram_256x64    143.488   0.000     MY     east
arena bank 3          fakeram_256x64    174.208   0.000     R0     west
arena bank 4          fakeram_256x64    192.928   0.000     MY     east
arena bank 5          fakeram_256x64    223.648   0.000     R0     west
arena bank 6          fakeram_256x64    242.368   0.000     MY     east
arena bank 7          fakeram_256x64    273.088   0.000     R0     west
===================== ================= ========= ========= ====== ===========

Along the top edge, byte buffer bank 1 is followed by a 14 um channel for its
pins, the pairs of lanes 0 and 1 and the type table, which ends at the notch.
The row ends at x 144.1, 19.0 um short of the type table. The pair of lane 2
stands one halo (2 um) under the pair of lane 0, so that the two pin channels
form one slot from y 101.4 to the top edge. The frame stack stands under the
type table against the notch edge. The lower leg keeps the order of the
two-lane block: ingress and the aligner on the left edge between the byte
buffer banks, the arena banks along the bottom edge from x 94.0 to 289.8 in
four facing pairs, the writer and drain above them and the write stream on
the right edge. The scan, test, clock and reset pins have 56.8 um of the
bottom edge between byte buffer bank 0 and arena bank 0.

3 Pin channels and the decoder
==============================

Each descriptor pair faces a 14 um channel. Global placement keeps the cells
on the pair's pins (about 350, 270 and 270 for lanes 0, 1 and 2) in the
channel, and lane 1's also in a lane of 12 um of rows below its pair. The
pairs of lanes 0 and 2 have no rows beside them. The compare and decode
registers that the read data reaches are placed by timing, in the decoder's
area. The decoder's registers lie mostly in x 59.4 to 160.0 um and y 59.0 to
144.0 um (the middle 90% in each direction), east of and under the lane 2
pair.

The distances from each channel to the nearest decoder register and to the
registers that the pair's read data reaches, and the worst setup slack at SS
on placement wires through the pair's pins, are listed below (run 62). The
distances to the read data's registers are the nearest, the median and the
90th percentile. Lane 0's read data reaches more registers (555, against
309), since it also serves the type table read of a nested type.

====== ============ ============ ============= ===================== ============ ============
Lane   Channel x    Channel y    Nearest       Read data registers   Slack from   Slack into
       (um)         (um)         decoder reg.  (um)                  read data    the pins
====== ============ ============ ============= ===================== ============ ============
0      64.0-78.0    145.3-187.3  25.5 um       41.8 / 70.0 / 82.5    +29.7 ps     +227.4 ps
1      113.4-127.4  145.3-187.3  15.2 um       23.0 / 69.8 / 87.3    +17.0 ps     +183.1 ps
2      64.0-78.0    101.4-143.4  0.0 um        26.7 / 38.6 / 47.3    +23.8 ps     +212.3 ps
====== ============ ============ ============= ===================== ============ ============

Lanes 1 and 2 have a decoder register within 20 um, and lane 0 within 25.5
um, since lane 2's pair stands between its channel and the decoder. The read
data of every pair meets the clock with margin, and lane 0's has the most. A
band of 12 um of rows between the pairs of lanes 0 and 2, with lane 0's logic
in it, was tried and taken back (run 62): lane 0's nearest decoder register
moved to 43.7 um, lane 1's read data fell to -18.4 ps and the window's cut
filled to 71% of its tracks.

4 Aligner area
==============

The aligner's zone is the left end of the L between the byte buffer banks and
west of the lane 2 pair, x 0 to 47.2 um and y 46.8 to 140.5 um, with the
ingress pins on its left edge. Its lower 60% lies below the notch. The
aligner's own cells are its flops and the cells in their fan-in that feed no
other register, macro or output. The cells that it shares with other units
are counted in a second figure. The figures are listed below (run 62).

==================================== ==============================
Figure                               Run 62
==================================== ==============================
row area of the zone                 4,200.2 um2
cell area placed in the zone         1,919.0 um2 (45.7%)
aligner flops                        4,079, 2,750 (67.4%) in the zone
aligner's own cells                  11,270 cells, 1,604.9 um2
own cells in the zone                1,312.4 um2 (81.8%)
own cells against the zone's rows    38.2%
with the cells that it shares        2,928.5 um2, 69.7% of the rows
==================================== ==============================

All of the aligner's own cells would fill 38.2% of the zone's rows, and with
every cell that it shares, 69.7%. Placement puts about a third of its flops
below the zone, above byte buffer bank 0 and in the stretch of the lower leg
left of the arena, which holds no other unit. The aligner therefore has room
in the zone and the stretch below it together, and the third pair does not
crowd it.

5 Window route
==============

The window is three beats of 256 bits, held in the aligner's ``window0``,
``window1`` and ``window2`` registers (768 in all) and read by the three
decode lanes. Timing-driven placement puts these registers next to the
decoder, so the 768 bits cross from the aligner's zone on the nets that load
them, as well as on the others between the two units. The route is therefore
judged at two cuts across the band under the lane 2 pair: the zone's east
edge (x 47.2 um) and the pair's east edge (x 94.7 um), from byte buffer bank 0
to the pair's top (y 46.8 to 143.4 um). The placement was routed globally on
M2 to M7 without saving the result. The figures are listed below (run 62).

=========== ===================== ====================== =======================
Cut         Nets across by pins   Horizontal tracks      By layer (used of
                                  used                   capacity)
=========== ===================== ====================== =======================
x 47.2 um   1,283                 3,825 of 6,045, 63.3%  M2 1,742 of 2,512,
                                                         M4 1,446 of 2,019,
                                                         M6 637 of 1,514
x 94.7 um   1,408                 2,003 of 6,045, 33.1%  M2 713 of 2,512,
                                                         M4 547 of 2,019,
                                                         M6 743 of 1,514
=========== ===================== ====================== =======================

The usage of each layer in the band under the pair (x 47.2 to 94.7 um, y 46.8
to 101.4 um, 7,968 gcells) is listed below against the whole die. A full
gcell is one whose usage reaches its capacity. Over the die this includes the
gcells over macros, where the macros' own metal fills M2 to M4.

====== ============= =================== ============= =================
Layer  Die usage     Full gcells, die    Band usage    Full gcells, band
====== ============= =================== ============= =================
M2     64.8%         42.5%               48.1%         0.3%
M3     59.6%         41.7%               37.8%         0.7%
M4     62.6%         42.2%               53.1%         0.2%
M5     42.2%         18.0%               35.8%         0.0%
M6     49.1%         18.1%               55.5%         0.0%
M7     49.5%         24.2%               45.6%         8.5%
====== ============= =================== ============= =================

No gcell of the die overflows. The band's full M7 gcells (679) are 8.5% of
its gcells, against 24.2% over the die, where M7 also carries the grid's
straps. The window registers have 7,502 um of wire by half perimeter and
+227.5 ps of setup. The tiles above 70% usage in the picture lie in the
writer and drain band above arena banks 2 to 6, and none lies in the band
under the pair.

6 Pins
======

The pins keep the edges and order of the two-lane block. The stretches follow
the outline, as listed below.

================== ============================= ====== ==================== ===========
Interface          Edge                          Pins   Stretch (um)         Pitch (um)
================== ============================= ====== ==================== ===========
ingress            left, between the byte        273    y 48.8 to 138.5      0.33
                   buffer banks
write stream       right edge of the lower leg   322    y 2.0 to 101.1       0.31
completion         notch, horizontal edge        77     x 181.9 to 297.8     1.51
register port      notch, vertical edge          85     y 105.1 to 150.6     0.53
scan, test, clocks bottom, between byte buffer   68     x 35.3 to 92.0       0.84
                   bank 0 and the arena
================== ============================= ====== ==================== ===========

7 Power grid
============

The grid is that of the two-lane block, with one change. The frame stack and
the type table stand higher in this outline, and at the two-lane offset of
the M8 straps only a VDD strap crossed the frame stack, whose VSS would then
rise through one M5 strap, as in the two-lane block before its offset was set
(6.2% drop there). The M8 straps of this level are offset by 5.376 um, so
that the frame stack has a VSS strap at y 156.6 um and a VDD strap at y 159.8
um, and the type table a strap of each net at y 178.2 and 181.4 um.

8 Placement figures
===================

The placement of run 62 meets every target of the floorplan and scan check
(``make floorplan-check``) and the spare check, as listed below.

================================== ========================= =====================
Figure                             Target                    Run 62
================================== ========================= =====================
starting utilization               53% +- 1                  53.50%
L outline and notch                1.6:1, 40% x 45%          1.600, 40.0%, 45.0%
macros facing their logic          18 of 18                  18 of 18
scan chains                        32 within 10 flops        449 to 450 flops
chains in one leg                  every chain               15 lower, 17 upper
spare of each kind                 within 20 um              16.8 um (icg)
setup at SS, registers, placed     within about 5% of        -3.5 ps
                                   the period (58.8 ps)
setup at SS, ports, placed         the same                  -46.1 ps
setup at SS after the clock tree   not negative              +31.6 ps
hold at FF after the clock tree    not negative              +10.0 ps
================================== ========================= =====================

The worst placed register path ends at ``u_arena.aw_ready``. The worst port
path is bounded, from ``rst_n`` through the core reset synchronizer's clear
to ``wr_valid``. After the clock tree stage's repair it has +80.1 ps, and the
worst path of the block is the recurrence (``u_decoder.position[0]``, +31.6
ps). Placed hold is read with ideal clocks and is repaired after the tree.

The legs are the two rectangles of the L, which share the corner square below
the upper leg and left of the notch: the lower leg is the full width below y
103.14 um, and the upper leg the width left of x 179.874 um. A chain is in one
leg when all its flops are. The 17 upper chains hold 3,273 flops above the
notch's line and 4,361 in the corner square, and the 15 lower chains 4,261
right of the notch's edge and 2,486 in the corner square. The chain ends are
pulled beside their pins on the bottom edge, which lies in both legs. A flop
with less than 100 ps of placed setup slack is passed over as a chain end,
because two registers of the recurrence taken as chain tails lost 40 ps that
way.

9 Picture
=========

The picture shows the placement of run 62 with the flops of the aligner,
decoder and lookup, the tiles over 70% route usage, the decoder's middle 90%,
the aligner's zone and the three pin channels. The distance printed at each
channel is to the decoder's box, not to the nearest decoder register of
section 3. It is made by ``make LEVEL=dser3 floorplan-review
doc/floorplan_dser3.png``.

.. image:: floorplan_dser3.png

10 Review
=========

The floorplan of run 61 was reviewed before its first layout by a reviewer
who had no part in it and was given the requirements and this document. The
findings and what followed are listed below.

==== ================================================= ========== ===============================================
No.  Finding                                           Severity   Answer
==== ================================================= ========== ===============================================
R1   Lane 0's channel was 1.0 um from a decoder box    serious    The distances are now measured to the nearest
     that also covered lane 2's pair, and about 37 um             decoder register and to the read data's
     from the nearest decoder register. Proposed: a               registers (section 3): lane 0 has 25.5 um. The
     12 um band of rows between the pairs.                        band was tried and taken back, since every
                                                                  figure grew worse (run 62). Lane 0 stays over
                                                                  the plan's 20 um, with +29.7 ps on its read
                                                                  data.
R2   17 upper chains of 450 flops cannot fit above     serious    The legs share the corner square (section 8),
     the notch's line.                                            as in the two-lane block, and the floorplan
                                                                  check holds every flop of a chain to its leg.
                                                                  No change.
R3   The aligner's area was counted after a third of   minor      The aligner's own cells and those it shares
     it had left the zone.                                        are counted against the zone (section 4):
                                                                  69.7% of its rows at most. The stretch below
                                                                  the zone holds the rest, and no region is
                                                                  added.
R4   The window's route was not shown: its registers   minor      The route is judged at two cuts, with the
     stand by the decoder, and the full M7 gcells                 nets and tracks across each, and the band's
     were not traced.                                             full gcells against the die's (section 5).
R5   ``rst_n`` to ``wr_valid`` at -46.7 ps was         minor      It is within the 5% of the period that the
     accepted against the two-lane block.                         placement is held to, and has +80.1 ps after
                                                                  the tree. ``rst_n`` stays on the bottom edge,
                                                                  where the specification places it.
R6   The placed hold figure had no source.             minor      It is read with ideal clocks at placement;
                                                                  section 8 now also gives +10.0 ps after the
                                                                  tree.
R7   53.50% starting utilization with the spares;      minor      The outline is set from the netlist's cells
     derive the outline with them.                                and macros, as for the two-lane block, whose
                                                                  spares also came after the floorplan (53.55%).
                                                                  53.50% is within 53% +- 1. No change.
==== ================================================= ========== ===============================================

The review also found the picture's count of aligner registers (4,079) apart
from the text's (4,088, which counted the aligner's nine clock gates); both
now count flops.

11 Not checked
==============

Routing, the power grid's drop and the sign-off checks are not part of this
floorplan's runs. The window's route is judged from a global route of the
placement, not from detailed wires.

12 Outline of release 5.0
=========================

At the 5.0 RTL freeze (Dunbarton-DSER Block Specification, section 14) the
outline was set again by the same rule from the freeze netlist, which has
70,503 cells, 14,204 registers and 10,398.6 um2 of cells.

1. The L area is (10,398.6 + 13,372.8) / 0.53 = 44,852 um2.
2. The box area is 44,852 / 0.82 = 54,697 um2.
3. H = sqrt(54,697 / 1.6) = 184.89 um, snapped to two rows, and W = 1.6 H,
   snapped to the site and moved to the nearest site between two M5 strap
   pairs, so that the right edge's pins find free tracks.

The outline is listed below.

=================== ===================== =================================
Part                Size                  Note
=================== ===================== =================================
bounding box        295.488 x 184.680 um  54,570.7 um2, 1.600:1
notch corner        x 177.282, y 101.520  notch 118.206 x 83.160 um
L area              44,740.7 um2          53.13% from the netlist
=================== ===================== =================================

The macros keep the places of section 2 relative to the outline, and the
pins their edges and order. The review of section 3 on the final layout of
run 70 gives the distances below.

==== =============== ================ ============= ================ ===============
Lane Channel x (um)  Channel y (um)   Nearest       Read data slack  Slack into pins
==== =============== ================ ============= ================ ===============
0    64.0-78.0       142.7-184.7      37.0 um       +96.8 ps         +178.3 ps
1    113.4-127.4     142.7-184.7      17.6 um       +101.5 ps        +228.1 ps
2    64.0-78.0       98.7-140.7       2.8 um        +113.3 ps        +251.3 ps
==== =============== ================ ============= ================ ===============

Lane 0's channel stays beyond the plan's 20 um (review finding R1), further
than in release 4.0, since lane 2's pair below it leaves decoder cells only
the channel itself as a way in. Its read data has +96.8 ps against +29.7 ps
before. No layer of the final layout's global route overflows.
