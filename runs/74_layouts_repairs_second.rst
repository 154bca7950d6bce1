.. ----------------------------------------------------------------------------
.. 74_layouts_repairs_second.rst  Second layouts of the repaired RTL
.. ----------------------------------------------------------------------------

Run 74: second layouts of the repaired RTL
==========================================

A clean checkout of commit c292ee0 ran ``make signoff LEVEL=NAME
SIGNOFF_ARGS=--record`` for ``dser`` and ``dser3`` side by side. It holds the
crossing of 693e919 (no take in a port reset, a different request ends the
undelivered record, delivery from the reset register) and a buffer of its own
for each macro on the shared table write data at 850 MHz (324 buffers on 66
nets with two lanes, 454 with three).

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF FAIL from the command, 8 of 9 own checks passed, failed: final-port-clocks

The crossings check passed at both levels (the delivery synchronizer as one
crossing), and lane 0 way 1 faced its logic (16 of 16 and 18 of 18). The
1 GHz level was started after ``dser`` and stopped in its layout once the
``dser3`` result called for a flow change, so it has no figures here.

Port register clocks, three lanes
---------------------------------

    clk      ss     left                 546    283.1    284.7    327.0     43.9     36.0      met  u_ingress.in_ready$_DFF_P_/CLK
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 36.0 ps off the mean arrival (clk, left edge, u_ingress.in_ready$_DFF_P_/CLK), within 30 ps: FAIL

The ``in_ready`` register stood 14 um inside the left edge on leaf 63 of the
tree, which also clocks ingress window registers and arrived 42 ps after the
other left-edge port registers. The tree builder balances leaves, not the
port registers, and its leaves spread over 55 ps, so such a leaf can take a
port register past the 30 ps window. In f1237af the clock tree stage hangs a
port register whose leaf arrives more than 18 ps off the mean arrival on the
leaf within 30 um that comes closest to the mean. On this layout's placement
it moves 6 registers, ``in_ready`` from 327.0 ps to a leaf at 295.0 ps
against a mean of 295.6 ps (tree stage estimate).

Figures
-------

========================  ===================  ===================
Figure                    ``dser``             ``dser3``
========================  ===================  ===================
setup at SS               +42.3 ps             +62.0 ps
hold at FF                +12.3 ps             +10.3 ps
workload power at TT      61.06 mW             68.48 mW
port register clocks      22.5 ps              36.0 ps (missed)
cells synthesized         55,161               71,341
========================  ===================  ===================

The layouts of this run are not the signed-off ones, since f1237af changes
the clock tree stage for every level (run 75).
