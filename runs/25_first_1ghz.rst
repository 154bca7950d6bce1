.. ----------------------------------------------------------------------------
.. 25_first_1ghz.rst  First routed layout of the 1 GHz grade
.. ----------------------------------------------------------------------------

Run 25: first routed layout of the 1 GHz grade
==============================================

The placement of run 24 was taken through the clock tree, routing, the shift
hold repairs and the final ECO with the 850 MHz grade's settings and the
1 GHz constraints in every stage (``DSER_GRADE=1ghz make final
BUILD=build/flow_1ghz``, 8 threads, about 12 minutes). Synthesis at the
period and the stock repair of each stage were the only fixes, as the first
step of the plan.

Setup and hold met at every stage::

    9_cts         worst slack max 13.90    worst slack min 10.00
    10_route      worst slack max 10.52    worst slack min 10.40   (global routes)
    11_final      worst slack max 12.33    worst slack min 12.10   (extracted)

The sign-off command's slack, electrical and clocks checks passed on the
final layout with a local configuration that includes the 1 GHz limits and
gives each mode ``DSER_GRADE=1ghz``::

    PASS  electrical   19 of 19 items passed, 1153 s
    PASS  slack        66 of 66 items passed, 1155 s
    PASS  clocks       24 of 24 items passed, 3480 s
    figures: period_ns=1 setup_slack_ns=0.011755 hold_slack_ns=0.010602

The worst setup path is a write stream register behind ``wr_ready``
(``u_drain.wr_data``, +12.3 ps by the layout tool, 138 um from the pin), then
the drain's ring offset and the decoder's skip distance, which are logic
depth. The SLVT share is 2.8% (2,082 of 73,359 cells).

The floorplan check failed on one figure::

    macros R0 or MY facing logic  15 of 16  u_descriptor_l0w1.u_macro pins west, logic east MISS

Lane 0 way 1 faces west, but 85 cells on its write data nets stood east of
it against 75 to the west. Each table write data bit reaches all four
descriptor banks and, for 36 bits, the type table, on one net, so the
buffers of those nets stand where the other macros pull them. Global
routing's repair added most of them, since the check still passed after the
clock tree (71 west, 60 east). The fix is run 26.

The chain listing of this run was written into the 850 MHz grade's build
folder, since the stitch stage named that folder. It now goes beside the
stage's own database.

=========================== ================ ================
Figure                      Run 24 placement Run 25 final
=========================== ================ ================
Setup slack, func and mbist +18.5 ps         +11.8 ps
Setup slack, shift          +1,472.2 ps      +1,442.4 ps
Hold slack, func (FF)       +0.5 ps          +11.4 ps
Hold slack, shift (FF)      -5.8 ps          +10.6 ps
Port registers off the mean not built        16.5 ps
Clock skew, latency (SS)    not built        30.9, 250.2 ps
SLVT share                  not counted      2.8%
Standard cells              63,463           73,359
Macros facing their logic   16 of 16         15 of 16
=========================== ================ ================

The final figures are sign-off's, but for SLVT, the cell count and the
floorplan check. The router's 324 markers at the notch pins remain as in
the 850 MHz grade. Not run on this layout: the rest of the sign-off, the
GDS and the project's scan, four-state and memory test simulations.
