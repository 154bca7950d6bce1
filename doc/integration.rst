=================================
Dunbarton-DSER Integration Notes
=================================

1 Block
=======

Dunbarton-DSER is a flat ASAP7 block with an L-shaped outline. The RPC offload
chip places eight instances, one for each receive queue group, each beside its
RPC scheduler, which takes the notch of the L. The function, formats and
budgets are given in Dunbarton-DSER Block Specification, and the ports,
registers and results in Dunbarton-DSER Interface.

The block is delivered at the three levels listed below, built from one RTL.
The levels have the same ports, pin order, clock and reset pins, modes and
register map. They differ in the core clock and in the number of decode lanes
(``DECODE_LANES``), which sets the descriptor macros, the value of ``ID``,
the width of ``MBIST_FAIL`` and the field rate.

=========== ====== ========== ======= ============ ============ ============ ====================
Level       Lanes  Core clock Macros  ID           MBIST_FAIL   Fields a     Outline
                                                                cycle
=========== ====== ========== ======= ============ ============ ============ ====================
dser        2      850 MHz    16      0x4453_0002  [15:0]       2            272.160 x 170.100 um
dser_1ghz   2      1 GHz      16      0x4453_0002  [15:0]       2            the same
dser3       3      850 MHz    18      0x4453_0003  [17:0]       3            295.488 x 184.680 um
=========== ====== ========== ======= ============ ============ ============ ====================

The figures in these notes are those of release 4.0, commit 9fd019b. Each
level was built and signed off from a clean checkout of that commit in a run
of its own, the 850 MHz grade in run 54, the 1 GHz grade in run 55 and
``dser3`` in run 56. The hand-off views of all three levels were written on a
second clean checkout of the same commit (run 57), whose final layouts have
the same DEF digests as those signed off. Sections 2 to 8 give the 850 MHz
grade, and section 9 the 1 GHz grade and the three-lane derivative.

2 Clocks and resets
===================

2.1 Clocks
----------

The chip provides the clocks listed below. Each enters on its own pin, and no
clock is divided or generated inside the block.

========== ====================== ============ ==================================
Clock      Edge                   Frequency    Relation
========== ====================== ============ ==================================
clk        bottom                 850 MHz      core clock, func and mbist
reg_clk    notch, vertical edge   200 MHz      any phase relation to ``clk``,
                                               at most half its frequency
both       as above               100 MHz      scan shift, one waveform from the
                                               tester
========== ====================== ============ ==================================

``reg_clk`` runs at most at half the frequency of ``clk`` (Dunbarton-DSER
Block Specification, section 6.2). It may stop between requests once
``reg_ack`` has fallen, and runs during ``reg_rst_n``.

The block's clock tree starts at each pin. The mean arrival of ``clk`` at the
registers that the timing views give is 248.6 ps at SS and 149.4 ps at FF,
and that of ``reg_clk`` is 59.0 ps and 36.0 ps (run 57). The port registers
of the left, right and notch edges are leaves of one trunk and reach within
30 ps of the mean (13.1 ps at most, run 54), so the chip can balance its tree
to the pin against the mean.

2.2 Resets
----------

Both resets are active low, may assert at any time and are released inside
the block through reset synchronizers, so the chip needs no synchronizer of
its own for them. Each reset must be held for the minimum length listed below,
with the clocks named there running.

=========== ===================== ================== ==========================
Reset       Domain                Minimum length     Clocks that must run
=========== ===================== ================== ==========================
rst_n       core                  16 ``clk`` cycles  ``clk``
reg_rst_n   register port, both   4 ``reg_clk``      ``reg_clk`` and ``clk``
            sides of the crossing cycles
=========== ===================== ================== ==========================

The two resets may be used alone or together. ``rst_n`` alone clears every
core register and the ring set-up but keeps the table contents. Messages in
flight are lost without a completion, and the scheduler must expect
``done_seq`` to start again at 0 and must write the ring again before it
returns space. A register request that is open while the core is in reset
waits and is served once the core is out of reset. ``reg_rst_n`` alone gives
an open register request no acknowledge and leaves the core, the tables and
the traffic as they are. The scheduler then keeps that request on the port,
or presents it again unchanged as its first request, and it takes effect
exactly once. It never gives up a ``DEST_RETURN``, ``ERROR``, ``PERF_CLEAR``
or memory test start this way, since a request given up may or may not have
taken effect (Dunbarton-DSER Interface, section 5). From the first moment of its reset
each domain offers and accepts no transfer (Dunbarton-DSER Interface, section
2.3). The full effect of each reset is given in Dunbarton-DSER Block
Specification, section 6.

