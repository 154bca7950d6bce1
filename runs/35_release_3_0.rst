.. ----------------------------------------------------------------------------
.. 35_release_3_0.rst  Release 3.0 sign-off of both speed grades
.. ----------------------------------------------------------------------------

Runs 35 to 37: release 3.0
==========================

Release 3.0 is commit e1c9f13. It clocks each SRAM macro through a clock gate
of its own (run 34, Dunbarton-DSER Power), adds the power targets of both
grades as sign-off goals, and repairs the test trees on extracted wires in
both grades. Each run below started from a clean clone, with an empty home
folder, 8 threads and an empty ``build/``, and ran
``make signoff SIGNOFF_ARGS=--record`` and then ``signoff run
signoff/NAME.toml --release -j 8`` in the same checkout, one grade after the
other. ``make views liberty-readback picture`` ran beside each release run.

1 Run 35, the 850 MHz grade on b2da6b4
--------------------------------------

The first release candidate, commit b2da6b4, failed the 850 MHz grade's
electrical check::

    FAIL  electrical   16 of 19 items passed, 498 s
            fail slew/func/SS: 10 pins over; worst rebuffer7529/A 0.3597 ns (at most 0.32), rebuffer1912/A 0.3596 ns (at most 0.32)
    SIGNOFF FAIL dser (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF FAIL from the command, 7 of 7 own checks passed

The ten pins are scan enable pins behind two buffers of the scan enable tree,
which placement left in a crowded area with the macro clock gates in place.
The electrical check had been run on the 1 GHz trial layout of run 34 but
not on the 850 MHz one, so this was first seen here. The 1 GHz grade already
repaired the test trees on extracted wires in its final stage (run 27), and
commit e1c9f13 sets the same for the 850 MHz grade; the repair resized one
buffer and left no pin over its limit. The release bars of run 35 were
stopped, and both grades were run again on e1c9f13.

2 Run 36, the 1 GHz grade
-------------------------

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` (30 minutes, largest
process 10.6 GB) ended::

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.26% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 6045 of 73340 standard cells SLVT (8.2%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 19.4 ps off the mean arrival (clk, right edge, u_drain.skid_data[21]$_DFFE_PP_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The final DEF (SHA-256 ``00216f24aa9b...``) is run 34's. The goals check
gave ``power_mw | 71.708 (at most 83)``. Setup is +40.7 ps at SS
(``u_drain.ring_base_held[0]`` to ``u_drain.wr_addr[15]``), hold +9.1 ps at
FF (``in_data[159]`` into its skid register), shift setup +1,422.8 ps, drop
0.48% on VDD and 0.60% on VSS, clock skew 35.4 ps and latency 273.8 ps at SS.
Coverage was 99.9% of lines and 99.7% of branches, the mutants 28 of 30 and
19 of 20 of the control set, and the planted fault failed the bench at
6.420 ns. The record wrote the grade's new figures to ``runs/signoff.csv``
(power 71.7078 mW from 111.188 mW). The release bars (26 minutes) gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The views read back 10 of 10 arcs at SS and FF, with a mean ``clk`` arrival
of 264.8 ps at SS and 160.6 ps at FF, the abstract check passed, and the
picture is pixel for pixel ``doc/layout_1ghz.png``.

3 Run 37, the 850 MHz grade
---------------------------

``make signoff SIGNOFF_ARGS=--record`` (33 minutes, largest process 8.7 GB)
ended::

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.29% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 1735 of 71493 standard cells SLVT (2.4%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 12.4 ps off the mean arrival (clk, right edge, u_drain.wr_data[15]$_DFFE_PP_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The goals check gave ``power_mw | 68.426 (at most 76)``. Setup is +13.0 ps
at SS, on the ``wr_ready`` port path into ``u_drain.skid_data[235]`` that
run 34 describes, hold +10.4 ps at FF, shift setup +1,424.6 ps, drop 0.39%
on VDD and 0.60% on VSS, clock skew 29.8 ps and latency 256.4 ps at SS. The
electrical check passed. Coverage was 99.9% of lines and 99.7% of branches,
the mutants 28 of 30 and 19 of 20 of the control set, and the planted fault
failed the bench at 6.420 ns. The shift ECO added 21 hold buffers. The final
DEF (SHA-256 ``a690dfc075ca...``) is the one whose memory test select paths
the layout tool timed at +952.1 ps setup and +72.4 ps hold (1 GHz layout:
+684.9 ps and +55.4 ps), into the gates' enables and the macro pins. The
record wrote the grade's new figures to ``runs/signoff.csv`` (power 68.4262
mW from 101.684 mW). The release bars (27 minutes) gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The views read back 10 of 10 arcs at SS and FF, with a mean ``clk`` arrival
of 248.8 ps at SS and 150.5 ps at FF, the abstract check passed, and the
picture is ``doc/layout.png``.

4 Result
--------

The power of the workload run against the targets is listed below.

========= ============================ ============ ============================
Grade     Release 2.0                  Target       Release 3.0
========= ============================ ============ ============================
850 MHz   101.7 mW (run 30)            76.0 mW      68.4 mW (run 37)
1 GHz     111.2 mW (run 31)            83.0 mW      71.7 mW (run 36)
========= ============================ ============ ============================

Both grades are signed off at release 3.0 with nothing pending. The 850 MHz
grade's setup margin is +13.0 ps against +44.0 ps at release 2.0, on a port
path that no macro touches.
