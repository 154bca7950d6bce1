.. ----------------------------------------------------------------------------
.. 71_trial_rounds_5_0.rst  Trial metal-only rounds on the 5.0 layouts
.. ----------------------------------------------------------------------------

Run 71: trial metal-only rounds on the 5.0 layouts
==================================================

``make eco-trial LEVEL=NAME`` wrote each level's trial patch and base digest
from the run 70 final layout, and ``make eco-signoff LEVEL=NAME`` signed off
the patched layout without ``--record`` (850 MHz and ``dser3`` at commit
0daad0e, 1 GHz at 8ab4fb8). Each patch puts the two spare inverters of one
cluster in series on one net, which leaves the function as it is.

============  ==========  ========================  ===================  ===================
Level         Base DEF    Net and cluster           Before (SS / FF)     After (SS / FF)
============  ==========  ========================  ===================  ===================
850 MHz       5918cea6    ``_020284_``, cluster 51  +912.2 / +59.5 ps    +882.3 / +70.3 ps
1 GHz         bbc82e05    ``_030103_``, cluster 67  +411.7 / +73.0 ps    +385.5 / +82.5 ps
three lanes   5cdf59b3    ``_022470_``, cluster 56  +735.4 / +74.5 ps    +707.0 / +84.5 ps
============  ==========  ========================  ===================  ===================

The slack is that through the patched net, from the trial's timing before and
from the round's after.

Every round passed every check of the command but ``record``, whose figures
are those of release 4.1, and 12 of 12 own checks. No cell was added,
removed, resized or moved, and the frozen base layers, pins, pin order and
outline were unchanged (frozen 4 of 4).

    SIGNOFF FAIL dser_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL dser_1ghz_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL dser3_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
    make eco-signoff: SIGNOFF FAIL from the command, 12 of 12 own checks passed

Nets rerouted were 4, 4 and 5 against the goal of 14. ``make eco-masks``
found M2 to M4 and V1 to V3 changed at each level and the base layers, cells
and placements unchanged (PASS), and ``make eco-masks-bad`` failed its moved
active shape as it must (850 MHz). After the round the nearest unused spare
inverter lies 23.4 um (850 MHz) and 26.0 um (``dser3``) from some logic cells,
which the spare check lists beyond the plan's 20 um; at 1 GHz every kind stays
within 16.3 um. The base layouts are held to 20 um.

The first ``dser3`` round was stopped by the system when three sign-offs
(two rounds and the 1 GHz level) ran side by side and memory ran out. It was
run again alone beside the 1 GHz round. Not run: the patched views
(``make eco-views``, ``eco-readback``) and the round pictures.
