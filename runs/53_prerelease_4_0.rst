.. ----------------------------------------------------------------------------
.. 53_prerelease_4_0.rst  make signoff of the three levels before 4.0
.. ----------------------------------------------------------------------------

Run 53: make signoff of the three levels before release 4.0
===========================================================

1 Run
-----

``make signoff LEVEL=NAME SIGNOFF_ARGS=--record`` ran for ``dser3``,
``dser_1ghz`` and ``dser`` on three clean checkouts of commit e7c0fd4, each
with an empty home folder and 8 threads. This is not the release run: the
levels ran side by side rather than one after the other, and the release
bars (``--release``) were not run. The checkouts stand apart from the locked
files, so the lock check was not applicable in them; CI runs it on the
repository.

The first attempt started all three levels together beside another sign-off
run. The machine ran out of memory and killed the sign-off command of
``dser`` and ``dser_1ghz``; both were stopped and started again, one after
``dser3`` had passed its heaviest checks, with the layouts kept.

2 Verdicts
----------

The last lines of each run were::

    SIGNOFF PASS dser3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

    SIGNOFF PASS dser_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

    SIGNOFF PASS dser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

``make eco-signoff LEVEL=dser_1ghz SIGNOFF_ARGS=--record`` then ran the
metal-only trial round on the same 1 GHz layout (two spare inverters in
series on one net) and gave::

    SIGNOFF PASS dser_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

After the round the nearest unused spare inverter is 25.3 um away, which the
spare check lists beyond the plan's 20 um. The 850 MHz round was not run.

The final DEF digests of both two-lane grades equal those that ``eco/``
records from run 52 (``093dc41b...`` at 850 MHz, ``e8868e4b...`` at 1 GHz),
so the flow repeats its layouts from a clean checkout.

3 Figures
---------

The main figures are listed below. Setup is at SS and hold at FF, in every
mode; drop is static, per rail.

============================== ================ ================ ================
Figure                         dser3            dser_1ghz        dser
============================== ================ ================ ================
synthesized cells              79,834           62,968           63,757
setup                          +72.4 ps         +36.9 ps         +51.6 ps
hold                           +6.8 ps          +11.3 ps         +10.6 ps
power, workload run at TT      77.39 mW         71.69 mW         68.25 mW
drop, VDD and VSS              1.51%, 1.59%     0.64%, 0.60%     0.41%, 0.60%
field rate per lane            0.970            1.000            1.000
mutants, all and control       29/30, 19/20     28/30, 19/20     28/30, 19/20
start utilization              53.50%           53.65%           53.71%
port registers off the mean    20.6 ps          15.8 ps          13.1 ps
spare reach                    17.0 um          16.5 um          16.2 um
============================== ================ ================ ================

The worst setup path of ``dser3`` is now a type table read into
``u_decoder.alloc_pointer[11]`` (an estimate, on the macro's typical view),
since the routed repair's aim of 30 ps (run 52) took up the decoder paths of
run 63; its worst hold path is ``scan_in[31]`` into a queue register of the
arena in scan shift. At both two-lane grades the worst setup path is still ``wr_ready``,
into ``u_drain.wr_data[37]`` at 850 MHz and ``u_drain.wr_addr[23]`` at
1 GHz. The 850 MHz run took 27 minutes and 10.2 GB, the 1 GHz run 32 minutes
and 8.5 GB, beside the other levels.

4 Not run
---------

The release bars, the metal-only trial round's sign-off at 850 MHz,
the hand-off views and pictures of the new layouts, and the mask comparison
of the trial round were not run.
