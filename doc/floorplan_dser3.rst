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

Each descriptor pair faces a 14 um channel, whose logic global placement
keeps to the channel. The pairs of lanes 0 and 2 have no rows beside them, so
their logic stays inside the channel, and that of lane 1 also takes a lane of
12 um of rows below the pair. The decoder is taken as the box that holds the
middle 90% of its 1,769 registers in each direction, x 59.4 to 160.1 um and
y 59.0 to 144.3 um, so it lies east of and under the lane 2 pair, as the plan
places it. Its registers fill the area east of lane 2 up to x 160, and some
run under lane 2's banks toward the aligner.

The channels, their distance to the decoder box and the worst setup slack at
SS on placement wires through the pins of each pair are listed below (run
61).

====== ================== ================== =========== =============== ===============
Lane   Channel x (um)     Channel y (um)     To decoder  From read data  Into the pins
====== ================== ================== =========== =============== ===============
0      64.0 to 78.0       145.3 to 187.3     1.0 um      +31.0 ps        +220.8 ps
1      113.4 to 127.4     145.3 to 187.3     1.0 um      +11.3 ps        +193.1 ps
2      64.0 to 78.0       101.4 to 143.4     0.0 um      +21.3 ps        +223.1 ps
====== ================== ================== =========== =============== ===============

Every channel is within the plan's 20 um of the decoder, and the read data
of each pair reaches its compare and the decoder with positive slack.

4 Aligner area
==============

The aligner's zone is the part of the upper leg left of the lane 2 pair and
between the byte buffer banks, x 0 to 47.2 um and y 46.8 to 140.5 um, with the
ingress pins on its left edge. It is listed below with what placement left in
it.

=============================== ==================
Figure                          Run 61
=============================== ==================
row area of the zone            4,200.2 um2
cell area placed in it          1,920.8 um2 (45.7%)
remaining row area              2,279.3 um2
aligner registers               4,088
aligner registers in the zone   2,763 (67.6%)
=============================== ==================

The other aligner registers stand below the zone, above byte buffer bank 0
and in the stretch of the lower leg left of the arena, next to the decoder's
lower part. The zone is less than half full, so the third pair leaves the
aligner room.

5 Window route
==============

The window is three beats of 256 bits, held in the aligner's ``window0``,
``window1`` and ``window2`` registers (768 in all), and read by the three
decode lanes. Its route from the aligner to the decoder runs past the lane 2
pair on either side, mostly below it. The placement was routed globally on M2
to M7 without saving the result, and the usage of each layer in the band
under the pair (x 47.2 to 94.7 um, y 46.8 to 101.4 um) is listed below
against the whole die.

====== ============= ============= ==========================
Layer  Die usage     Band usage    Full gcells in the band
====== ============= ============= ==========================
M2     64.7%         48.3%         39
M3     59.6%         37.7%         58
M4     62.6%         53.4%         26
M5     42.2%         35.8%         0
M6     49.1%         55.5%         2
M7     49.6%         45.5%         672
====== ============= ============= ==========================

No gcell of the die overflows. M7 also carries the grid's straps, and its
full gcells in the band were not traced further. The window nets have 7,572 um of
wire by half perimeter, and 9 of them have pins on both sides of the middle
of the lane 2 pair. The worst setup from the window registers is +227.8 ps.
The tiles above 70% usage (in the picture below) lie in the writer and drain
band above arena banks 2 to 6, and none lies on the window's way.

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

7 Placement figures
===================

The placement of run 61 meets every target of the floorplan and scan check
(``make floorplan-check``) and the spare check, as listed below.

================================== ========================= =====================
Figure                             Target                    Run 61
================================== ========================= =====================
starting utilization               53% +- 1                  53.50%
L outline and notch                1.6:1, 40% x 45%          1.600, 40.0%, 45.0%
macros facing their logic          18 of 18                  18 of 18
scan chains                        32 within 10 flops        449 to 450 flops
chains in one leg                  every chain               15 lower, 17 upper
spare of each kind                 within 20 um              19.0 um (icg)
setup at SS, registers             within about 5% of        -8.4 ps
                                   the period (58.8 ps)
setup at SS, rst_n to wr_valid     as the two-lane block     -46.7 ps
hold at FF                         after the clock tree      -0.0 ps
================================== ========================= =====================

The worst register path ends at ``u_arena.aw_ready``. The bounded path from
``rst_n`` through the core reset synchronizer's clear to ``wr_valid`` is the
worst path of the two-lane placement too, and the clock tree stage's repair
closes it there. The recurrence (``u_decoder.position``) has +65.9 ps and
the second-field ends formed a stage ahead (``window0_end2`` and
``window1_end2``) +51.3 ps, timed in func.

The chain ends are pulled beside their pins. A flop with less than 100 ps of
placed setup slack is passed over as a chain end, because two registers of
the recurrence taken as chain tails lost 40 ps that way.

8 Picture
=========

The picture shows the placement of run 61 with the registers of the aligner,
decoder and lookup, the tiles over 70% route usage, the decoder box, the
aligner's zone and the three pin channels with their distance to the decoder.
It is made by ``make LEVEL=dser3 floorplan-review doc/floorplan_dser3.png``.

.. image:: floorplan_dser3.png

9 Not checked
=============

The placement was not taken through the clock tree, routing or the sign-off
command, so port clock arrival, the power grid's drop with the new macro
positions, hold and detailed routing are not yet known. The M8 strap offset
of the grid was chosen for the two-lane positions of the frame stack and the
type table, and was not checked against their positions here. The window's
route is judged from the global route of a placement, not from detailed
wires.
