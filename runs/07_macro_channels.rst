.. ----------------------------------------------------------------------------
.. 07_macro_channels.rst  Logic of each macro pair kept to its channel
.. ----------------------------------------------------------------------------

Run 07: logic of the macro pairs in their channels
==================================================

The floorplan check of run 06 found four macros with more of their connected
cells behind them than on their pin side::

    macros R0 or MY facing logic       12 of 16
        u_arena_bank1.u_macro pins west, logic east
        u_arena_bank3.u_macro pins west, logic east

The cells behind arena bank 1 were the loads of its read data. The drain
joins bank k and bank k+4 into one 64-bit lane of the write stream, so the
bypass gates of bank 1 were drawn toward bank 5, and the memory test compare
gates of bank 1 stood in the channel of banks 2 and 3. Descriptor bank l0w1
had its compare gates east of it, in the channel of the other lane.

Global placement now keeps the logic of each facing pair to a region that
holds the pair, its pin channel and a lane of 12 um of rows along its inner
side. Each region's group holds the cells on the signal pins of its two
macros and, for the arena, the write queue and staging registers of its
banks, as the plan's floorplan places them beside each pair. The legalizer
keeps every other cell out of a region, so the regions are removed once the
placement is legal, and clock and repair buffers may use the channels later.

The counts below are the cells on each macro's signal nets that are level
with it, on its pin side and behind it.

=================  ===========  ===============  ==============
Macro              Pins face    Run 06           Run 07
=================  ===========  ===============  ==============
u_arena_bank1      west         62 / 230         0 / 0
u_arena_bank3      west         167 / 204        0 / 0
u_arena_bank6      east         49 / 190         0 / 0
u_descriptor_l0w1  west         8 / 218          71 / 63
=================  ===========  ===============  ==============

The arena banks now have their logic in the lane above the pair, which the
check does not count as level. Descriptor bank l0w1 passes narrowly. The
cells behind it are the buffers of the table write data, which one driver
sends to all four descriptor banks and the type table. A buffer of that data
for each pair was tried and dropped: the placed slack fell to -216 ps on the
presence read-back path and l0w1 still failed (61 / 64).

On the netlist of run 06 the regions moved the placed slack from +30.7 ps to
+32.7 ps. The RTL fix of the error status and of the table access condition
then came in, and its synthesis gave 59,575 cells and 11,409 registers
(estimate met by 9 ps). Its placement met every floorplan target.

==========================  ===============  ===============
Figure                      Run 06           Run 07
==========================  ===============  ===============
Netlist cells               59,551           59,575
Macros facing their logic   12 of 16         16 of 16
Utilization placed          55.80%           55.86%
Scan chains                 32 of 356-357    32 of 356-357
WNS func and mbist, placed  +30.7 ps         -8.0 ps
Hold at FF, placed          -11.1 ps         -11.2 ps
==========================  ===============  ===============

The placed miss of run 07 is one path, from rst_n through the core reset
synchronizer's clear to wr_valid, bounded to one core period less the write
stream's 640 ps::

    wr_valid (output)                     536.0  544.0   -8.0 (VIOLATED)

The clock tree stage's timing repair closes it (+111.7 ps after routing).

The notch pins were already on their edges in run 06 and still are: the
check finds no pin off its edge on any of the five edges. The router marks
each of the 162 notch pins twice (end of line and short against the notch,
324 markers), as in run 03.
