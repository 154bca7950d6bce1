.. ----------------------------------------------------------------------------
.. 28_test_trees.rst  Test trees repaired on extracted wires
.. ----------------------------------------------------------------------------

Run 28: test trees repaired on extracted wires
==============================================

The final stage of the 1 GHz grade now frees ``scan_en`` and ``test_mode``
from case analysis for one round of the repair on extracted wires, ahead of
its usual rounds, and holds them again after it. Only the final stage ran
again, from run 26's routed database. The round found the 11 pins of run 26
and mended them with one resized and one added cell::

    Routed: setup slack -2643.836, total -4670505.759, hold slack -5.326, pins at or over limits 11.
    Round 1 kept: setup slack -2520.160, total -4651041.829, hold slack 12.074, pins at or over limits 0.
    The rounds end short of the target (setup), since the clocks that miss are out of reach.
    Routed: setup slack 26.455, total 0.000, hold slack 12.074, pins at or over limits 0.

The setup figures of the free round count paths that only test mode
enables, which no mode times at the core period, and the round left them
alone as out of reach. Once the pins were held again the usual rounds found
nothing to repair. The scan enable leaf of run 26 (``rebuffer1912``) reads
62.4 ps on extracted wires, and the layout tool reports no pin over a slew
or capacitance limit with the test pins free.

The figures by the layout tool's extraction are listed below.

=========================== ============== ==============
Figure                      Run 26         Run 28
=========================== ============== ==============
Setup slack, func, mbist    +26.3 ps       +26.3 ps
Setup slack, shift          +1,532.9 ps    +1,532.9 ps
Hold slack, func (FF)       +12.1 ps       +12.1 ps
Hold slack, shift (FF)      +12.1 ps       +11.6 ps
Scan enable leaf slew (SS)  363.4 ps       62.4 ps
Cells added by the ECO      0              3
SLVT share                  5.2%           5.3%
Standard cells              73,378         73,381
Floorplan check             35 of 35       35 of 35
=========================== ============== ==============

The sign-off command's slack and electrical checks passed on this layout with
the local 1 GHz configuration::

    PASS  electrical   19 of 19 items passed, 1291 s
    PASS  slack        66 of 66 items passed, 1294 s

Its worst figures are +31.5 ps setup at SS in func and mbist, +1,582.1 ps in
shift, and +8.7 ps hold at FF in every mode. The clocks check was still
running when this record was written, and the rest of the sign-off, the GDS
and the project's scan, four-state and memory test simulations were not run
on this layout.
