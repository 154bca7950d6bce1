.. ----------------------------------------------------------------------------
.. 26_macro_buffers.rst  Own write data buffers of the descriptor banks
.. ----------------------------------------------------------------------------

Run 26: own write data buffers of the descriptor banks
======================================================

Run 25 met timing at 1 GHz but left lane 0 way 1 of the descriptor table
facing away from its logic, because the table write data reaches all four
descriptor banks, and for 36 bits the type table, on one net a bit. In the
1 GHz grade each macro on a net that reaches more than one macro pair now
gets a buffer of its own beside its pins before global placement, which
joins its pair's placement region. That is 324 buffers on 66 nets (64 write
data bits and two write enables). The 850 MHz grade takes no such buffers.

A first build placed the buffers but did not keep them. Timing-driven global
placement removes the buffers that it finds inside a net, and every one was
gone by the clock tree. That build passed the floorplan check all the same
(110 cells west of the macro and 80 east on its nets, +22.2 ps setup), by a
new draw of the placement and not by the fix, so it was not taken. The buffers and their nets
to the macros are now kept from the placer and from repair, and the second
build kept all 324.

Lane 0 way 1 then has only its own buffers on its write data nets, all on the
side of its pins::

    run 25, 11_final.def  west 75  east 85 (wd_in)   15 of 16 facing
    run 26, 11_final.def  west 74  east 0            16 of 16 facing

The placement of this build misses by 11.5 ps in func and mbist, on the reset
to ``wr_valid`` port path across the lower leg, which the clock tree stage's
repair closes. Shift hold at placement is -11.2 ps before its repair. The
worst paths of the final layout are now logic depth::

    u_drain.ring_offset      +26.3  logic 784.3  wire 30.5  26 gates  from u_arena.message_take
    u_decoder.skip_distance  +36.8  logic 779.8  wire 24.7  21 gates  from u_decoder.child_end
    u_drain.ring_space       +40.0  logic 779.8  wire 35.7  24 gates  from u_arena.message_take

The write stream registers behind ``wr_ready``, worst in run 25, have more
than 45 ps. The figures by the layout tool's extraction are listed below.

=========================== ============== ==============
Figure                      Run 25         Run 26
=========================== ============== ==============
Setup slack, func, mbist    +12.3 ps       +26.3 ps
Setup slack, shift          +1,397.1 ps    +1,532.9 ps
Hold slack, every mode (FF) +12.1 ps       +12.1 ps
Setup slack, placement      +18.5 ps       -11.5 ps
Setup slack, clock tree     +13.9 ps       +16.0 ps
SLVT share                  2.8%           5.2%
Standard cells              73,359         73,378
Cell area                   10,521.9 um2   10,486.9 um2
Macros facing their logic   15 of 16       16 of 16
Floorplan check             34 of 35       35 of 35
=========================== ============== ==============

The sign-off command's slack and electrical checks were run on this layout
with the local 1 GHz configuration. Slack passed, at +31.5 ps setup (SS) and
+8.8 ps hold (FF) in func and mbist, and +8.8 ps hold in shift. Electrical
failed on the scan enable tree::

    FAIL  electrical   16 of 19 items passed, 1354 s
            fail slew/func/SS: 11 pins over; worst u_ingress.u_window0_gate.u_cell/SE 0.3626 ns (at most 0.32)

The pins are the ten scan flops and one clock gate behind one INVx1 of the
scan enable tree (``rebuffer1912``), which timing-driven global placement
put in the ingress area by the left edge. The clocks check was stopped
unfinished when run 27 began, so it is not judged here. Run 25's layout,
with other cells there, had passed electrical.
