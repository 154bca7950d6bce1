.. ----------------------------------------------------------------------------
.. 61_floorplan_dser3.rst  First placement of the three-lane floorplan
.. ----------------------------------------------------------------------------

Run 61: first placement of the three-lane floorplan
===================================================

1 Change
--------

The netlist of run 60 was placed with ``make LEVEL=dser3 place`` at commit
7218473, in an outline set from it at 53% (Dunbarton-DSER Three-Lane
Floorplan, section 1): a 299.808 x 187.380 um box with the notch from x
179.874 y 103.140. Lanes 0 and 1 stand on the top edge and lane 2 under lane
0, and the rest keeps the two-lane method (pair regions, macro clock gates,
port buffers, chains stitched by location, spares). The placement was then
routed globally in memory by ``make LEVEL=dser3 floorplan-review``, whose
report gives the figures of the floorplan document.

Three faults came up on the way and were fixed at their cause, each without
a change to the two-lane placement (same DEF digests):

- The spares stage stopped at 119 clusters, past its two-digit numbers.
  Global placement had left 17 inverters in the notch, near the register
  port, and the grid had come down to 23 um to reach them. A cell in the
  notch is now counted at the nearest point outside it, and the grid is 27.0
  um with 90 clusters.
- The floorplan check missed on chain ends: three were 31 to 40 um from
  their pins, since ``improve_placement`` drew them toward their functional
  loads. They are now put back on their sites after it and legalized again.
- With the ends beside their pins the register paths fell from -1.4 to -41.6
  ps (-45.4 ps when the ends were instead held still during
  ``improve_placement``). Two chain tails were registers of the recurrence
  (``u_decoder.position[1]`` and ``[4]``), which the stitch takes as the flops
  nearest to the pins in this outline. It now passes over flops with less
  than 100 ps of placed setup slack (148 of those it looked at), and the
  register paths have -8.4 ps.

2 Results
---------

=================================== ============================
Figure                              Run 61
=================================== ============================
netlist cells                       79,852
placed cells                        about 87,250 logic cells
starting utilization                53.50%, spares counted
floorplan and scan check            36 of 36 figures met
spare check                         31 of 31, 19.0 um (icg)
scan chains                         32 of 449 to 450, 15 lower
setup at SS, registers              -8.4 ps (``u_arena.aw_ready``)
setup at SS, ``rst_n`` to           -46.7 ps
``wr_valid``
recurrence ``u_decoder.position``   +65.9 ps (func)
hold at FF                          -0.0 ps (repaired after the tree)
shift hold                          -11.0 ps (repaired after the tree)
global route overflow               0 gcells
=================================== ============================

The bounded path from ``rst_n`` to ``wr_valid`` is also the worst path of the
two-lane placement, which the clock tree stage closes. ``u_arena.aw_ready``
at -8.4 ps is reported to the RTL engineers with the path.

Not run: the clock tree, routing, the sign-off command and the equivalence
check.
