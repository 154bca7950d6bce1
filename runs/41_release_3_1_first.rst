.. ----------------------------------------------------------------------------
.. 41_release_3_1_first.rst  First release run of release 3.1
.. ----------------------------------------------------------------------------

Run 41: first release run of release 3.1
========================================

1 Result
--------

The first candidate of release 3.1, commit e4d6c31, was run on a clean
checkout with an empty home folder, the 1 GHz grade first. ``make signoff
GRADE=1ghz SIGNOFF_ARGS=--record`` ended::

    FAIL  crossings    10 of 11 items passed, 126 s
            fail synchroniser/u_reg_port.acknowledge*: u_reg_port.acknowledge to
            u_reg_port.u_acknowledge_sync.first: stage 1 of 2
            (u_reg_port.u_acknowledge_sync.first) must feed one flip-flop of its
            own clock and nothing else, and feeds scan_lockup_13,
            u_reg_port.u_acknowledge_sync.q
    SIGNOFF FAIL dser_1ghz (not signed off): 28 passed; failed: crossings;
    not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF FAIL from the command, 8 of 8 own checks passed

The queue was stopped there, so the release bars, the 850 MHz grade and the
trial ECO round were not run on this commit. CI on a clean checkout of the
same commit passed (``28 passed, 0 failed``, 11 minutes).

2 Cause and fix
---------------

The chains carry the 87 flops of ``reg_clk`` at the head of one chain, walked
by nearest neighbour from the scan input and followed by a lockup latch into
``clk``. The stitch kept a synchronizer's first stage off the chain tails,
but not off the end of that walk. With the 1 GHz placement of run 40 the
walk ended on the first stage of the acknowledge synchronizer, whose output
then drove the lockup latch's data pin as well as its second stage. The
crossings check had not been run on the layouts of run 40.

The stitch now moves the last flop of the walk that is no first stage to its
end, and stops if there is none. At 850 MHz the walk already ended on another
flop, so that layout is unchanged (final DEF ``0b4b26f3...``). At 1 GHz one
flop moved, and the layout changed from stage ``7_scan_stitch`` on.

3 The new 1 GHz layout
----------------------

The sign-off command with ``--only crossings,slack,electrical,clocks,structure``
on the new 1 GHz layout gave the figures below. Setup is at SS and hold at FF,
in func and mbist.

==================================== ============== ==============
Figure                               run 40         this run
==================================== ============== ==============
crossings                            not run        pass, 11 of 11
setup                                +20.9 ps       +27.1 ps
hold                                 +11.9 ps       +10.9 ps
routed shift hold buffers            8              4
SLVT share                           3.0%           4.5%
largest distance to a spare          16.6 um        16.5 um
==================================== ============== ==============

The trial patch of the 1 GHz grade names the same net and spares, and its
base digest is that of the new final DEF (``9f375e8c...``).