Outside scan test ``test_mode`` and ``scan_en`` must be held at 0.

3 Port timing
=============

Every port is registered at the block edge. The external delays below are the
chip's share of each cycle, counted from the mean clock arrival at the block's
registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. The same
figure applies to both directions of an interface, and every minimum external
delay is 0. The chip's paths to and from each port must fit within the
external delay.

=============== ========== =========== ==============================================
Interface       Clock      External    Margin of the timing views, SS / FF (run 57)
                           delay
=============== ========== =========== ==============================================
ingress         clk        470 ps      ``in_data[0]`` setup 466 / 569 ps,
                                       ``in_ready`` 334 / 489 ps
write stream    clk        640 ps      ``wr_ready`` setup 72 / 264 ps,
                                       ``wr_data[0]`` 185 / 357 ps
completion      clk        530 ps      ``done_ready`` setup 177 / 380 ps,
                                       ``done_valid`` 310 / 459 ps
register port   reg_clk    2.5 ns      ``reg_wdata[0]`` setup 2,352 / 2,410 ps,
                                       ``reg_rdata[0]`` 2,282 / 2,382 ps
scan and test   clk        588 ps      static in func and mbist
                (shift)    (4 ns)      at 10 ns in scan shift
=============== ========== =========== ==============================================

The margin is what is left of the cycle after the external delay, the
uncertainty (35 ps for setup) and the arc of the timing view. Hold margins of
the same ports are 15 to 263 ps (run 57). The paths between ``clk`` and
``reg_clk`` are bounded inside the block and need nothing at the chip level.
The ``reg_rst_n`` to ``reg_ack`` path is not timed for setup, because the
requester ignores ``reg_ack`` while it holds ``reg_rst_n``.

4 Power
=======

The block has one power domain with the supplies ``VDD`` and ``VSS`` and no
power switch. Its pins are M9 straps over the whole L, and the chip connects
to them on M9 only. The block's signals use M1 to M7, and its grid uses M1,
M2 and M5 to M9.

