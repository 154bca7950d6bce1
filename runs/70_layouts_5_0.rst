.. ----------------------------------------------------------------------------
.. 70_layouts_5_0.rst  First layouts of release 5.0 at every level
.. ----------------------------------------------------------------------------

Run 70: first layouts of release 5.0 at every level
===================================================

The 5.0 RTL freeze (commit 7dbe45b) set the outlines from the freeze
netlists, and each level was laid out on its new outline and signed off with
``make signoff LEVEL=NAME`` in the main checkout, without ``--record``: the
850 MHz grade and ``dser3`` at commit 0ef5a80, the 1 GHz grade at 8c0e77a
(the same design files). Two sign-offs ran side by side at 8 threads.

A first pass failed before the command ran. The open area rows of
``signoff/pending`` were keyed by a level's name with a check that the
configuration does not have, which the command refuses (SIGNOFF ERROR), and
at 850 MHz the final floorplan check found 8 chain ends 32 um from their scan
pins. With the clock gates fewer flops are left on the ungated root, and
recurrence registers of the decoder became chain ends, which timing repair
then drew back towards the decoder. The scan stitch now passes over flops
with under 100 ps of placed setup slack for the ends at every level, as it
already did with three lanes, and the rows take keys of their own.

Every check of the command passed at each level but ``record``, whose
recorded figures are those of release 4.1 (cells, areas and power all moved,
as they must). Every own check passed: 9 of 9 at each level.

    SIGNOFF FAIL dser (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL dser_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL dser3 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
    make signoff: SIGNOFF FAIL from the command, 9 of 9 own checks passed

The figures of each level are listed below beside release 4.1 (runs 65 to
67). Setup is at SS and hold at FF, from the command.

==============================  ===================  ===================  ===================
Figure                          ``dser``             ``dser_1ghz``        ``dser3``
==============================  ===================  ===================  ===================
Box (um)                        272.160 x 170.100    272.160 x 170.100    295.488 x 184.680
Box area, 4.1 (um2)             46,294 (47,478)      46,294 (47,478)      54,571 (56,178)
Starting utilization            53.29%               53.86%               53.56%
Cells synthesized, placed       55,413 / 65,781      57,744 / 68,192      70,485 / 83,081
Cell area placed, 4.1 (um2)     9,994.5 (10,502.4)   10,211 (10,593.9)    12,638 (13,283)
Setup at SS, 4.1 (ps)           +61.4 (+51.6)        +54.7 (+36.9)        +71.3 (+72.4)
Hold at FF, 4.1 (ps)            +9.8 (+10.6)         +11.7 (+11.3)        +11.6 (+6.8)
IR drop VDD / VSS               0.38% / 0.48%        0.37% / 0.48%        1.60% / 1.35%
Workload power, 4.1 (mW)        62.20 (68.25)        64.63 (71.69)        69.90 (77.39)
Window power, 4.1 (mW)          87.0 (92.1)          94.1 (100.2)         102.9 (109.6)
Scan chains                     32 of 371 to 373     32 of 369 to 374     32 of 440 to 448
Spare reach (at most 20 um)     16.3 um              16.3 um              16.2 um
Port registers off the mean     23.6 ps              20.5 ps              27.4 ps
SLVT share                      2.0%                 5.9%                 3.5%
Field rate a lane               1.000                1.000                0.970
==============================  ===================  ===================  ===================

String bytes a cycle stay 32 and the memory test 2,563 cycles at each level.
The worst setup paths are no longer the write stream's ready into the output
register: at 850 MHz it is the ring size into the drain's emit offset, at
1 GHz the message take pointer into the ring space, and with three lanes the
completion ready into its beat count. The window power comes from ``make
window-power`` on each final layout, and the workload power by group from
``make power-groups`` (Dunbarton-DSER Power, section 7).

The three-lane floorplan review (``make floorplan-review LEVEL=dser3
REVIEW_STAGE=11_final``) gives 37.0 um from lane 0's descriptor pin channel to
the nearest decoder register (release 4.0: 25.5 um), 17.6 um for lane 1 and
2.8 um for lane 2, with +96.8, +101.5 and +113.3 ps on the read data of each
lane. Lane 0's pair stands above lane 2's, whose pins face the decoder, so
decoder cells reach lane 0's channel only through that 14 um channel itself.
The plan's 20 um is not met for lane 0, as in release 4.0, and the read data
has the larger margin.

The router leaves the same 324 markers at the notch pins as in release 4.0,
which the command's DRC passes. The first layouts of each level came from an
earlier pass in a separate checkout on the same RTL, in which the pins of the
notch's vertical edge and of the three-lane right edge found no free track
beside an M5 strap pair; the floorplan now puts those edges between two
pairs.

Not run here: ``--record`` and the release bars, which belong to the release
runs, and the hand-off views of the new layouts.
