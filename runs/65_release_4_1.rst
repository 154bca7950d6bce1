.. ----------------------------------------------------------------------------
.. 65_release_4_1.rst  Release 4.1 runs of the three levels
.. ----------------------------------------------------------------------------

Runs 65 to 67: release 4.1
==========================

1 Runs
------

Release 4.1 is commit 37a20cb. It changes no RTL, layout or bench against
release 4.0. It adds the three-lane level's metal-only round, window power at
every level, the read-back of patched views and the test command in lanes.
One clean checkout of it, beside the locked files and with an empty home
folder, ran the steps below on 8 threads.

- ``make signoff LEVEL=NAME SIGNOFF_ARGS=--record`` for ``dser`` (run 65),
  ``dser_1ghz`` (run 66) and ``dser3`` (run 67), one after the other.
- ``signoff run signoff/NAME.toml --release`` on each level, each with an
  output folder of its own, beside the next level's ``make signoff``.
- ``make eco-signoff LEVEL=NAME SIGNOFF_ARGS=--record`` on each level's trial
  round, then ``make eco-masks``, ``eco-masks-bad``, ``eco-views`` (with the
  abstract check) and ``eco-readback``.

At most two sign-off runs were under way at a time. Times and the largest
process are listed below.

========================= ================== ================== ==================
Step                      ``dser`` (65)      ``dser_1ghz`` (66) ``dser3`` (67)
========================= ================== ================== ==================
``make signoff``          33.6 min, 8.2 GB   37.7 min, 8.4 GB   38.2 min, 10.2 GB
release bars              30.9 min, 7.3 GB   27.5 min, 10.6 GB  35.2 min, 12.8 GB
``make eco-signoff``      31.9 min, 11.9 GB  32.4 min, 9.4 GB   36.4 min, 12.2 GB
patched views, read-back  0.6 min            0.5 min            0.5 min
final DEF digest          ``093dc41b...``    ``e8868e4b...``    ``98efea84...``
========================= ================== ================== ==================

Every final DEF has the digest of release 4.0 (runs 54 to 56), which
``eco/`` records for each level.

2 Verdicts
----------

The last lines of each level's runs were::

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dser_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

    SIGNOFF PASS dser3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dser3_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

The check lines of the three-lane round were, in part::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  bench        14 of 14 items passed, 581 s
    PASS  slack        66 of 66 items passed, 727 s
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  mutants      2 of 2 items passed, 1930 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared

The three-lane round ran first in run 64, where only its record check failed
for want of the new configuration's row. Run 67 recorded that row in
``runs/signoff.csv``. The lock check of every run read ``0 of 57 locked files are missing or
changed``. The 1 GHz trial round is thereby signed off under the lock on a
clean checkout, which run 53 was not. Under the release bars ``dser3`` again
keeps 29 of 30 and 18 of 20 control mutants, with survivors 19, 92 and 108 as
in run 56.

3 Figures
---------

Every sign-off figure of the three levels equals that of release 4.0 (runs
54 to 56), as the equal digests imply. The main ones are listed below.

============================== ============== ============== ==============
Figure                         ``dser``       ``dser_1ghz``  ``dser3``
============================== ============== ============== ==============
setup at SS                    +51.6 ps       +36.9 ps       +72.4 ps
hold at FF                     +10.6 ps       +11.3 ps       +6.8 ps
worst port path at SS          +92.5 ps       +59.2 ps       +113.7 ps
power, workload run at TT      68.25 mW       71.69 mW       77.39 mW
drop, VDD and VSS              0.41%, 0.60%   0.64%, 0.60%   1.51%, 1.59%
mutants, all and control       28/30, 19/20   28/30, 19/20   29/30, 19/20
============================== ============== ============== ==============

4 Trial rounds
--------------

Each round applies its level's trial patch, a pair of spare inverters in
series on one net, to the final layout. The figures of the rounds are listed
below. The slack through the patched net comes from the layout tool on the
round's extraction, and the reach from the spare check of the round.

====================================== ============== ============== ==============
Figure                                 ``dser``       ``dser_1ghz``  ``dser3``
====================================== ============== ============== ==============
net and cluster                        ``_036757_``,  ``_036580_``,  ``_046504_``,
                                       34             08             48
setup through the net at SS, after     +615.1 ps      +441.1 ps      +588.0 ps
hold through the net at FF, after      +60.2 ps       +57.2 ps       +114.7 ps
cells added, removed, resized, moved   0, 0, 0, 0     0, 0, 0, 0     0, 0, 0, 0
nets rerouted (at most 14)             4              4              4
frozen base layers, pins, order        0 changes      0 changes      0 changes
changed mask layers                    M2, M3,        M2, M3, M4,    M2, M3,
                                       V1, V2         V1, V2, V3     V1, V2
largest distance to an unused spare    18.8 um        25.3 um        27.6 um
inverter after the round
====================================== ============== ============== ==============

At 1 GHz and in ``dser3`` the nearest unused spare inverter of some logic
cells lies beyond the plan's 20 um once both inverters of the cluster are
taken. The spare check lists the distance and passes, since only the base
layout is held to the reach. ``make eco-masks-bad`` failed the copy with one
moved active shape at every level, as it must.

5 Patched views
---------------

``make eco-views`` wrote the GDS, LEF, Liberty at SS and FF, netlist, SPEF and
SDC by mode of each patched layout in ``build/views_eco*/``, and ``make
eco-readback`` read the patched models back on the stand-in chip::

    abstract check: PASS
    readback: PASS, 10 arcs
    readback: PASS, 10 arcs

Both lines came at every level.
