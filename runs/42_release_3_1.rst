.. ----------------------------------------------------------------------------
.. 42_release_3_1.rst  Release 3.1 sign-off of both grades
.. ----------------------------------------------------------------------------

Runs 42 and 43: release 3.1
===========================

1 Runs
------

Release 3.1 is commit 1875822. Each grade was run on a clean checkout with an
empty home folder, 8 threads and an empty build folder, the 1 GHz grade (run
42) and then the 850 MHz grade (run 43). Each ran ``make signoff
SIGNOFF_ARGS=--record`` and then ``signoff run signoff/NAME.toml --release``.
CI on a clean checkout of the same commit gave ``28 passed, 0 failed`` in 12
minutes. The views, their readback and the pictures were written in each
checkout after ``make signoff``. In the 850 MHz checkout that step first
stopped on a stamp file that the trial ECO round, started at the same moment
in the same checkout, was writing too, and it passed when run again after
the round had finished.

2 Verdicts
----------

The lines below are the last lines of each run::

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 8 of 8 own checks passed
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 8 of 8 own checks passed
    SIGNOFF PASS dser: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The spare check of each grade ended::

    spare check, 11_final.def: 74 of 74 clusters complete, largest distance 16.5 um to icg spare (20 um), 32 of 32 figures met: pass
    spare check, 11_final.def: 74 of 74 clusters complete, largest distance 16.5 um to nor2 spare (20 um), 32 of 32 figures met: pass

3 Figures
---------

The figures of the release bars are listed below against release 3.0 (runs
36 and 37). Setup is at SS and hold at FF.

================================ ============ ============ ============ ============
Figure                           850 MHz 3.0  850 MHz 3.1  1 GHz 3.0    1 GHz 3.1
================================ ============ ============ ============ ============
setup, func and mbist            +13.0 ps     +33.3 ps     +40.7 ps     +27.1 ps
setup, scan shift                +1,424.6 ps  +1,403.2 ps  +1,422.8 ps  +1,543.3 ps
hold, every mode                 +10.4 ps     +7.5 ps      +9.1 ps      +10.9 ps
power, workload at TT            68.4 mW      68.2 mW      71.7 mW      72.3 mW
drop, VDD and VSS                0.39, 0.60%  0.45, 0.60%  0.48, 0.60%  0.50, 0.60%
synthesized cells                63,575       62,764       63,414       63,650
placed cells                     71,493       71,715       73,340       73,477
SLVT share                       2.4%         1.0%         8.2%         4.5%
starting utilization             53.29%       53.55%       53.26%       53.81%
routed shift hold buffers        21           1            4            4
spare and tie cells              0            1,184        0            1,184
================================ ============ ============ ============ ============

Coverage is 99.9% of lines and 99.7% of branches in both grades, the mutants
28 of 30 and 19 of 20 of the control set, and the planted reset checker fault
failed the bench at 6.420 ns. The memory test select into the macros timed
at +1,312.8 ps setup and +86.6 ps hold in the layout tool at 850 MHz, and
+849.6 ps and +64.3 ps at 1 GHz. The final DEFs, the base of the next
metal-only change, have the SHA-256 digests ``0b4b26f3...`` (850 MHz) and
``9f375e8c...`` (1 GHz), equal to those recorded in ``eco/``. The record
wrote each grade's new figures to ``runs/signoff.csv``.

The 850 MHz grade's worst setup path runs from ``u_reg_file.dest_size[0]``
into ``u_drain.emit_offset[31]``. At 1 GHz it runs from
``u_arena.message_take[0]`` into ``u_drain.ring_space[24]``.

4 Not run
---------

The power of the sustained-rate window (``make window-power``) was not
measured on these layouts.
