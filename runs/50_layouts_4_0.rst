.. ----------------------------------------------------------------------------
.. 50_layouts_4_0.rst  Both two-lane grades laid out again from the 4.0 RTL
.. ----------------------------------------------------------------------------

Run 50: both two-lane grades laid out again from the release 4.0 RTL
====================================================================

1 Runs
------

The RTL now holds ``CTRL[2]`` ``enum_kind`` (commit a72964f), so both grades
were laid out again as a full-layer revision on the frozen outline, pins,
pin order and modes, with the spare clusters placed again. The 1 GHz grade
carries the routing margin of run 49. Each grade was built and judged by
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit f278a34
with an empty home folder and 8 threads, the 1 GHz grade first. A run took
33 minutes and at most 10.2 GB. Commit 895f4b0 changes only a comment in the
1 GHz grade's settings, and the rebuild of run 51 at d38dda2 gave the same
final DEF digests.

These layouts come from the RTL before the lane generalization was merged
(commit 2586c78), whose two-lane netlist differs; run 52 lays both grades
out again from that RTL, and its digests and trial patches replace these in
``eco/``.

2 Verdicts
----------

The last lines of each run were::

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

The own checks are those of release 3.1 and the enum kind bench on the
routed netlist, which release 3.2 ran on its patched netlist::

    enum bench, build/flow/11_final.v: 3 runs at 1.176 ns, each ended with BENCH PASS: pass
    enum bench, build/flow_1ghz/11_final.v: 3 runs at 1 ns, each ended with BENCH PASS: pass

3 Figures
---------

The figures below set the 4.0 layouts against the patched layouts of release
3.2 (runs 47 and 48) and, for setup, against release 3.1 (runs 43 and 42).
Setup is at SS and hold at FF, in every mode.

================================ ============= ============= ============= =============
Figure                           850 MHz 3.2   850 MHz 4.0   1 GHz 3.2     1 GHz 4.0
================================ ============= ============= ============= =============
setup, func and mbist            +29.9 ps      +73.9 ps      +11.1 ps      +40.1 ps
setup in release 3.1             +33.3 ps                    +27.1 ps
setup, scan shift                +1,403.2 ps   +1,456.2 ps   +1,543.3 ps   +1,465.8 ps
hold, every mode                 +7.5 ps       +5.2 ps       +10.9 ps      +11.5 ps
power, workload at TT            68.2 mW       68.2 mW       72.3 mW       72.0 mW
drop, VDD and VSS                0.45, 0.60%   0.48, 0.60%   0.50, 0.60%   0.46, 0.60%
synthesized cells                63,492        63,492        62,963        62,963
placed cells                     71,715        72,490        73,477        73,381
cell area                        10,446 um2    10,492 um2    10,624 um2    10,618 um2
SLVT share                       1.0%          3.0%          4.5%          10.2%
starting utilization             53.55%        53.70%        53.81%        53.72%
port register off the mean       12.3 ps       14.2 ps       14.2 ps       10.8 ps
scan chains                      377 to 378    377 to 378    377 to 378    376 to 378
spare and tie cells              1,184         1,184         1,184         1,184
largest distance to a spare      16.5 um       16.5 um       16.5 um       16.8 um
memory test                      2,563 cycles  2,563 cycles  2,563 cycles  2,563 cycles
coverage, lines and branches     99.9, 99.7%   99.9, 99.7%   99.9, 99.7%   99.9, 99.7%
mutants, all and control         28/30, 19/20  28/30, 19/20  28/30, 19/20  28/30, 19/20
================================ ============= ============= ============= =============

The synthesized counts are those of the changed RTL copy that release 3.2
synthesized as its reference, since ``rtl/`` now holds the same change. The
sign-off command's utilization figure of the final layouts is 47.6% (850
MHz) and 47.9% (1 GHz). The die is 47,477.6 um2 in both grades, at its goal.

The worst paths are listed below. At 1 GHz the worst is again a ``wr_ready``
path into the output registers (run 49). At 850 MHz the hold end is an
ingress input into its skid register, which the locked input budget's
``-min 0`` leaves short::

    850 MHz  setup/func/SS  0.073908 ns, u_decoder.window_base[1]$_SDFFE_PP0P_/QN to u_decoder.skip_distance[17]$_SDFFE_PP0P_/D
             hold/func/FF   0.005215 ns, in_data[241] to u_ingress.skid_data[241]$_DFF_P_/D
    1 GHz    setup/func/SS  0.040146 ns, wr_ready to u_drain.wr_data[170]$_DFFE_PP_/D
             hold/func/FF   0.011547 ns, u_drain.wr_addr[25]$_DFFE_PP_/QN to u_drain.wr_addr[2]$_DFFE_PP_/SI

The power by group, at TT over the workload run, is listed below.

=============== ============ ============
Group (mW)      850 MHz      1 GHz
=============== ============ ============
total           68.22        71.95
internal        15.63        18.46
switching       4.48         5.32
leakage         2.10         2.17
clock           4.49         5.49
sequential      10.83        12.74
combinational   1.47         1.84
macro           51.43        51.89
=============== ============ ============

The final DEFs have the SHA-256 digests ``4c67634b...`` (850 MHz) and
``f582e4a9...`` (1 GHz), which ``eco/`` now records as the base of the
metal-only changes. The record wrote each grade's figures to
``runs/signoff.csv``.

4 Not run
---------

The release bars (``--release``), the hand-off views and their readback, the
window power and the layout pictures were not run on these layouts, and
the 850 MHz grade's hold, 2.3 ps below release 3.1's, was not worked on.
SRAM paths, power and drop rest on the macros' typical views and are
estimates.
