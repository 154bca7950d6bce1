.. ----------------------------------------------------------------------------
.. 24_released_1ghz.rst  Released layout and first placement at 1 GHz
.. ----------------------------------------------------------------------------

Run 24: released layout and first placement at 1 GHz
====================================================

The released 850 MHz layout (final database and its extracted parasitics)
was timed with the func constraints of the 1 GHz grade, and the block was
then synthesized and placed at 1 GHz with the flow of the 850 MHz grade, to
find the causes of the failing paths before any fix. The layout tool's own
analysis of the worst path of each register gave the logic, buffer and wire
delay, the distance and the skew of each path.

On the released layout 2,569 endpoints of 184 registers fail::

    worst slack max -158.1
    tns max -106596.5
    u_type_table.u_macro/addr_in  -158.1  logic 763.5  wire 133.9  155.9 um  from u_ingress.window0_len
    u_drain.ring_offset           -156.7  logic 947.5  wire  34.9   22.2 um  from u_arena.message_take
    u_decoder.end_limit           -151.2  logic 880.3  wire  87.7   10.5 um  from u_ingress.window0_len

Most failing paths run 20 to 27 gates with 750 to 950 ps of logic and short
wires, so the netlist built for 1.176 ns is the main cause. The type table
and frame stack addresses add 120 to 135 ps of wire across the upper leg, the
window clock gates are clocked about 95 ps ahead of their flops, and the
write stream registers behind ``wr_ready`` lose 96 ps to the tighter budget.
The classes and their fixes are set out in Dunbarton-DSER 1 GHz Speed Grade,
sections 2 and 4.

Synthesized at 1 GHz, the netlist has 63,463 cells, 422 more than at
850 MHz, and synthesis estimates a miss of 96 ps (from
``u_ingress.window0_len`` to the window clock gate). After placement and its
repair every mode meets with ideal clocks. The worst classes are the reset to
``wr_valid`` port path (+18.5 ps, 226 um across the lower leg) and the
decoder's ``end_limit`` (+23.5 ps, 25 gates).

The figures are listed below.

=========================== ================ ================
Figure                      Released, 1 GHz  First placement
=========================== ================ ================
Netlist cells               63,025           63,463
Setup slack, func           -158.1 ps        +18.5 ps
Setup slack, mbist          not timed        +18.5 ps
Setup slack, shift          not timed        +1,472.2 ps
TNS, func                   -106.6 ns        0
Hold slack, func (FF)       +13.9 ps         +0.5 ps
Hold slack, shift (FF)      not timed        -5.8 ps
Failing endpoints, func     2,569            0
=========================== ================ ================

The placement's hold figures are before the clock tree and its repair. The
released layout was timed in func only, since mbist shares its paths and
shift is not at the core period.
