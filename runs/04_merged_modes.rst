.. ----------------------------------------------------------------------------
.. 04_merged_modes.rst  Memory test paths closed with the functional ones
.. ----------------------------------------------------------------------------

Run 04: memory test paths in the layout
=======================================

Up to run 03 synthesis and layout read the functional constraints alone, in
which the memory test select holds every SRAM multiplexer on its functional
side. The test side was then never repaired. With the RTL of this run the
placed mbist mode failed by 208 ps on the test data broadcast, one flop that
drives the write data of all sixteen macros::

    Startpoint: u_mbist.test_data$_DFF_P_
    u_buffer_bank0.u_macro/wd_in[247] (fakeram7_64x256) 1091.0 1299.3 -208.3 (VIOLATED)

Synthesis and layout now read a merged file (constraints/merged.sdc) in
which the select is left free, so both sides of every multiplexer are timed,
and paths from the select flop itself are not timed since it holds still in
both modes. Sign-off still reads each mode's own file. The figures below are
for the placed design, with ideal clocks.

===============  =============================  ==========================
Figure           Functional constraints alone   Merged constraints
===============  =============================  ==========================
Netlist cells    59,484                         59,172
WNS func         +35.8 ps                       +24.0 ps
WNS mbist        -208.3 ps                      +24.0 ps
TNS mbist        -27,768.5 ps                   0
Hold, FF         -11.2 ps                       -11.2 ps
===============  =============================  ==========================

The worst path of both modes is now in the decoder, from
u_decoder.child_end[0] through a chain of sixteen full adders to
u_decoder.skip_distance[15], with 24.0 ps to spare. The netlist met the clock
by 15 ps in the synthesis estimate, with 11,391 registers and 9 clock gates.
Shift has 1,382 ps of setup slack and -31.2 ps of hold before the clock tree,
which repairs hold at FF.

The floorplan was unchanged at 273.024 x 170.640 um, and the 11,387 scan
flops formed 32 chains of 355 to 356. The SLVT share was 1.9% of 62,735
cells. Not run: the whole sign-off.
