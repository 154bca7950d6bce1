.. ----------------------------------------------------------------------------
.. 75_layouts_repairs.rst  Signed-off layouts of the repaired RTL
.. ----------------------------------------------------------------------------

Run 75: signed-off layouts of the repaired RTL
==============================================

One clean checkout of commit f1237af, beside the locked files, ran ``make
signoff LEVEL=NAME SIGNOFF_ARGS=--record`` for ``dser3`` and ``dser`` side by
side and then for ``dser_1ghz``, each with 8 threads and an empty home
folder. The commit holds the register access repairs (run 72), the crossing
of 693e919 (runs 72 and 73), a buffer of its own for each macro on the shared
table write data at 850 MHz (run 73) and the clock tree stage's port register
leaves (run 74). Every level passed.

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

``runs/signoff.csv`` holds the recorded figures. The clock tree stage moved
16, 38 and 6 port registers to leaves nearer the mean arrival (850 MHz,
1 GHz, three lanes), among them ``in_ready`` of the three-lane level, which
the port register clock check of run 74 had failed at 36.0 ps. With three
lanes the left edge is now 9.3 ps off the mean.

Figures
-------

The figures are listed below beside those of the first 5.0 layouts (run 70),
whose RTL had none of the repairs.

============================  ===================  ===================  ===================
Figure                        ``dser``             ``dser_1ghz``        ``dser3``
============================  ===================  ===================  ===================
setup at SS                   +74.3 ps (+61.4)     +27.1 ps (+54.7)     +84.4 ps (+71.3)
hold at FF                    +12.6 ps (+9.8)      +11.7 ps (+11.7)     +12.2 ps (+11.6)
workload power at TT          61.05 mW (62.20)     63.00 mW (64.63)     68.49 mW (69.90)
static IR drop, VDD and VSS   0.36%, 0.48%         0.36%, 0.48%         1.60%, 1.36%
port registers off the mean   22.1 ps              16.1 ps              16.6 ps
cells synthesized, placed     55,161, 66,341       56,287, 67,548       71,341, 83,104
scan chains                   369 to 375           368 to 376           440 to 448
spare reach                   15.9 um              16.2 um              16.6 um
mutants, all and control      29 of 30, 20 of 20   29 of 30, 20 of 20   29 of 30, 20 of 20
============================  ===================  ===================  ===================

The worst setup path at 1 GHz is ``wr_ready`` into the drain's output
register (``u_drain.wr_data[162]``, +27.08 ps), the class of near-critical
endpoints that each layout draws anew (runs 49 and 52). It meets the clock
and the release 3.1 figure of +27.1 ps that release 5.0 asks only to the
tenth of a ps, against +54.7 ps in run 70.

Memory test select
------------------

``make timing TIMING_STAGE=11_final`` (mbist, layout tool on its own
extraction) reads the select's paths below. The paths into the macros and
their gates are two-cycle paths, and the path into the controller's own
clock gate enable now ends at the next edge.

=========  ======================  ======================  ============================
Level      Macros, setup at SS     Macros, hold at FF      Controller gate, SS and FF
=========  ======================  ======================  ============================
dser       +963.3 ps               +73.2 ps                +614.6 ps, +191.5 ps
dser_1ghz  +791.8 ps               +57.4 ps                +221.8 ps, +277.6 ps
dser3      +1,079.2 ps             +46.8 ps                +688.2 ps, +160.0 ps
=========  ======================  ======================  ============================

    memory test select to the controller's clock gate enable, setup at SS
    Startpoint: u_mbist.running$_DFFE_PP_
    Endpoint: u_mbist.u_clock_gate.u_cell
    1176.0 1176.0   clock clk (rise edge)

In the sign-off command's mbist timing at SS (850 MHz) the enable is an
endpoint of its own (``timed u_mbist.u_clock_gate.u_cell/ENA`` in its audit),
no exception of its effective constraints names it, and its worst setup
there is +425.9 ps (from ``rst_mbist``) and its worst hold +381.4 ps (from
``running``).

The exception of this commit named the descriptor wrappers as
``u_descriptor_l*``, which missed lane 2's under ``g_lane2``, so ``dser3``
timed the gate enables of its two lane 2 descriptor macros at one cycle,
stricter than the two-cycle rule, and its hand-off mbist SDC names 16 of its
18 wrappers' gates. e8530c8 names them too (run 76). The two-lane levels
keep the same 1,574 select sinks.

Area
----

``make area-classes`` on the netlists of this commit gave 8,128.2 um2 at
850 MHz with two lanes (55,177 cells; 8,139.6 at the 5.0 freeze), 8,243.9 um2
at 1 GHz (8,357.9) and 10,489.0 um2 with three lanes (10,398.6). Each still
misses its area target of 7,892 or 9,977 um2, which stay in
``signoff/pending``.

Hand-off views
--------------

``make views liberty-readback abstract-check`` on the same checkout wrote the
views of every level. The abstract check passed (827 pins, the notch at the
5.0 outline) and the read-back of the Liberty views passed on 10 arcs at SS
and at FF at each level. The mbist SDC of each level carries the two-cycle
paths into the gate enables of the 16 or 18 SRAM wrappers and none into
``u_mbist.u_clock_gate``.

Not run
-------

The release bars (``--release``), the power of the sustained-rate window and
a metal-only round were not run on these layouts. The trial rounds in
``eco/`` belong to the layouts of commit 1bfa6c8 and stop on these at their
base digest.