The specification's limit of 3% static drop on each rail is the block's own
share, from its M9 pins to its cells. Drops in a hierarchy add, so the chip
grid must bring the supply to the block's M9 pins within the chip's total
budget less this 3%. Each macro is clocked through its own clock gate only in
the cycles in which it is accessed (Dunbarton-DSER Power). The block drew
68.25 mW in the workload run at TT, 51.46 mW of it in the macros (46 mW of
that the specification's fixed figure), and its own drop was 2.9 mV (0.41%)
on ``VDD`` and 4.2 mV (0.60%) on ``VSS`` (run 54). The other levels are given
in section 9. In a sustained-rate window of the workload, with the stream
running, the layouts of release 3.0 drew 92.2 mW at 850 MHz and 99.9 mW at
1 GHz (own figure, no target, not measured again since). These power and
drop figures rest on the typical-only SRAM views and are estimates.

5 Test
======

5.1 Scan
--------

The block has 32 scan chains of 377 or 378 flops (run 54), 18 in
the upper leg and 14 in the lower. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, on the bottom edge. The scan flops have only an inverting
output, so the data inverts from flop to flop along a chain. Chain 14 begins
with the ``reg_clk`` flops and passes a lockup latch into the ``clk`` flops
behind them. The flops behind each clock gate follow one another in a chain
(Dunbarton-DSER Block Specification, section 12). The layout flow writes the
order of every chain to ``scan_chains.txt`` beside its databases.

Scan shift is set with ``test_mode`` and ``scan_en`` at 1, and both clocks
are driven from one 100 MHz waveform. ``test_mode`` bypasses the reset
synchronizers with the reset pins, which the tester holds inactive while it
shifts. ``scan_en`` also opens every clock gate, those of the macros
included, and has its own buffer tree. The macros are therefore clocked in
every shift cycle with the chip enables that the scan flops happen to hold,
so their contents are not kept across scan.

5.2 Memory test
---------------

The memory test runs March C- on all macros at once (16 at the two-lane
levels, 18 at ``dser3``) at speed, in 2,563 ``clk`` cycles at every level
(runs 54 to 56). It is
started and read through the register port in the same way in the system and
in production test, with ``test_mode`` and ``scan_en`` at 0. Each macro's
clock gate opens with the test's chip enable, so the test clocks each macro
through its gate at speed, as traffic does. The sequence, the results and the
reload of the tables afterwards are given in Dunbarton-DSER Memory Test.

6 Control and table loading
===========================

6.1 Control register
--------------------

``CTRL`` starts and stops ingress, starts the memory test and selects how
descriptor kind 6 is decoded. Schema compilers give kind 6 to enum fields.
With ``enum_kind`` set, kind 6 is decoded on wire type 0 and stored exactly as
kind 0, in every lane (Dunbarton-DSER Block Specification, section 3.4). With
it clear, every kind 6 field ends its message with error 7. The bits are
listed below.

=============== ===== =============== ====== ======= =====================================
Register        Bit   Field           Access Reset   Effect
=============== ===== =============== ====== ======= =====================================
CTRL (0x0001)   0     enable          RW     0       1 lets ingress take beats
CTRL (0x0001)   1     mbist_start     W      0       1 starts the memory test, reads 0
CTRL (0x0001)   2     enum_kind       RW     0       1 decodes kind 6 as kind 0 on wire
                                                     type 0, 0 keeps kind 6 as error 7
=============== ===== =============== ====== ======= =====================================

``enum_kind`` is cleared by ``rst_n`` and kept by ``reg_rst_n`` alone. It is
loaded by exactly the ``CTRL`` writes that load ``enable``, and a refused
write or a memory test start leaves it as it is. Software that uses kind 6
therefore writes bit 2 as it stands with every stop and start of ingress,
stopping with 0x4 and starting with 0x5. A stop with 0 would clear the bit
while the messages accepted before the stop are still decoded, and their enum
fields would end them with error 7 (Dunbarton-DSER Interface, section 5).

6.2 Table loading
-----------------

The tables are held in SRAM and are undefined at power-up and after a memory
test. All entries must then be written, and a descriptor write goes to the
copy of every lane. Steps 1 and 6 write bit 2 of ``CTRL`` as it stands
(section 6.1). Tables are loaded with this sequence:

1. Stop the DMA engine at a message boundary, write ``CTRL`` with 0x4 (0 when
   kind 6 is not in use) and clear ``ERROR`` by writing 3.
2. Read ``STATUS`` until ``decoder_idle`` and ``ingress_empty`` are set.
3. Write each of the 128 type entries and 512 descriptors, hi word first,
   then lo word. Entries not in use are written with their valid bit clear.
4. Read ``ERROR``. If ``access_refused`` is set, a table write was dropped.
   Clear it by writing 1 and repeat the load.
5. If the ring is unset (``STATUS.ring_set`` clear) or is to change, wait for
   ``arena_empty`` and write ``DEST_SIZE`` if needed, then ``DEST_BASE``.
   Because the ``DEST_BASE`` write sets the space from ``DEST_SIZE``, the size
   is written first. A served ``DEST_SIZE`` write leaves the ring unset until
   the ``DEST_BASE`` write. A ring is changed only once all its space has been
   returned (Dunbarton-DSER Block Specification, section 3.10).
6. Write ``CTRL`` with 0x5 (0x1 when the new tables use no kind 6).

``CTRL.enable`` is set only while the ring is set. A good message taken with
the ring unset waits in the arena, and ``DEST_BASE`` is refused, until
``rst_n``.

All types share the 256 sets of two ways. The seed of each type must be chosen
so that no set receives more than two descriptors in all, because a third one
cannot be stored in that set.

The scheduler returns ring space once it is done with a message's objects, by
writing ``DEST_RETURN`` with ``32 * ceil(done_length / 32)`` bytes for each
good message. Returns may be grouped, but their sum must not exceed the space
handed out.

7 Outline and pins
==================

7.1 Outline
-----------

The outline of the two-lane levels is the L set at the 5.0 RTL freeze
(Dunbarton-DSER Block Specification, sections 9.1.1 and 14). Its bounding box
is 272.160 x 170.100 um, and the notch is the corner above x 164.376 um and y
93.420 um, 107.784 x 76.680 um. Release 4.x blocks have the larger box of
275.616 x 172.260 um, so a chip that takes release 5.0 places the block again
and meets its pins at the new positions. The block has no cells, wires, grid or
obstruction there, and the scheduler is placed in it against the two notch
edges, where the completion and register ports face it.

7.2 Pin order
-------------

The pins of each interface are spread along one stretch of one edge, in the
port order listed below, lowest bit first within a bus. Neighbouring pins
alternate between the two layers of their edge, so pins on one layer are two
pitches apart. Coordinates are from the lower left corner of the bounding
box, and every pin meets the edge. The full order with each pin's layer and
position is the pin order listing, which the pin stage writes and which is
delivered with the views.

============== ========================= ===================================== ======== ======== ======================
Interface      Edge                      Order                                 Layers   Pitch    Stretch (um)
============== ========================= ===================================== ======== ======== ======================
ingress        left, x 0                 ``in_valid``, ``in_ready``,           M4, M6   0.265    y 48.924 to 121.116
                                         ``in_start``, ``in_end``,
                                         ``in_bytes``, ``in_type``, to
                                         ``in_data[255]``
write stream   right of the lower leg,   ``wr_valid``, ``wr_ready``,           M4, M6   0.278    y 2.124 to 91.280
               x 272.160                 ``wr_addr``, ``wr_mask``, to
                                         ``wr_data[255]``
completion     notch horizontal,         ``done_valid``, ``done_ready``,       M5, M7   1.348    x 167.052 to 269.484
               y 93.420                  ``done_status``, ``done_type``,
                                         ``done_seq``, ``done_length``, to
                                         ``done_offset[31]``
register port  notch vertical,           ``reg_clk``, ``reg_rst_n``,           M4, M6   0.446    y 95.628 to 133.068
               x 164.376                 ``reg_req``, ``reg_write``,
                                         ``reg_ack``, ``reg_addr``,
                                         ``reg_wdata``, to ``reg_rdata[31]``
test           bottom, y 0               ``scan_in[0]`` to ``scan_in[31]``,    M5, M7   0.429    x 35.484 to 64.208
                                         ``scan_en``, ``rst_n``, ``clk``,
                                         ``test_mode``, ``scan_out[0]`` to
                                         ``scan_out[31]``
============== ========================= ===================================== ======== ======== ======================

The pitch is the stretch over the number of pins less one. A pin next to a
supply strap steps to the nearest free track, so four write stream pins stand
up to 0.1 um out of order with their neighbour on the other layer (run 17; the
pin stage has not changed since).

Both two-lane grades have the pin order listing ``doc/pin_order.txt``. In
run 57 the pin stage of the 850 MHz grade gave that listing exactly. At
1 GHz the check of commit 9fd019b failed, because it also compared the
listing's comment line, which names the stage's folder. The 825 pin lines of
the 1 GHz stage equal the committed listing, and the check now compares the
pin lines alone.

8 Hand-off views
================

The views are built with ``make views``, each from the routed database of the
final stage, and are written to ``build/views/``. Every timing run loads the
libraries of one corner alone, so the FF view has its own clock-to-output
times. The views are listed below.

========= =============================================== ============== ===================================
View      Written from                                    Corner         Estimates
========= =============================================== ============== ===================================
GDS       the routed DEF, merged with the kit's cell      none           none (the SRAMs are empty cells,
          layouts                                                        since the kit's macros have none)
LEF       the routed database, with the notch cut out     none           none
          of every obstruction
Liberty   the routed database with its extracted wires,   SS (0.63 V,    minimum period, clock tree delay
          func constraints without the input driver       100 C) and FF  and every arc through an SRAM
netlist   the routed database, scan chains, fillers and   none           none
          taps included
SPEF      extraction of the routed database by the        one RC corner  none
          layout flow
SDC       each mode's constraints (func, shift, mbist)    SS             none
          as the timer resolves them on the routed
          database
========= =============================================== ============== ===================================

The views of release 4.0 were written in run 57. Their abstract passed its
check (827 pins, of which 825 are ports of the netlist and two are the
supplies, obstructions on 20 layers, the notch at x 165.348 um and y
94.500 um), and both timing views were read back on the stand-in chip with
10 of 10 arcs at SS and FF.

LEF has no outline statement for a rectilinear block, and the kit's technology
LEF defines no overlap layer, so the abstract keeps the bounding box as its
size and draws each layer's obstruction as one L polygon that leaves the notch
free. OpenROAD reads the polygon as the two legs' rectangles and KLayout keeps
it whole. Both were seen to read the abstract with nothing in the notch (run
21). Note that a placer that works on the size alone takes the whole box, so
the scheduler must be placed into the notch by coordinates.

The timing models carry the block's 5% OCV derate and the 10% derate of the
SRAM arcs. The SRAMs have typical views only, and the same views serve both
corners, so every figure that passes through an SRAM is an estimate. The port
arcs run between port registers and pins and pass no SRAM, but their clock
tree delay counts the SRAM clock pins' load from those views. The models keep
the ``reg_rst_n`` to ``reg_ack`` arc that the constraints leave untimed, so
they are tighter there than the block's own timing.

Each SDC names its port budgets against the clock pin of one register of the
block that stands at the mean arrival. It sources no file and names no
installed path, so it is used with the netlist and SPEF views as they are.
The mbist SDC leaves the memory test select free and carries its two-cycle
paths into the macro pins and the enables of the macros' clock gates, named
by their SRAM wrappers, while its path into the memory test controller's own
gate keeps one cycle (Dunbarton-DSER Block Specification, section 7). The
start and end of a test are therefore timed with that view, as at sign-off.
With the Liberty view alone, the chip times the ports with the external delays
of section 3.

9 Other levels
==============

9.1 The 1 GHz grade
-------------------

The 1 GHz grade (Dunbarton-DSER 1 GHz Speed Grade) is the same block with its
own layout: the same ports on the same edges in the same pin order listing,
the same outline, modes, scan chains and memory test, with ``clk`` at 1 GHz
and the core port budgets of that document's section 1 (ingress 400 ps, write
stream 544 ps, completion 451 ps). ``make views LEVEL=dser_1ghz`` writes its
views to ``build/views_1ghz/`` in the forms of section 8, and its SDC views
carry the 1 GHz period and budgets. In run 57 its abstract passed its check
with the notch of section 7.1, and its timing views were read back on the
stand-in chip with 10 of 10 arcs at SS and FF. Its measured figures are
listed in section 9.3.

