.. ----------------------------------------------------------------------------
.. 45_enum_kind_patches.rst  Gate patches of release 3.2 on the 3.1 layouts
.. ----------------------------------------------------------------------------

Run 45: gate patches of release 3.2 on the release 3.1 layouts
==============================================================

1 Patch points
--------------

The change of release 3.2 (``CTRL[2]`` ``enum_kind``) was written as a gate
patch for each grade's final layout of release 3.1, whose digests matched the
ones in ``eco/``. The nets of the kind check were found by evaluating the
cone of every net in front of the kind bits over all kinds and wire types: at
850 MHz ``_052517_`` is the complement of ``kind_ok[0]`` and ``_046306_`` is
``kind_ok[1]``, at 1 GHz ``_043073_`` and ``_048955_`` are the complements.
``make eco-margin`` on the final layouts gave 92.3 ps (850 MHz) and 37.7 ps
(1 GHz, lane 0) of setup at SS through the kind checks, which bind. The
register, its read-back and the wire type terms have 200 ps or more
(Dunbarton-DSER ECO Plan, section 10.2).

2 Timing at the round
---------------------

Each round took under a minute. Setup at SS through the binding check, at the
round's own timing, went as below.

========= ==================================================== ==========
Grade     Patch                                                Setup SS
========= ==================================================== ==========
850 MHz   lane 1 term from the inverted kind bits, AO22 with   -26.5 ps
          both inputs on kind_ok
850 MHz   AO22 B2 tied high instead of on kind_ok              -3.3 ps
850 MHz   kind bits from their AO21x2 drivers, not the         +10.5 ps
          inverters on the worst path
850 MHz   bit 1 straight into the AO22 (review finding P4)     +12.0 ps
1 GHz     attempts 1 to 3 on the lane 0 check alone            -19.8,
                                                               -21.1,
                                                               -28.6 ps
1 GHz     attempt 1 and the presence update fanout split       +0.9 ps
========= ==================================================== ==========

The first 850 MHz version put the spare NOR2 of the lane 1 term on the
inverters of kind bits 2 and 1, which lie on the lane's worst path; their
slew rose to 84 ps and the path lost 119 ps. At 1 GHz the kind check's
critical load reaches ``presence[18]`` through ``rebuffer8994`` (BUFx3), which
drove 33 inputs with 61.6 ps. The 18 inputs with 16 ps of slack or more moved
to two spare buffers (ECO Plan, section 10.5).

3 Equivalence
-------------

The sign-off command's equivalence check against the changed RTL,
synthesized with the release's script, failed twice before it passed::

    FAIL  equiv        5 of 6 items passed, 486 s
            fail registers: 66 of 12090 registers' next states differ from the synthesised netlist: u_decoder.child_end[0], ...

At 850 MHz the 66 registers were the frame push of a LEN field. Synthesis had
decoded "passing kind other than 4" as bit 0 or not bit 2 (``_103238_``),
which holds only for the kinds that passed before, so a LEN field on wire
type 0 with kind 6 and the bit set would have taken the string path in the
patched netlist and pushed a frame in the RTL. The state cannot occur, but the
check compares every state, and the patch now adds the kind 6 term to that
select as well. ::

    FAIL  equiv        5 of 6 items passed, 368 s
            fail registers: 227 of 12090 registers' next states differ from the synthesised netlist: u_decoder.aw_addr_q[0], ...

At 1 GHz the lane 1 kind error is an OA211 on the same inputs as the kind
check (``_104531_``), which the first patch left on the old function. The
term now goes into their shared AND input ``_048928_``. Both grades then
passed::

    PASS  equiv        6 of 6 items passed, 53 s

4 Sign-off of the patched layouts
---------------------------------

Partial runs of the ECO configurations on the patched layouts, without the
bench, which was written at the same time, gave::

    PASS  frozen       4 of 4 items passed, 163 s
    PASS  slack        66 of 66 items passed, 459 s
    figures: period_ns=1.176 setup_slack_ns=0.02823 hold_slack_ns=0.00749

at 850 MHz (before the push select and the bit exchange), and at 1 GHz, for
every layout, timing and logic check::

    figures: ... power_mw=72.319 period_ns=1 setup_slack_ns=0.011133 hold_slack_ns=0.010863 ...
    SIGNOFF FAIL dser_1ghz_eco (not signed off): 21 passed; failed: goals; not applicable: antenna; not run: lock, design, bench, ...

The goals check failed only on the bench figures, which a run without the
bench does not measure. The frozen check counted 0 cells added, removed,
resized or moved and 56 nets rerouted at 850 MHz.

===================== ================ ================ ===============
Figure                850 MHz before   850 MHz after    1 GHz before,
                                       (first patch)    after
===================== ================ ================ ===============
setup at SS           +33.3 ps         +28.2 ps         +27.1, +11.1 ps
hold at FF            +7.5 ps          +7.5 ps          +10.9, +10.9 ps
power                 68.2 mW                           72.3, 72.3 mW
===================== ================ ================ ===============

Not run here: the bench, gate-level runs, coverage and mutants under the ECO
configurations, and the project's own checks of the patched layouts. They run
in ``make signoff`` of the release.
