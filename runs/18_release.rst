.. ----------------------------------------------------------------------------
.. 18_release.rst  Release 1.0 verdicts
.. ----------------------------------------------------------------------------

Run 18: release 1.0
===================

The release commit is 2eb8156, tagged ``v1.0``. On a clean clone of it,
``make signoff SIGNOFF_ARGS=--record`` ran first (run 17, 54 minutes) and
gave::

    SIGNOFF PASS dser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

Then ``signoff run signoff/dser.toml --release -j 8`` ran in the same
checkout (49 minutes), against the figures that run 17 had recorded, and
gave::

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run judged the record check too, with every recorded figure
measured again within its band (for example ``setup_slack_ns 0.019645,
recorded as 0.019645``). The hand-off views of this layout are those of run
16. The checks that are not applicable have no object in this block: it
freezes nothing as an ECO, the kit has no antenna rules, no view is listed
to be rebuilt, the block is flat, and it lists no fault of its own.

After the release, commit cf3f514 moved the layout tool's own repair command
out of the layout scripts into a procedure of the tool include. Rebuilt from
the release's routed database, its final DEF is byte-identical to the
release's and its GDS has the same layout by KLayout's comparison. The
release runs were not repeated on that commit.