The 1 GHz grade is signed off from release 2.1 on (Dunbarton-DSER 1 GHz
Speed Grade, section 7).

9.2 The three-lane derivative
-----------------------------

``dser3`` is the block with three decode lanes, for chips whose queue groups
need three scalar fields a cycle. It runs at 850 MHz with the clocks, modes,
port budgets, reset lengths and scan structure of the 850 MHz grade, and the
same ports on the same edges in the same order. Software tells it from the
two-lane levels by ``ID`` (0x4453_0003, lane count in bits [3:0]). The
register map and the table load are unchanged, and a descriptor write goes to
all three copies.

The third lane adds a 512-entry copy of the descriptor table in two 256x64
macros, ``u_descriptor_l2w0`` and ``u_descriptor_l2w1``, so the block holds 18
macros. The memory test runs on all 18 at once in 2,563 cycles (run 56), as
at the two-lane levels, and their fail bits are ``MBIST_FAIL[17:0]``, with
bits 16 and 17 for the lane 2 macros (Dunbarton-DSER Memory Test, section 3).
Because the macro power counts 3 mW for each of the two more macros, the
block's fixed macro figure is 52 mW against 46 mW.

Its outline is an L of the same form, set from its own area at its RTL freeze
and never grown (Dunbarton-DSER Block Specification, section 9.4). The
bounding box is 295.488 x 184.680 um (5.0 RTL freeze), and the notch is the
corner above x 177.282 um and y 101.520 um, 118.206 x 83.160 um. The chip reserves this
larger slot for it, with the scheduler again in the notch against both notch
edges. The pins keep their edges and order, at the positions of the pin order
listing ``doc/pin_order_dser3.txt``, which the pin stage of run 70 gave
exactly. The stretches and pitches that follow from the larger outline are
listed below.

