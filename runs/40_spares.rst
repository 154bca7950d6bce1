.. ----------------------------------------------------------------------------
.. 40_spares.rst  Spare cell clusters and the trial ECO round
.. ----------------------------------------------------------------------------

Run 40: spare cell clusters and the trial ECO round
===================================================

1 Change
--------

Release 3.0 held no spare cell, so a fix found after the masks were made could
only be made on every layer. The layout stage ``7_spares`` now places 74
clusters of 14 spare cells and two tie cells over both legs of the L, after
the chains are stitched and before detailed placement, as Dunbarton-DSER ECO
Plan, sections 3 to 6, describes. A staggered grid of 27.5 um gives 62
clusters and the densest logic 12 more. Detailed placement legalizes the
spares and then fixes them, because the clock tree and routing stages had
moved 152 of them by up to 2.5 um in the first trial. The spare check
(``make final-spares-check``) is the eighth own check of ``make signoff``,
and ``make spares-check`` and ``make spares-check-bad`` run in CI on the
placed layout. The bad case removes cluster 20 and fails on 73 of 74
clusters and 21.5 um to the nearest XOR2 spare.

The metal-only round (``make eco``) was first tried on the spare layouts of
this run's first trial, with a spare inverter pair of one cluster put in
series into one net. The sign-off command with ``--only
frozen,equiv,structure,routing,slack`` passed in both grades, with no cell
added, removed, resized or moved and only the four touched nets rerouted. The
trial on the release layouts is run 44.

2 Results
---------

The layouts below carry the skid change of run 38, the chain order of run 39
and the spares, and are those of release 3.1. Slack is from the sign-off
command run with ``--only slack,electrical,clocks``, setup at SS and hold at
FF in func and mbist.

================================ ================= ================= =================
Figure                           850 MHz           1 GHz             Release 3.0
                                                                     (850, 1 GHz)
================================ ================= ================= =================
spare and tie cells              1,184             1,184             0, 0
largest distance to a spare      16.5 um (nor2)    16.6 um (xor2)    none
starting utilization             53.55%            53.81%            53.29%, 53.26%
setup                            +33.3 ps          +20.9 ps          +13.0, +40.7 ps
hold                             +7.5 ps           +11.9 ps          +10.4, +9.1 ps
routed shift hold buffers        1                 8                 21, 4
SLVT share                       1.0%              3.0%              2.4%, 8.2%
================================ ================= ================= =================

The 850 MHz grade's worst setup path now runs from ``u_reg_file.dest_size[0]``
into ``u_drain.emit_offset[31]``, the ring offset's modulo add. At 1 GHz it
is the ``wr_ready`` input into the output register (``u_drain.wr_mask[1]``),
which still holds its beat while the port stalls. The 1 GHz grade lost
margin to the spares: with the same netlist and stage 7 database, a run
without spares gave +30.5 ps in the layout tool and one with spares +10.8 ps,
on the same ``wr_ready`` path. The clusters change the placement of the logic
around them, and the cause was not traced further. Both grades keep positive slack, and the 850 MHz grade
keeps the +30 ps that finding K2 asks for.

The routed shift repair added 1 buffer at 850 MHz and 8 at 1 GHz, against 3
and 5 in run 39 without spares. The 1 GHz figure rose with the spares'
placement. Where the 8 buffers lie in the chains was not examined.

3 Not run
---------

Power, drop, DRC and LVS were not run on the layouts of this run, and the
crossings check was not run on them. The first whole sign-off of the 1 GHz
layout (run 41) failed that check, and the fix changed the 1 GHz layout. The
850 MHz layout of this run is that of release 3.1 (run 43). The 1 GHz
layout of release 3.1 is described in run 41.
