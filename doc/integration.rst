=================================
Dunbarton-DSER Integration Notes
=================================

1 Block
=======

Dunbarton-DSER is a flat ASAP7 block with an L-shaped outline. The RPC offload
chip places eight instances, one for each receive queue group, each beside its
RPC scheduler. The function, formats and budgets are given in Dunbarton-DSER
Block Specification, and the ports, registers and results in Dunbarton-DSER
Interface.

2 Clocks and resets
===================

The chip provides the clocks and resets listed below. Each enters on its own
pin, and no clock is divided inside the block.

============ ============================ ==========================================
Signal       Edge                         Provide
============ ============================ ==========================================
clk          bottom                       core clock, 850 MHz in func and mbist
reg_clk      notch, vertical edge         register port clock, 200 MHz, any phase
                                          relation to ``clk``
rst_n        bottom                       core reset, active low, asynchronous
reg_rst_n    notch, vertical edge         register port reset, active low,
                                          asynchronous
============ ============================ ==========================================

Both resets may assert at any time. They are released inside the block through
synchronizers, and the chip needs no reset synchronizer for them. Each reset
must be held for its minimum length (Dunbarton-DSER Block Specification,
section 6) with its clock running. ``clk`` must also run while ``reg_rst_n``
is asserted, because the core side of the register crossing takes that reset
on ``clk``. In scan shift both clocks are driven at 100 MHz from one waveform.
Outside scan test ``test_mode`` and ``scan_en`` are held at 0.

After ``rst_n`` the scheduler must expect ``done_seq`` to start again at 0.
Messages that were in flight get no completion, and the destination ring must
be set again (section 6).

3 Pins
======

The pins are placed on the edges listed below. Pin counts and pitches are
given in Dunbarton-DSER Block Specification, section 9.2. The pin order along
each edge is fixed by the pin placement and is read from the LEF view.

===================================== ==============================================
Edge                                  Ports
===================================== ==============================================
left, between the byte buffer banks   ingress (``in_``) from the DMA engine
right edge of the lower leg           write stream (``wr_``) to the memory fabric
notch, horizontal edge                completion (``done_``) to the scheduler
notch, vertical edge                  register port (``reg_``, with ``reg_clk`` and
                                      ``reg_rst_n``) to the scheduler
bottom                                ``scan_in``, ``scan_out``, ``scan_en``,
                                      ``test_mode``, ``clk``, ``rst_n``
===================================== ==============================================

The port budgets assume the external delays, driver and load given in
Dunbarton-DSER Block Specification, section 10.3. The chip's paths to and from
each port must fit within its external delay.

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are on M9 and cover the whole L. The block
has one power domain and no power switch. Its static IR drop limit
(Dunbarton-DSER Block Specification, section 11) is the block's share. The
drop of the chip grid down to the M9 pins adds to it, and the chip grid must
be sized for its share on top. The power figures of that section are
estimates.

5 Outline and keep-out
======================

The outline is the L of Dunbarton-DSER Block Specification, section 9.1. The
upper right corner of the bounding box belongs to the RPC scheduler. The block
has no cells, wires or grid there, and the scheduler is placed in it against
the two notch edges, where the completion and register ports face it. Inside
the L the block's signals use M1 to M7 and its grid uses M1, M2 and M5 to M9.
The outline is set again at RTL freeze. Until then the sizes in the
specification are planning figures.

6 Table loading
===============

The tables are held in SRAM and are undefined at power-up and after a memory
test. All entries must then be written. Tables are loaded with this sequence:

1. Stop the DMA engine at a message boundary, write ``CTRL`` with 0 and clear
   ``ERROR`` by writing 3.
2. Read ``STATUS`` until ``decoder_idle`` and ``ingress_empty`` are set.
3. Write each of the 128 type entries and 512 descriptors, hi word first,
   then lo word. Entries not in use are written with their valid bit clear.
4. Read ``ERROR``. If ``access_refused`` is set, a table write was dropped.
   Clear it by writing 1 and repeat the load.
5. If the ring is unset (``STATUS.ring_set`` clear) or is to change, wait for
   ``arena_empty`` and write ``DEST_SIZE`` if needed, then ``DEST_BASE``.
   Because the ``DEST_BASE`` write sets the space from ``DEST_SIZE``, the size
   is written first.
6. Write ``CTRL`` with 1.

All types share the 256 sets of two ways. The seed of each type must be chosen
so that no set receives more than two descriptors in all, because a third one
cannot be stored in that set.

The scheduler returns ring space once it is done with a message's objects, by
writing ``DEST_RETURN`` with ``32 * ceil(done_length / 32)`` bytes for each
good message. Returns may be grouped, but their sum must not exceed the space
handed out.

7 Memory test
=============

The memory test runs March C- on all 16 macros at speed. It is started from
the register port in the same way in the system and in production test, with
``test_mode`` and ``scan_en`` at 0. It is used as follows:

1. Stop the DMA engine and write ``CTRL`` with 0.
2. Read ``STATUS`` until bits 0 to 3 are set, so that no message or
   completion is still held.
3. Write ``CTRL`` with 2 to start the test, and read ``ERROR`` to see that
   the start was not refused.
4. Read ``STATUS`` until ``mbist_done`` is set. ``mbist_pass`` gives the
   result, ``MBIST_FAIL`` names each failing macro and ``MBIST_CYCLES`` the
   length of the test.
5. Load the tables again (section 6).

The macro order of ``MBIST_FAIL`` is given in Dunbarton-DSER Block
Specification, section 8. The algorithm, the interlocks with traffic, the
length and the timing of the test are given in Dunbarton-DSER Memory Test.

8 Hand-off views
================

The Makefile builds the views listed below from the routed database. Timing
views use typical-only SRAM models for the macro arcs, and their macro timing
is an estimate.

========= ========================================================================
View      Content
========= ========================================================================
GDS       merged layout of the block
LEF       abstract with the L outline, signal pins on their edges, ``VDD`` and
          ``VSS`` on M9, and obstructions over the L
Liberty   timing model of the block at the SS and FF corners
netlist   routed Verilog netlist, scan chains included
SPEF      parasitics extracted from the routed design
SDC       constraints of the three modes (func, shift, mbist)
========= ========================================================================