============== ================================ ======== ======== ======================
Interface      Edge                             Layers   Pitch    Stretch (um)
============== ================================ ======== ======== ======================
ingress        left, x 0                        M4, M6   0.319    y 48.972 to 135.708
write stream   right of the lower leg,          M4, M6   0.303    y 2.172 to 99.344
               x 295.488
completion     notch horizontal, y 101.520      M5, M7   1.484    x 180.012 to 292.764
register port  notch vertical, x 177.282        M4, M6   0.522    y 103.788 to 147.660
test           bottom, y 0                      M5, M7   0.771    x 35.628 to 87.312
============== ================================ ======== ======== ======================

Its 32 scan chains hold 449 or 450 flops, 17 in the upper leg and 15 in the
lower, and chain 12 begins with the ``reg_clk`` flops behind the lockup latch.
``make views LEVEL=dser3`` writes its views to ``build/views3/`` in the forms
of section 8. In run 57 its abstract passed its check (827 pins, obstructions
on 20 layers, the notch at x 179.874 um and y 103.140 um), and its timing
views were read back on the stand-in chip with 10 of 10 arcs at SS and FF.

9.3 Figures of the three levels
-------------------------------

The measured figures of the three levels at release 4.0 are listed below.
The sign-off and own-check figures come from runs 54, 55 and 56, and the
view figures from run 57. Setup is at SS and hold at FF, in every mode.

