.. ----------------------------------------------------------------------------
.. 44_eco_trial.rst  Trial metal-only round on the release 3.1 layouts
.. ----------------------------------------------------------------------------

Run 44: trial metal-only round on the release 3.1 layouts
=========================================================

1 Round
-------

The trial round ran in the clean checkouts of runs 42 and 43, on the final
databases that those runs built from commit 1875822. ``make eco`` first
matched each final DEF's digest with the one in ``eco/`` and then applied the
grade's trial patch, which puts the two spare inverters of one cluster in
series into one net. The function does not change. The round is not a
release. Each round took under a minute, the GDS merge included, and its log
ended (850 MHz)::

    eco: spare in use spare_29_inv_0           INVx2_ASAP7_75t_R
    eco: spare in use spare_29_inv_1           INVx2_ASAP7_75t_R
    eco: router left 324 markers, 324 of them at notch pins
    eco: slack through _020392_: setup SS 712.0, hold SS 166.4, setup FF 935.0, hold FF 76.9

2 Sign-off
----------

``make eco-signoff`` runs the sign-off command on ``signoff/dser_eco.toml``
and ``signoff/dser_1ghz_eco.toml``, whose frozen check starts from the
grade's final DEF and keeps its base layers, pins, pin order and outline. The
first 1 GHz run, without ``--record``, ended::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dser_1ghz_eco: run once with --record, and commit it
    SIGNOFF FAIL dser_1ghz_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every other check passed. The first 850 MHz run, which would have met the
same record error, was stopped, and both grades were run again with
``SIGNOFF_ARGS=--record`` (48 minutes each, side by side at 4 threads)::

    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dser_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen figures are listed below.

===================================== ============ ============
Figure                                850 MHz      1 GHz
===================================== ============ ============
base layers, pins, pin order, outline 0 changes    0 changes
cells added                           0            0
cells removed                         0            0
cells resized                         0            0
cells moved                           0            0
nets rerouted                         4            4
setup through the net, before, after  +739.2,      +415.8,
(layout tool, SS)                     +712.0 ps    +377.3 ps
hold through the net, before, after   +66.6,       +56.2,
(layout tool, FF)                     +76.9 ps     +70.9 ps
block setup, hold, power              +33.3 ps,    +27.1 ps,
                                      +7.5 ps,     +10.9 ps,
                                      68.2 mW      72.3 mW
===================================== ============ ============

The four rerouted nets are the cut net, the two new nets and the cluster's
tie net, so the router moved no other wire.

3 Not run
---------

The project's own checks of the routed netlist (scan shift, four-state reset,
memory test) are not wired to the patched netlist and were not run.
