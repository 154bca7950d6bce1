.. ----------------------------------------------------------------------------
.. 14_grid_ports.rst  Small-macro grid, port buffers and select timing
.. ----------------------------------------------------------------------------

Run 14: small-macro grid, port buffers and select timing
========================================================

Run 12 failed static IR drop on VDD at the frame stack (3.54% against the
specification's 3%). The sign-off command's own drop scripts were run again
on the run 12 placement with each candidate grid, so that every figure below
is sign-off's solver with sign-off's layer resistances and currents. The
currents showed where the drop was taken::

    M6  159.680 141.792 to M6 161.116 141.792   3.567e-03 A
    M7  159.680 139.020 to M7 159.680 141.792   3.414e-03 A
    M5  161.116 141.744 to M6 161.116 141.792   2.384e-03 A

The frame stack (6.08 x 11.20 um, flush against the notch edge) draws
4.4 mW in sign-off's power figures and sits under an M9 strap of each net,
with an M8 strap at its lower edge. Its 6.3 mA came down one M7 strap of
each net and then through a few M6 to M5 and M5 to M4 crossings of thin
straps (0.12 um M5 at 2.688 um over the macro), each only one or two cuts
of 11.8 ohm. The via stack, not the distance to the supply pins, was the
weak link. The type table is fed the same way and read 7.5 mV.

The frame stack and the type table now have a macro grid of their own:
0.312 um M5 at 1.344 um, and M6 and M7 straps of 0.544 um at 2.688 um over
the macro, each level joined to the next. Moving the M8 and M9 mesh instead
(a first attempt) took the M9 strap away from the frame stack and read
3.05%. The worst drop per macro and for the cells, by sign-off's scripts on
the run 12 placement, is listed below.

==================== =============== ===============
Instance             Run 12 (mV)     Run 14 (mV)
==================== =============== ===============
u_frame_ram          24.8 (3.54%)    6.3 (0.89%)
u_type_table         7.5             2.8
cells                6.0             4.4
u_descriptor_l0w1    4.1             4.1
u_arena_bank2        4.0             4.0
other macros         2.9 to 3.9      2.9 to 3.9
==================== =============== ===============

The VSS solver did not run on the regridded copies, whose bottom row lost
its rail vias to the routing already there, so VSS is judged in the closing
run only. The share of each signal layer that the grid takes, as drawn area
over the L of 38,903 um2, is listed below. M1 and M2 carry the rails.

======= ============ ============
Layer   Run 12       Run 14
======= ============ ============
M1      4.17%        4.17%
M2      4.17%        4.17%
M3      0.13%        0.13%
M4      0            0
M5      5.50%        5.90%
M6      10.74%       11.03%
M7      19.50%       19.61%
======= ============ ============

Review finding F1 moved the port buffers and the test nets' trees out of the
ECO. Every port whose net reaches logic now gets a buffer before global
placement (718 of them), each scan input one when the chains are stitched,
and placement repair runs with ``scan_en`` and ``test_mode`` free, so the
clock tree, hold repair and routing see the final structure. The ECO stage
now only repairs the last misses on extracted wires::

    eco: 36 cells added, 8 resized, 0 removed
    eco: 36 nets added, 0 removed
    eco:     36 BUFx2_ASAP7_75t_R

Those are hold buffers, with the ECO's hold margin raised from 5 to 12 ps
after a first pass ended at +5.6 ps. Review finding F2 replaced the false
path from the memory test select with a two-cycle path, which synthesis
and placement now time (63,041 cells against 63,030). The figures of the
layout tool, on its own extraction, are listed below.

=============================== ============== ==============
Figure                          Run 11         Run 14
=============================== ============== ==============
WNS after placement, SS         n/a            +54.4 ps
WNS after routing, SS           n/a            +20.6 ps
WNS final, SS                   +37.1 ps       +30.9 ps
Hold final, FF                  +12.0 ps       +12.2 ps
Cells changed by the ECO        242 buffers    36 buffers,
                                and repair     8 resized
Router markers                  324            324
=============================== ============== ==============

The router's 324 markers at the notch pins remain (review finding F3). A
check-only pass of the router on the routed database gave 324 markers with
the L-shaped die and none with the die set to its bounding box, every one an
end-of-line spacing or short against ``obstruction:`` at x 165.348 or y
94.500. The router blocks the area outside a polygon die on every layer,
and each notch pin ends on that boundary. The object is the router's own
model of the die outline, so no blockage of the flow can be removed to mend
it, and the pins stay on their edge. The item stays open.

Not run here: the VSS drop of the candidate grids, and the sign-off checks,
which the closing run makes on this flow.
