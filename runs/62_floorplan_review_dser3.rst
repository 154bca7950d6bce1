.. ----------------------------------------------------------------------------
.. 62_floorplan_review_dser3.rst  Three-lane floorplan after its review
.. ----------------------------------------------------------------------------

Run 62: the three-lane floorplan after its review
=================================================

1 Changes
---------

The floorplan of run 61 was reviewed before the first layout (Dunbarton-DSER
Three-Lane Floorplan, section 10). This run takes the findings and one change
found before them, at the placement of the same netlist and outline.

- The M8 straps of this level are offset by 5.376 um in place of 10.304 um.
  At the two-lane offset only a VDD strap crossed the frame stack, which
  stands higher in this outline. Now a strap of each net crosses the frame
  stack and the type table.
- The review report (``make floorplan-review``) measures each descriptor
  channel to the nearest decoder register and to the registers that its read
  data reaches, in place of a box around the decoder that also covered lane
  2's pair (finding R1). It counts the aligner's own cells, and those it
  shares, against its zone (R3). It judges the window's route by the nets and
  horizontal tracks across two cuts of the band under lane 2's pair, and
  counts full gcells over the die beside those of the band (R4). It counts
  flops alone as a unit's registers, as the picture does.

2 Trial: a band of rows between lanes 0 and 2
---------------------------------------------

Finding R1 proposed a band of 12 um of rows between the pairs of lanes 0 and
2, with lane 0's logic in it, so that lane 0's channel opens toward the
decoder. Lane 2's pair moved 14 um down (y 87.4 to 129.4 um) and lane 0's
pair region took the band. The placements are compared below.

==================================== ============== ==============
Figure                               No band        12 um band
==================================== ============== ==============
lane 0, nearest decoder register     25.5 um        43.7 um
lane 0, read data registers, median  70.0 um        74.4 um
lane 0, slack from read data         +29.7 ps       +14.6 ps
lane 1, slack from read data         +17.0 ps       -18.4 ps
lane 2, slack from read data         +23.8 ps       -1.4 ps
cut at x 47.2, tracks used           63.3%          71.2%
band under lane 2, M6 usage          55.5%          63.0%
setup at SS, registers, placed       -3.5 ps        -18.4 ps
==================================== ============== ==============

Every figure grew worse with the band, which narrows the window's way under
lane 2 by 14 um, so it was taken back.

3 Results
---------

The placement without the band, with the new M8 offset, gives the figures
below. The clock tree stage was run on it as well.

=================================== ============================
Figure                              Run 62
=================================== ============================
floorplan and scan check            36 of 36 figures met
spare check                         31 of 31, 16.8 um (icg)
starting utilization                53.50%
setup at SS, registers, placed      -3.5 ps (``u_arena.aw_ready``)
setup at SS, ports, placed          -46.1 ps (``rst_n`` to ``wr_valid``)
setup at SS after the tree          +31.6 ps (``u_decoder.position[0]``)
``rst_n`` to ``wr_valid`` after     +80.1 ps
the tree
hold at FF after the tree           +10.0 ps
port registers off the mean         6.8 ps (left edge), within 30 ps
arrival after the tree
global route overflow               0 gcells
aligner, all its cells              69.7% of its zone's rows
=================================== ============================

Not run: routing, the sign-off command and the drop analysis of the new M8
offset.