=================================== ==================== ==================== ====================
Figure                              dser                 dser_1ghz            dser3
=================================== ==================== ==================== ====================
Sign-off run                        run 54               run 55               run 56
Mean ``clk`` arrival, SS / FF       248.6 / 149.4 ps     260.0 / 156.9 ps     268.0 / 160.1 ps
Mean ``reg_clk`` arrival, SS / FF   59.0 / 36.0 ps       60.1 / 36.5 ps       57.0 / 34.6 ps
Smallest port setup margin, SS      72.0 ps              64.3 ps              140.0 ps
                                    (``wr_ready``)       (``wr_ready``)       (``wr_ready``)
Smallest port hold margin, FF       15.3 ps              14.6 ps              13.2 ps
                                    (``reg_wdata[0]``)   (``reg_wdata[0]``)   (``reg_wdata[0]``)
Port registers off the mean         13.1 ps              15.8 ps              20.6 ps
Block setup, hold                   +51.6, +10.6 ps      +36.9, +11.3 ps      +72.4, +6.8 ps
Power, workload run at TT           68.25 mW             71.69 mW             77.39 mW
Of it in the macros                 51.46 mW             51.90 mW             57.81 mW
Drop on ``VDD``                     2.9 mV (0.41%)       4.5 mV (0.64%)       10.6 mV (1.51%)
Drop on ``VSS``                     4.2 mV (0.60%)       4.2 mV (0.60%)       11.1 mV (1.59%)
Scan chains                         32 of 377 or 378     32 of 377 or 378     32 of 449 or 450
=================================== ==================== ==================== ====================

The port margins are those of the readback of the timing views, with the
external delays of the level. The power and drop figures rest on the
typical-only SRAM views and are estimates.

10 Metal-only changes
=====================

10.1 Spare cells
----------------

The final layout of each level carries clusters of spare cells, so that a
late change can be made in metal and vias alone. Each cluster ``NN`` holds 14
RVT spare cells and two tie cells, placed with the logic and fixed after
legalization. The clusters lie on a staggered grid over both legs of the L,
with one more for every five on the grid in the densest logic, so that every
logic cell has a spare of each kind within 20 um. The clusters of each level
are listed below, from the spare check of its sign-off run.

=========== ========== ======== ========= ============= ===================== =========================
Level       Clusters   On the   Extra     Grid pitch    Largest distance to   Picture
                       grid                             a spare
=========== ========== ======== ========= ============= ===================== =========================
dser        74         62       12        27.5 um       16.2 um (icg),        ``doc/spares.png``
                                                        run 54
dser_1ghz   74         62       12        27.5 um       16.5 um (xor2),       ``doc/spares_1ghz.png``
                                                        run 55
dser3       90         75       15        27.0 um       17.0 um (icg),        ``doc/spares3.png``
                                                        run 56
=========== ========== ======== ========= ============= ===================== =========================

``make spares-picture`` draws the pictures, and ``spares.txt`` in the
level's layout folder (``build/flow/``, ``build/flow_1ghz/``,
``build/flow3/``) lists each cluster's place. The cells of one cluster are
listed below.

========= ================= ===== ==========================================
Kind      Cell              Count Instances
========= ================= ===== ==========================================
inv       ``INVx2``         2     ``spare_NN_inv_0``, ``spare_NN_inv_1``
buf       ``BUFx2``         2     ``spare_NN_buf_0``, ``spare_NN_buf_1``
nand2     ``NAND2x1``       2     ``spare_NN_nand2_0``, ``spare_NN_nand2_1``
nor2      ``NOR2x1``        2     ``spare_NN_nor2_0``, ``spare_NN_nor2_1``
ao22      ``AO22x1``        1     ``spare_NN_ao22_0``
oa22      ``OA22x2``        1     ``spare_NN_oa22_0``
xor2      ``XOR2x1``        1     ``spare_NN_xor2_0``
flop      ``SDFHx1``        2     ``spare_NN_flop_0``, ``spare_NN_flop_1``
icg       ``ICGx1``         1     ``spare_NN_icg_0``
tie low   ``TIELOx1``       1     ``spare_NN_tielo``, driving ``spare_NN_lo``
tie high  ``TIEHIx1``       1     ``spare_NN_tiehi``, driving ``spare_NN_hi``
========= ================= ===== ==========================================

Every spare input is tied to ``spare_NN_lo`` and every output is open. The
flops are clocked by the ``clk`` tree and the clock gate's clock is tied low.
Spare gates, tie cells and tie nets are dont_touch.

10.2 Patch
----------

A change is written as a patch, a text file of the statements listed below,
one a line, taken in order. A ``#`` starts a comment.

