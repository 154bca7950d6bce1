.. ----------------------------------------------------------------------------
.. 49_spare_loss_1ghz.rst  The 1 GHz setup lost beside the spares of 3.1
.. ----------------------------------------------------------------------------

Run 49: the 1 GHz setup lost beside the spares of release 3.1
=============================================================

1 Question
----------

The 1 GHz grade's sign-off setup fell from +32.0 ps (run 39, chain order,
no spares) to +20.9 ps (run 40, the same with 74 spare clusters), on the
``wr_ready`` input into the output register ``u_drain.wr_mask[1]``. Run 40
rebuilt the layout from the same stage 7 database without spares and saw
+30.5 ps against +10.8 ps in the layout tool, and left the cause open. After
the stitch change of run 41 the grade was released at +27.1 ps (run 42),
against +40.7 ps in release 3.0.

2 Method
--------

Two scratch checkouts were rebuilt at 1 GHz: commit e4d6c31 (the layouts of
run 40, final DEF ``9bb45e1f...`` reproduced) and commit f5ce9b5 (the
release 3.1 layout, ``9f375e8c...``, copied from the release 3.2 run). Each
was built a second time from its own stage 7 database with the spares stage
left empty, so that synthesis, global placement and the scan chains are the
same in each pair. The four layouts were judged with ``signoff run
signoff/dser_1ghz.toml --only slack,clocks`` (the runs with spares by their
release records) and timed again on their extracted parasitics in the layout
tool, endpoint by endpoint. Global placement of the f5ce9b5 netlist was then
run with the seeds 2, 3 and 4 beside the flow's seed 1, each with and without
spares, to see how far a layout moves on a change that has nothing to do
with spares.

3 Results
---------

The pairs built from one stage 7 database are listed below. Setup is at SS
and hold at FF in func; the endpoint counts are from the layout tool.

=============================== =========== =========== =========== ===========
Figure                          e4d6c31,    e4d6c31,    f5ce9b5,    f5ce9b5,
                                spares      no spares   spares      no spares
=============================== =========== =========== =========== ===========
sign-off setup                  +20.9 ps    +33.9 ps    +27.1 ps    +11.9 ps
sign-off hold                   +11.9 ps    +6.7 ps     +10.9 ps    +11.6 ps
layout tool, 8_place            -63.3 ps    -63.0 ps    -59.7 ps    -58.9 ps
layout tool, 9_cts              +24.8 ps    +25.5 ps    +20.5 ps    +24.1 ps
layout tool, 10_route           +12.0 ps    +19.8 ps    +18.3 ps    +2.4 ps
layout tool, 11_final           +14.3 ps    +28.3 ps    +20.0 ps    +15.0 ps
endpoints under 50 ps           171         60          114         385
worst ``wr_ready`` path         +14.3 ps    +34.9 ps    +29.3 ps    +18.8 ps
mean clock arrival at SS        247.3 ps    264.2 ps    260.7 ps    250.1 ps
=============================== =========== =========== =========== ===========

The spares cost 13.0 ps at sign-off in the first pair and gained 15.2 ps in
the second, whose only difference from the first is one scan flop moved at
the end of the ``reg_clk`` walk (run 41). The layouts part at the routing
stage, after the clock trees, which left both pairs within 4 ps of each
other. In the f5ce9b5 layout without spares the worst sign-off path is the
one that run 40 lost with them::

    Startpoint: wr_ready (input port clocked by clk)
    Endpoint: u_drain.wr_mask[26]$_DFFE_PP_
         0.2724 ^ clkbuf_leaf_30_clk/Y      reference register's leaf, late
         0.8173 ^ input external delay      544 ps
         0.8677 ^ hold11951/Y               first of four hold buffers
         1.0774 v rebuffer7889/Y            fanout of 32, last of three levels
         1.1496 v _099535_/Y (AO332x1)      load select of the output register
         1.1816 v hold12208/Y
         1.2443 ^ clkbuf_leaf_298_clk/Y     capturing leaf, early
                                0.0119   slack (MET)

The seeds give the final slack in the layout tool below. A seed moves the
result by up to 16 ps, and the spares by as much in either direction.

========== ============ ============
Seed       spares       no spares
========== ============ ============
1          +20.0 ps     +15.0 ps
2          +10.9 ps     +11.1 ps
3          +16.6 ps     +20.4 ps
4          +27.1 ps     +17.4 ps
mean       +18.7 ps     +16.0 ps
========== ============ ============

4 Cause
-------

The spares are not the cause. With or without them the 1 GHz layout draws
its worst slack from the tens to hundreds of endpoints that lie within 50 ps
of it after routing, and which of them ends last, by how much, is decided by the
repair on global routes. Any change to its input, the spare clusters or one
flop in a chain, draws again. The run 39 and run 40 layouts were two such
draws, 13 ps apart, and run 41 was a third.

The ``wr_ready`` paths into the write stream's output registers are the
largest family among those endpoints, and the worst in 7 of the 16 layouts
of this run. The input delay counts from a
register clock pin at the mean arrival, so each path pays the 5% derate on
about 250 ps of clock tree at both ends, late on the reference and early at
the capture. The same derate at FF leaves hold on these short paths near
zero, and the routing stage's hold repair puts two to four buffers on the
``wr_ready`` trunk, 57 to 116 ps that setup then lacks. ``wr_ready`` selects
324 output register bits, which takes three levels of buffering, and the
path without the hold buffers already takes about 255 ps of the 388 ps
between the reference's late arrival plus the input delay and the capture.

5 Fix
-----

The spread itself is what the flow can close. The 1 GHz grade's setup repair
on global routes now aims 20 ps past the target (``route_setup_margin`` in
``flow/grade_1ghz.tcl``), and the 850 MHz grade, at +60 ps in the layout
tool, keeps none. The table below is from the release 4.0 RTL with three
seeds, in the layout tool at the final stage.

============================ ============ ============ ============
Figure                       seed 1       seed 2       seed 3
============================ ============ ============ ============
setup, no margin             +31.2 ps     +13.8 ps     +15.6 ps
setup, 20 ps margin          +28.8 ps     +35.7 ps     +35.4 ps
endpoints under 50 ps        33, 74       275, 45      286, 89
SLVT share, margin           5.6%, 10.2%  2.2%, 3.0%   2.2%, 2.6%
cell area, margin            10,576,      10,605,      10,537,
                             10,618 um2   10,617 um2   10,545 um2
============================ ============ ============ ============

The margin costs at most 0.4% of cell area and keeps hold at +12.1 ps or
more. The sign-off of the 4.0 layouts with it is run 50.

6 Not run
---------

The seed layouts were judged in the layout tool only, not by the sign-off
command. The spare flops' share of the clock tree and the spare clusters'
routing were not examined further once the pairs showed no systematic
effect. Taking the hold buffers off the ``wr_ready`` trunk by a change of the
output register's enable was not tried, since the RTL is not changed in this
revision.
