.. ----------------------------------------------------------------------------
.. 02_reset_bound.rst  Reset path to reg_ack and the first placement
.. ----------------------------------------------------------------------------

Run 02: reset path to reg_ack
=============================

The netlist was laid out through detailed placement: the L-shaped die sized
from its area, the sixteen macros, the power grid, the pins by interface, the
scan swap, timing-driven global placement, the scan stitch, electrical repair
and legalization. The stages together took about 70 s on 8 threads.

The first placement failed on a single endpoint, in both func and mbist::

    max_delay/setup group path delay
    reg_ack (output)                     -1324.0   87.9 -1411.9 (VIOLATED)

The register port reset drops reg_ack at once through the clear of its
synchronizer, as the plan asks. The requester drives reg_rst_n and ignores
reg_ack while it holds it, so that one path is now excluded from setup, with
its reason written beside the exception. The bound of 1,176 ps on every other
path from the reset pins stays, and the paths to in_ready, wr_valid and
done_valid keep it less their port budgets. The figures before and after the
change are given below, for the same RTL.

==============  ===========  =========
Figure          Before       After
==============  ===========  =========
WNS func        -1,411.9 ps  +6.6 ps
WNS mbist       -1,411.9 ps  +6.6 ps
clk group func  +55.9 ps     +48.0 ps
TNS func        -1,411.9 ps  0
==============  ===========  =========

After the change the worst endpoint was wr_valid, on the path from rst_n
through the core synchronizer's clear, bounded to one core period less the
write stream's 640 ps::

    wr_valid (output)                     536.0  529.4    6.6 (MET)

The early sign-off run on this placement's DEF passed its five checks (lock,
taps, sdc, constrained, exceptions) in every mode, with 75,742 timed
endpoints, 15 exceptions and no set_max_delay over 1.176 ns.