============================== =============================================
Statement                      Effect
============================== =============================================
``net NAME``                   creates a net, which must not exist yet
``connect CELL PIN NET``       connects a free signal pin to a net
``disconnect CELL PIN``        frees a pin from its net
============================== =============================================

The patch can name existing cells and nets and the nets that it creates. It
has no statement that adds, removes, sizes or moves a cell, so every cell,
fill included, stays where it is. The round refuses a patch that names a cell,
pin or net that does not exist, connects a pin that is still on a net, leaves
open an input that it freed, or leaves a net that has loads with no driver or
with several. A net left with no pin is removed. Spares taken into use are set
dont_touch again, so that later repairs leave them as they are.

10.3 Making and signing off a change
------------------------------------

A change is made on the final layout of one level in the steps below
(``LEVEL=dser_1ghz`` for the 1 GHz grade, ``LEVEL=dser3`` for the three-lane
level).

1. Build the final layout with ``make final``. Its DEF must have the digest
   recorded in ``eco/base_850mhz.sha256`` (``eco/base_1ghz.sha256``,
   ``eco/base_dser3.sha256``). The round checks the digest and stops on any
   other layout, because a patch names cells and nets of one layout only.
   The digests and trial patches in ``eco/`` are those of the 5.0 layouts of
   commit 1bfa6c8 (``5918cea6...`` at 850 MHz, ``bbc82e05...`` at 1 GHz and
   ``5cdf59b3...`` for ``dser3``, run 71). The layouts of the register access
   repairs (run 75) replace them and have no round of their own, so the
   rounds run from a checkout of 1bfa6c8, and CI reads none of their
   configurations.
2. Choose spares from a cluster next to the logic to change. ``make
   eco-margin ECO_NET=NET`` reports setup and hold through a net at SS and FF
   in func, mbist and shift, on the final layout's extracted wires.
3. Write the patch and run ``make eco ECO_PATCH=FILE``. The round applies the
   patch, removes the wires of every net whose pins changed, routes those
   nets again incrementally and leaves all other wires in place. It stops on
   any router marker other than the 324 markers between the notch pins and
   the die's edge, which every routed stage of the block shows. It prints
   the touched nets, the spares taken into use and the slack through each
   patched net, and writes ``eco.odb``, ``eco.def``, ``eco.v`` and
   ``eco.gds`` to ``build/eco/`` (``build/eco_1ghz/``, ``build/eco3/``).
4. Run ``make eco-signoff``. It builds the outputs of steps 1 and 3 where
   they are missing or out of date, runs the sign-off command on
   ``signoff/dser_eco.toml`` (``signoff/dser_1ghz_eco.toml``,
   ``signoff/dser3_eco.toml``) and then the project's own checks on the
   patched netlist and layout. These configurations have the limits, modes
   and goals of the grade's release and a frozen table that compares the
   round's DEF with the final DEF. The base layers (every cell and its place,
   fill included), pins, pin order and outline must be unchanged, and the
   ECO configurations' goals hold the cells added, removed, resized and
   moved at 0 and the nets rerouted at 14 or fewer. The own checks are the
   assertion run and the four-state reset simulation of the RTL, the scan
   order traced from ``scan_in`` to ``scan_out`` and the scan shift in that
   order, the four-state reset simulation and the memory test of the patched
   netlist, the floorplan and scan targets, the SLVT share, the port register
   clocks, the spare check against the patch, the enum kind bench on the
   patched netlist and the round's bad cases. ``make eco-margin
   ECO_MARGIN=round`` reports the slack through the patched nets after the
   round.
5. Build the hand-off views of the patched layout with ``make eco-views``
   (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode in
   ``build/views_eco/``), read the patched timing models back with ``make
   eco-readback``, list the mask layers that the round changed with ``make
   eco-masks``, and draw the spares used and the rerouted nets with
   ``make eco-picture``.

``make signoff`` signs off the level's own final layout without a round.
The configurations named in step 4 take the level's own synthesized netlist
as the reference of the equivalence check, since the trial changes no
function. A patch that changes the function needs its RTL change and a
netlist synthesized from it as that reference, as release 3.2 had
(section 11). ``make eco-rtl`` and ``make eco-synth``, which made them, stay
in that release's commit.

10.4 Trial
----------

