.. ----------------------------------------------------------------------------
.. 27_test_slew.rst  Slew margin of the placement repair
.. ----------------------------------------------------------------------------

Run 27: slew margin of the placement repair
===========================================

Run 26 failed sign-off's slew limit at 11 scan enable pins, 0.363 ns against
0.32 ns. The scan enable and test mode trees are repaired for slew only in
placement, where they are freed from case analysis for one repair on
estimated wires. Every later step holds them constant, so no repair on the
clock tree, global routes or extracted wires sees them again. The leaf
inverter and its net, by the layout tool::

    8_place, estimated wires   rebuffer1912/Y  216.7 ps   wire 4.4 fF, 10 loads
    11_final, extracted wires  rebuffer1912/Y  363.4 ps   limit 320 ps

This run gave the placement repair a slew margin of 20% in the 1 GHz grade.
The inverter read 217 ps on estimated wires, under the 256 ps that the margin
leaves, so the repair did not touch it, and the final layout read 363.7 ps
again (setup +19.6 ps, hold +12.1 ps by the layout tool, SLVT 4.2%). Routing
in the crowded ingress area makes the wire 67% slower than its estimate, more
than any margin on every net can cover without buffering the whole block.
The change was taken back and run 26's layout was rebuilt from its
settings.

The fix at the cause, a repair of the test trees on extracted wires, is
run 28.
