.. ----------------------------------------------------------------------------
.. 63_first_layout_dser3.rst  First full layout and sign-off of dser3
.. ----------------------------------------------------------------------------

Run 63: first full layout and sign-off of the three-lane level
==============================================================

1 Run
-----

The placement of run 62 was taken through the clock tree, routing and the
final ECO with ``make LEVEL=dser3 final build/flow3/dser.gds``, with the
floorplan as reviewed (Dunbarton-DSER Three-Lane Floorplan, section 10) and
every method of the two-lane flow: macro clock gates on the register tree,
spares, chains by clock gate, shift hold on global routes and on extracted
wires, and the test trees repaired on extracted wires. The stages from the
clock tree to GDS took about 4 minutes on 8 threads. The sign-off command
then ran in every mode (func, shift and mbist) with ``signoff run
signoff/dser3.toml`` in 36 minutes, and the project's own checks of the final
layout ran with ``LAYOUT=base``.

2 Sign-off
----------

The first run gave::

    SIGNOFF FAIL dser3 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

Every check of the layout passed on the first layout. The one failure is the
record check, since ``runs/signoff.csv`` had no row for the level yet. The
second run, with ``--record`` on the same files, wrote the row and gave::

    SIGNOFF PASS dser3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check was not applicable in the worktree of these runs, which has no
locked copies beside it, so it was not run on this level here.

The main figures are listed below, with the 850 MHz two-lane grade of release
3.2 (run 47) beside them.

================================ ================= =====================
Figure                           dser3, run 63     850 MHz, run 47
================================ ================= =====================
synthesized cells                79,834            63,492
placed cells                     92,205            71,715
setup at SS, func and mbist      +31.6 ps          +29.9 ps
hold at FF, every mode           +5.9 ps           +7.5 ps
shift setup at SS                +1,513.0 ps       +1,403.2 ps
port registers off the mean      19.4 ps           13.0 ps
clock skew                       41.6 ps           25.5 ps
clock slew at TT                 33.0 ps           33.2 ps
static drop, VDD and VSS         1.51%, 1.59%      0.45%, 0.60%
field rate per lane              0.96967 (2.909)   1.000 (2.0)
string bytes a cycle             32.0              32.0
memory test cycles               2,563             2,563
coverage, lines and branches     100.0%, 99.9%     99.9%, 99.7%
mutants, all and control         96.7%, 90.0%      93.3%, 95.0%
DRC beyond stock, router         0, 0              0, 0
die area                         56,178.0 um2      47,477.6 um2
================================ ================= =====================

The worst setup path runs from ``u_decoder.window_base[0]`` into
``u_decoder.skip_distance[15]``. The worst hold path is ``in_data[247]`` into
the ingress skid register. The worst port path is ``rst_n`` to ``wr_valid``
(+85.7 ps). The drop is largest at the frame stack (11.1 mV on VSS), which
the level's own M8 offset crosses with a strap of each net (run 62). The drop
without that offset was not measured.

The field rate per lane is the locked minimum of 64/66: every 64-field
message takes 22 cycles. Three mutants survive (96.7% and 90.0% against 85%
and 70%): ``u_reg_port.u_reset_sync.first`` stuck at 1, the condition of
``u_drain.ring_base_held`` inverted, and the presence read-back's queue
match in ``u_arena.pr_queued`` stuck at 1.

3 Power
-------

The power of the workload run at TT is listed below by group, against the
850 MHz two-lane grade of release 3.2. The macro group holds the
specification's fixed figures, 3 mW for each of the two more 256x64 macros.

=============== ============ ============ ============
Group (mW)      dser3        850 MHz      Difference
                run 63       run 47
=============== ============ ============ ============
total           77.38        68.20        +9.18
internal        17.71        15.60        +2.11
switching       5.31         4.51         +0.80
leakage         2.36         2.09         +0.27
clock           5.20         4.46         +0.74
sequential      12.49        10.83        +1.66
combinational   1.88         1.46         +0.42
macro           57.81        51.46        +6.35
=============== ============ ============ ============

The level has no power target of its own. The groups overlap, as the
sign-off reports them, so they do not add up to the total.

4 Own checks
------------

The own checks of the final layout are listed below.

=========================== =========================================================
Check                       Result
=========================== =========================================================
floorplan and scan targets  36 of 36 figures met, start utilization 53.50%
SLVT share                  1,684 of 92,205 cells (1.8%), at most 35%
spares                      90 of 90 clusters, 17.0 um (icg), within 20 um
port register clocks        20.9 ps off the mean (left edge), within 30 ps
scan shift                  32 of 32 chains of 449 to 450 flops shift
four-state reset            no control output unknown after reset
memory test, routed netlist 19 runs, a fault in each of the 18 macros, 2,563 cycles
pin order                   doc/pin_order_dser3.txt equals the pins stage's listing
=========================== =========================================================

The assertion run (``make bound-checks``) was not run for this level: its
bound checks count 16 macros and hold the decoder to byte 31 of the window,
which the three-lane window rule allows up to byte 63, so it needs a
three-lane version.

5 Layout figures
----------------

=================================== =====================
Figure                              Layout tool
=================================== =====================
setup after global routing          +12.9 ps
hold after global routing           +12.0 ps
routed shift repair, hold buffers   5
final ECO                           1 buffer added, 4 resized
setup and hold after the ECO        +23.3 ps, +12.1 ps
router markers                      324, at the notch pins
=================================== =====================

The 324 router markers are those of the two-lane layouts, two at each of the
162 notch pins, which end on the boundary of the L.
