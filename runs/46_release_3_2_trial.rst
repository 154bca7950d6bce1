.. ----------------------------------------------------------------------------
.. 46_release_3_2_trial.rst  The chain of make signoff on the patches
.. ----------------------------------------------------------------------------

Run 46: the chain of make signoff on the patches of release 3.2
===============================================================

Before the release runs, ``make signoff SIGNOFF_ARGS=--record`` ran on clean
checkouts of commit 16a2f3e, both grades side by side with the sign-off
command at 7 jobs (``SIGNOFF_JOBS=7``). Each run rebuilt the release 3.1
layout, matched its digest, ran the round, signed the patched layout off
under its ECO configuration and ran the 12 own checks of the chain. Both
took 36 minutes, with up to 9.0 GB (850 MHz) and 10.3 GB (1 GHz) in one
process. The last lines were::

    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

    SIGNOFF PASS dser_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

The spare check of the patched layouts lists the kinds whose reach now
exceeds the plan's 20 um and passes, as ECO Plan, section 7, sets out::

    spare check, eco.def: 74 of 74 clusters complete, 22 spares in use as the patch names, largest distance 29.5 um to nand2 spare (20 um), 29 of 33 figures met, listed beyond the plan: largest distance to inv spare 26.6 um, largest distance to nand2 spare 29.5 um, largest distance to ao22 spare 26.7 um, largest distance to oa22 spare 23.8 um: pass

The figures below come from these runs.

========================== ================ ================
Figure                     850 MHz          1 GHz
========================== ================ ================
setup at SS                +29.9 ps         +11.1 ps
hold at FF                 +7.5 ps          +10.9 ps
power, workload run at TT  68.2 mW          72.3 mW
cells added, removed,      0, 0, 0, 0       0, 0, 0, 0
resized, moved
nets rerouted (goal)       60 (at most 64)  58 (at most 63)
spares in use              22               21
reach beyond 20 um         inv 26.6, nand2  buf 20.5, nand2
                           29.5, ao22 26.7, 27.8, ao22 26.2,
                           oa22 23.8 um     oa22 27.6 um
chain 15                   378 flops        378 flops
new bench on the patched   3 of 3 runs      3 of 3 runs
routed netlist
mutants, all and control   93.3%, 95.0%     93.3%, 95.0%
========================== ================ ================

The runs were not the release: the two grades ran at once, and the release
commit holds only documents beyond 16a2f3e.
