.. ----------------------------------------------------------------------------
.. 51_eco_trial_4_0.rst  Trial metal-only round on the 4.0 layouts
.. ----------------------------------------------------------------------------

Run 51: trial metal-only round on the release 4.0 layouts
=========================================================

1 Round
-------

The gate patches of release 3.2 named cells and nets of the 3.1 layouts, and
their function is now in the RTL, so they left ``eco/`` and ``make
signoff``. Release 3.2 stays buildable from its commit, f5ce9b5. The base of
later metal-only changes is the 4.0 final layout of each grade (run 50), and
``make eco-trial`` wrote its digest and a new trial patch from it: the two
spare inverters of one cluster in series on a net with one driver and one
load beside that cluster, with at least 400 ps of setup slack. The function
does not change.

========================= ======================== ========================
Figure                    850 MHz                  1 GHz
========================= ======================== ========================
base digest               ``4c67634b...``          ``f582e4a9...``
net, driver to load       ``_017013_``,            ``_035243_``,
                          ``_068528_/Y`` to        ``_086323_/Y`` to
                          ``_069288_/A1``          ``_086324_/A``
spares                    ``spare_25_inv_0``, _1   ``spare_48_inv_0``, _1
========================= ======================== ========================

The slack through the patched net before and after the round, from ``make
eco-margin`` in the layout tool on each stage's extracted wires, is listed
below (func and mbist alike; shift has the same hold).

================= ====================== ======================
Figure            850 MHz                1 GHz
================= ====================== ======================
setup at SS       +905.6, +878.1 ps      +490.5, +464.1 ps
hold at FF        +53.5, +63.6 ps        +57.5, +67.4 ps
================= ====================== ======================

These layouts come from the RTL before the lane generalization was merged
(commit 2586c78), whose two-lane netlist differs; run 52 lays both grades
out again from that RTL, and its digests and trial patches replace these in
``eco/``.

2 Sign-off
----------

``make eco-signoff SIGNOFF_ARGS=--record`` ran in the clean checkout of run
50, pulled to commit d38dda2, the 1 GHz grade first. It rebuilt each final
layout, whose digest matched the one recorded, made the round and ran the
sign-off command under ``signoff/dser_eco.toml`` or
``signoff/dser_1ghz_eco.toml``, then the 12 own checks of the round. The last
lines were::

    SIGNOFF PASS dser_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

The figures of the round are listed below.

===================================== ================ ================
Figure                                850 MHz          1 GHz
===================================== ================ ================
base layers, pins, pin order, outline 0 changes        0 changes
cells added, removed, resized, moved  0, 0, 0, 0       0, 0, 0, 0
nets rerouted (goal at most 14)       4                7
block setup, hold                     +73.9, +5.2 ps   +40.1, +11.5 ps
power                                 68.2 mW          72.0 mW
===================================== ================ ================

At 850 MHz the round rerouted only the cut net, the two new nets and the
cluster's tie net. At 1 GHz the router moved three more nets beside them.
Block setup, hold and power equal those of the base layouts (run 50). The
spare check of each round lists the reach to an unused inverter beyond the
plan's 20 um, since the patch uses both inverters of its cluster (850 MHz,
then 1 GHz)::

    spare check, eco.def: 74 of 74 clusters complete, 2 spares in use as the patch names, largest distance 24.7 um to inv spare (20 um), 32 of 33 figures met, listed beyond the plan: largest distance to inv spare 24.7 um: pass
    spare check, eco.def: 74 of 74 clusters complete, 2 spares in use as the patch names, largest distance 25.6 um to inv spare (20 um), 32 of 33 figures met, listed beyond the plan: largest distance to inv spare 25.6 um: pass

3 Not run
---------

The round's hand-off views, mask layer comparison and release bars were not
run. The pictures of the rounds (``doc/eco_trial.png`` and
``doc/eco_trial_1ghz.png``) were drawn from the same rounds in the working
checkout.