Each level has a trial patch (``eco/trial_850mhz.patch``,
``eco/trial_1ghz.patch``, ``eco/trial_dser3.patch``), written by ``make
eco-trial`` from the level's final layout, that puts the two spare inverters
of one cluster in series into one net. The net's driver then drives the
first inverter, and the second drives the net's load. The function does not
change. The trial is not a release. Its figures on the final layouts of
release 4.0 are listed below, each with the whole chain run by ``make
eco-signoff SIGNOFF_ARGS=--record`` on the release 4.1 checkout. The patches
now in ``eco/`` were written again on the 5.0 layouts of commit 1bfa6c8 and
passed every check of the command but ``record``, with 12 of 12 own checks
(run 71).

====================================== ================== ================== ==================
Figure                                 850 MHz, run 65    1 GHz, run 66      dser3, run 67
====================================== ================== ================== ==================
Net and spares                         ``_036757_``,      ``_036580_``,      ``_046504_``,
                                       cluster 34         cluster 08         cluster 48
Setup through the net at SS, before    +642.1 ps          +466.9 ps          +614.2 ps
Setup through the net at SS, after     +615.1 ps          +441.1 ps          +588.0 ps
Hold through the net at FF, before     +50.7 ps           +48.4 ps           +105.4 ps
Hold through the net at FF, after      +60.2 ps           +57.2 ps           +114.7 ps
Nets touched by the patch              4                  4                  4
Cells added, removed, resized, moved   0, 0, 0, 0         0, 0, 0, 0         0, 0, 0, 0
Nets rerouted (``nets_rerouted``)      4                  4                  4
Sign-off                               PASS, 30 passed,   PASS, 30 passed,   PASS, 30 passed,
                                       12 of 12 own       12 of 12 own       12 of 12 own
                                       checks             checks             checks
Block setup and hold at sign-off       +51.6 ps, +10.6 ps +36.9 ps, +11.3 ps +72.4 ps, +6.8 ps
Reach to an unused spare inverter      18.8 um            25.3 um            27.6 um
Patched views, abstract, read-back     pass               pass               pass
====================================== ================== ================== ==================

The touched nets are the cut net, the two new nets between and behind the
inverters, and the cluster's ``spare_NN_lo``, which loses the inverters'
inputs. The router moved no other wire. The slack through the net comes from
the layout tool on the final stage's extraction before the round and on the
round's own after it, and the block slack from the sign-off command, which
is that of the base layout. The round uses both inverters of its cluster. At
1 GHz and in ``dser3`` the nearest unused spare inverter then lies beyond the
plan's 20 um, and the spare check lists that distance and passes, since only
the base layout is held to the reach. The three-lane figures before the round
come from run 64 on the same layout. The trial on the release 3.1 layouts is
recorded in run 44.

11 Release 3.2
==============

11.1 Register change
--------------------

Release 3.2 added ``CTRL.enum_kind`` (section 6.1) by a metal-only change on
the release 3.1 layouts of both grades. In release 3.1 kind 6 was reserved
and ended every such field with error 7. The ports, pin order, outline and
all other registers of release 3.2 are as in release 3.1. From release 4.0
the bit is part of the RTL at every level, ``dser3`` included, and the gate
patches of release 3.2 are no longer applied. Release 3.2 stays buildable
from its commit, f5ce9b5.

11.2 Telling the releases apart
-------------------------------

Software tells release 3.2 from release 3.1 by writing ``CTRL`` with bit 2 set
while ingress is stopped (0x4) and reading ``CTRL`` back. Release 3.2 returns
bit 2 set, and release 3.1 returns it clear because the bit is not
implemented there. ``ID`` stays 0x4453_0002 in both, because the release 3.1
testbench, which also signs off release 3.2, checks ``ID`` as a whole word.
The two-lane levels of release 4.0 read as release 3.2 in every register.

11.3 Changed mask layers
------------------------

``make eco-masks`` compares the release 3.1 and release 3.2 GDS of each grade
layer by layer, flattened, and holds every cell and placement to release 3.1.
In both grades the change redraws the 12 layers below and leaves the other 39
layers of the GDS unchanged, among them the wells, fins, diffusion, gate,
implants, the local interconnect (LIG and LISD), V0, M1 and every cell's own
shapes (runs 47 and 48).

======== ============================ ============================
Layer    850 MHz, polygons of the XOR 1 GHz, polygons of the XOR
======== ============================ ============================
M2       280                          277
V1       185                          216
V2       427                          398
M3       267                          256
V3       198                          204
M4       148                          172
V4       111                          166
M5       85                           113
V5       61                           82
M6       54                           67
V6       49                           56
M7       24                           26
======== ============================ ============================

The block's own routing stops at M7, so M8, M9 and the vias between them keep
the grid of release 3.1. A chip built on release 3.1 masks takes release 3.2
with new masks for M2 to M7 and V1 to V6.
