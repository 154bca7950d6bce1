.. ----------------------------------------------------------------------------
.. 64_trial_dser3.rst  Three-lane trial round and window power on 4.0 layouts
.. ----------------------------------------------------------------------------

Run 64: three-lane trial round, window power and CI lanes
=========================================================

1 Run
-----

The working checkout rebuilt the three final layouts of release 4.0 with
``make final`` at 8 threads. Each final DEF has the digest of runs 54 to 56
(``093dc41b...``, ``e8868e4b...`` and ``98efea84...``). On these layouts it
wrote the three-lane level's trial patch and base digest (commit ce9d001),
ran the round and its own checks, measured the sustained-rate window at every
level (commit 37a20cb) and timed the test command in lanes (commit 189b905).
Nothing of this run is a release figure.

2 Three-lane trial round
------------------------

``make eco-trial LEVEL=dser3`` chose one of 1,802 candidate nets::

    eco_trial: 1802 candidates; net _046504_ from _112310_/Y to _112311_/B2 beside cluster 48, setup 614.2 ps at SS, hold 105.4 ps at FF

``make eco LEVEL=dser3`` applied the 10 statements of the patch, took
``spare_48_inv_0`` and ``spare_48_inv_1`` into use and left only the 324
router markers at the notch pins that every routed stage shows. ``make
eco-margin`` gave the slack through the patched nets in func, before and after
the round, as listed below.

====================== =========== ========== =========== ==========
Net                    Setup SS    Hold SS    Setup FF    Hold FF
====================== =========== ========== =========== ==========
``_046504_``, before   +614.2 ps   +239.1 ps  +886.8 ps   +105.4 ps
``_046504_``, after    +588.0 ps   +257.4 ps  +874.1 ps   +114.7 ps
====================== =========== ========== =========== ==========

The two new nets have the figures of the cut net. ``make eco-masks`` found
only M2, V1, V2 and M3 changed (26, 32, 39 and 12 shapes) and every base layer,
cell and placement unchanged, and ``make eco-masks-bad`` failed the copy with
one moved active shape on layer 11/0, as it must.

``make eco-signoff LEVEL=dser3`` ran at 4 jobs without ``--record``, beside
layout builds and the test command. It ended::

    SIGNOFF FAIL dser3_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    make eco-signoff: SIGNOFF FAIL from the command, 12 of 12 own checks passed

The one failure is the record check, because ``runs/signoff.csv`` had no
row for the new configuration yet. The frozen check passed 4 of 4, the goals
read 0 cells added, removed, resized or moved and 4 nets rerouted, and the
power was 77.39 mW as in run 56. The spare check after the round read::

    spare check, eco.def: 90 of 90 clusters complete, 2 spares in use as the patch names, largest distance 27.6 um to inv spare (20 um), 32 of 33 figures met, listed beyond the plan: largest distance to inv spare 27.6 um: pass

With both inverters of cluster 48 in use, the nearest unused spare inverter
of some logic cells lies 27.6 um away, beyond the plan's 20 um. The check
lists this and passes, since only the base layout is held to the reach. The
release run of the round (run 67) records the row.

3 Window power
--------------

``make window-power`` ran at each level on the rebuilt layouts. The
three-lane level's stream ends 2,458 cycles after its first ingress beat, so
its window runs from 16,144 to 18,586 ns, 31 cycles ahead of the last beat.
The results are::

    window power, dser: 92.1 mW over 2550 cycles, macros 72.1%, fixed macro figure of 46.0 mW included: pass
    window power, dser_1ghz: 100.2 mW over 2550 cycles, macros 69.5%, fixed macro figure of 46.0 mW included: pass
    window power, dser3: 109.6 mW over 2077 cycles, macros 69.5%, fixed macro figure of 52.0 mW included: pass

The classes are listed in Dunbarton-DSER Power, section 6. With the window
of the three-lane level moved to end at 18,700 ns, after the last beat, the
script failed as it must::

    window power, dser3: in_valid activity (391236.0, 0.97, 'vcd'), not high through the window: FAIL

4 Patched views
---------------

``make eco-views LEVEL=dser`` and ``make eco-readback LEVEL=dser`` ran on the
850 MHz trial round as a probe of the new target::

    abstract check: PASS
    readback: PASS, 10 arcs

The views of all three rounds are written in the release runs.

5 Test command
--------------

The test command with its steps in five lanes ran on a clean clone of
189b905, beside the round's sign-off and two layout builds (load about 30 on
15 cores)::

    50 passed, 0 failed
    real    14m7.047s

The longest steps were the bench run (695 s), the early sign-off of
``dser3`` (518 s) and of the 850 MHz grade (467 s), each slowed by the load.
The same steps one after the other took 25 minutes at release 4.0.

A copy of the script with trivial steps and one lane that exits after its
first step ended as the lane guard must::

    --- lane layout FAILED: it did not reach its end
    failed: lane-layout
    6 passed, 1 failed

On an idle machine the test command later gave ``50 passed, 0 failed`` in 7
minutes 40 seconds on a clean clone of 0857180. Its longest lane was the
three-lane layout (placement 95 s, equivalence 36 s, early sign-off 310 s).
