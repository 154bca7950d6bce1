.. ----------------------------------------------------------------------------
.. 52_layouts_4_0.rst  Two-lane layouts of the release 4.0 RTL
.. ----------------------------------------------------------------------------

Run 52: the two-lane grades laid out from the release 4.0 RTL
=============================================================

1 Run
-----

Both two-lane grades were laid out again from the RTL with the lane
generalization (commit 7655d16, two lanes, 63,773 cells and 12,074
registers at 850 MHz, 62,984 cells at 1 GHz), with ``make final``, the GDS
and ``make eco-trial`` in one worktree, each grade on 8 threads beside the
other. The outline, pins, pin order, modes and locked limits are those of
release 3.1. Each layout was judged with ``signoff run CONFIG --only
slack,clocks``. The release asks at least the setup margin of release 3.1 at
sign-off: +33.3 ps at 850 MHz and +27.1 ps at 1 GHz.

2 Attempts
----------

The first layouts, with the flow as it stood (setup repair on global routes
aimed 20 ps past the target at 1 GHz and not at 850 MHz, routed repair 10 ps
past), missed both margins::

    dser       setup +32.4 ps  wr_ready to u_drain.wr_data[146]   hold +10.5 ps
    dser_1ghz  setup +17.6 ps  wr_ready to u_drain.wr_mask[25]   hold +11.3 ps

Both worst paths belong to the family that run 49 found: ``wr_ready`` into
the drain's output registers. At 1 GHz the path carries three hold buffers of
the routing stage (``hold11929``, ``hold11930``, ``hold12796``), 113 ps in
all, two of them on the trunk ahead of a fanout of 29. The routed repair
stopped at +11.2 ps in the layout tool, since its aim was 10 ps.

A second layout at 850 MHz took the global route margin of 20 ps as well
(+20.4 ps in the layout tool); it was not judged by the sign-off, since the
third attempt changed the flow again. A third attempt gave the routing
stage's hold repair the same setup margin as its setup repair: both final
DEFs came out byte for byte as before, so the change had no effect and was
taken back.

The fourth attempt raised the routed repair's aim from 10 to 30 ps past the
target in both grades (``final_setup_margin`` in ``flow/grade_*.tcl``), so
that it aims at the release's margin and not only at the difference between
the two extractions. The repair then resized and rebuffered the ``wr_ready``
endpoints on extracted wires.

3 Results
---------

The layouts of the fourth attempt are listed below, setup at SS and hold at
FF in func, mbist and shift.

=========================== ============ ============ ============ ============
Figure                      850 MHz,     850 MHz,     1 GHz,       1 GHz,
                            first        fourth       first        fourth
=========================== ============ ============ ============ ============
layout tool, final setup    n/r          +32.8 ps     +11.6 ps     +32.3 ps
sign-off setup, func/mbist  +32.4 ps     +51.6 ps     +17.6 ps     +36.9 ps
sign-off setup, shift       n/r          +1,492.6 ps  n/r          +1,453.3 ps
sign-off hold, every mode   +10.5 ps     +10.6 ps     +11.3 ps     +11.3 ps
=========================== ============ ============ ============ ============

(n/r: not read.) The slack and clocks checks passed on every layout. The base
digests and trial patches in ``eco/`` are those of the fourth attempt.

4 Not run
---------

The whole ``make signoff`` of these layouts, their power, drop, DRC, LVS and
own checks, and the metal-only trial round's sign-off were not run in this
run. The 850 MHz second layout was not judged by the sign-off.
