.. ----------------------------------------------------------------------------
.. 22_shift_hold.rst  Shift hold repaired before detailed routing
.. ----------------------------------------------------------------------------

Run 22: shift hold repaired before detailed routing
===================================================

In run 17 the stage that repairs scan shift hold on the routed database
inserted 1,096 hold buffers and resized 146 cells. The build of run 17
(commit 2eb8156) was analysed, and commit e3c9658, which has the same flow,
was rebuilt unchanged with ``make final``. Its final DEF was identical to that
of run 17, so the figures below repeat exactly at 8 threads.

1 Paths
-------

The routed database ahead of that stage (``10_route.odb``) was timed with the
shift constraints at FF on extracted wires. 27 ends lay under the 12 ps margin
of the ECO, worst +6.8 ps (the ECO's own extraction counted 26). They fall
into the three groups below. No path between ``reg_clk`` and ``clk`` is among
them.

========================== ==== ============== =============== ================
Group                      Ends Slack (ps)     Launch (ps)     Capture (ps)
========================== ==== ============== =============== ================
Reset removal, clk         2    +6.8, +6.9     139.2 (mean)    162.3 (leaf 107)
Scan neighbours (SI), clk  8    +9.4 to +11.9  143.6 to 148.2  166.6 to 175.4
Register port, reg_clk     17   +9.7 to +11.2  38.4 (mean)     44.1 to 45.0
========================== ==== ============== =============== ================

The reset ends run from ``rst_n`` to ``u_reset_core.stages``, and the register
port ends from ``reg_addr``, ``reg_wdata`` and ``reg_write`` to the
``u_reg_port`` input registers on leaves 1, 5, 7 and 8 of reg_clk. A port's
launch is the mean clock arrival that its budget counts from. Each scan pair
has its two flops on different leaves, with 10 to 14 ps of common clock path.

Six of the eight scan pairs start at the aligner's ``g_landed[1]`` registers
and end at ``g_landed[0]`` or at the skid write registers, behind another
clock gate, and their capture side comes 25 to 28 ps after the launch side.
The scan and register port ends are timed alike in the merged modes, and the
repair on global routes had left them just over its 10 ps margin, from where
detailed routing moved them under the 12 ps of the ECO. The two reset ends are
checked only in shift. They had +56.6 and +60.2 ps after the shift hold stage,
but setup repair of the merged modes on global routes then took four of the
seven buffers out of the ``rst_n`` net without seeing the shift check.

2 Cause
-------

The 26 misses took so many buffers because the repair on the routed database
also pads, by default, every end that meets the margin narrowly, for up to
0.6% of the area. Of the 1,105 ends behind the new buffers, 27 were under
12 ps and about 950 lay between 12 and 30 ps, almost all with a single
buffer. Repairing the misses alone on the same database took 12 buffers and
17 resized cells and ended at +12.3 ps.

3 Fix
-----

Two changes were made. The route stage times scan shift as a second mode
with a scene at FF in its incremental pass, and repairs hold there at 12 ps,
the margin of both ECOs on the routed database. The ECOs on extracted wires
repair only the ends under their margin. Each idea was judged at global route
first, and the trials are listed below with the figures of the whole flow
that followed. Hold buffers count those of the route stage, and the routed
slack is the ECO's own figure before it repairs.

================================ ========= ========= ======= ======= ======== =========
Route stage                      Shift     Setup on  Hold    Shift   Shift    Final
                                 hold, GR  GR (ps)   buffers hold,   ECO      setup
                                 (ps)                        routed  buffers  (ps)
================================ ========= ========= ======= ======= ======== =========
Merged modes, 10 ps (run 17)     +9.6      +15.1     1,749   +6.8    1,096    +17.9
Shift beside, 12 ps (taken)      +12.3     +20.2     1,822   +9.9    6        +23.2
Shift beside, 12 ps, misses only +12.0     +15.3     566     +7.0    89       +52.0
Shift beside, 16 ps, misses only +15.8     +15.2     1,283   +10.5   3        +11.5
================================ ========= ========= ======= ======= ======== =========

Without the padding on global routes, detailed routing left 76 ends under
12 ps, which the ECO mended in two rounds, and a 16 ps margin cost 6 ps of
setup. The second row leaves the ECO only a few misses with the route stage
on standard commands, so it was taken. Setup moves from trial to trial by
tens of picoseconds without any change to setup repair. Five of the last six
misses are again ``g_landed[1]`` to ``g_landed[0]`` neighbours, which a chain
order that keeps each clock gate's registers together would remove. That order
was not tried.

4 Results
---------

The table below compares run 17 with the final layout of commit 96e3759.
Shift hold is at FF with the layout tool's extraction, after each stage.

================================== ============== ==============
Figure                             Run 17         Run 22
================================== ============== ==============
9_shift_hold: hold buffers         382            382
9_shift_hold: shift hold           +10.0 ps       +10.0 ps
10_route: hold buffers             1,749          1,822
10_route: shift hold (extracted)   +6.8 ps        +9.9 ps
10_shift_eco: hold buffers         1,096          6
10_shift_eco: resized cells        146            0
10_shift_eco: shift hold           +14.0 ps       +12.0 ps
11_final: hold buffers             0              0
Setup, func and mbist (SS)         +17.9 ps       +23.2 ps
Hold, every mode (FF)              +13.9 ps       +12.1 ps
Placed cells                       74,072         73,138
Cell area                          10,554 um2     10,487 um2
================================== ============== ==============

``signoff run signoff/dser.toml --only slack`` on the final layout gave the
lines below, against +19.6 ps of setup and +13.1 ps of hold in run 17::

    PASS  slack        66 of 66 items passed, 1218 s
    figures: period_ns=1.176 setup_slack_ns=0.022667 hold_slack_ns=0.011377
    setup/func/SS 0.022667 ns (at least 0), wr_ready to u_drain.wr_data[196]$_DFFE_PP_/D
    hold/shift/FF 0.011377 ns (at least 0), u_ingress.g_landed[1].data[90]$_DFF_P_/QN to u_ingress.g_landed[0].data[90]$_DFF_P_/SI
    removal/shift/FF 0.015454 ns (at least 0), reg_rst_n to u_reset_reg.stages[0]$_DFF_PN0_/RESETN

The router reported only its 324 markers at the notch pins, and no antenna
violation. The floorplan check, the SLVT share (952 of 73,138 cells), the scan
shift of all 32 chains and the port register clocks (12.4 ps off the mean)
passed on the final layout. Hold now ends nearer the margin, since the ECO no
longer pads. The whole ``make signoff`` was not run, nor the four-state, memory
test and bound runs, equivalence, the electrical, routing, DRC and LVS checks
of the command, and the hand-off views were not written again.
