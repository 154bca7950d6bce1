.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst  First synthesis of the full RTL
.. ----------------------------------------------------------------------------

Run 01: first synthesis
=======================

The full RTL with two decode lanes was synthesized against the functional
constraints, with the SS libraries of the LVT and RVT cells, register names
and polarity kept and the flops without a scan twin barred. The run took 29 s
on 8 threads.

The netlist is compared with the plan's size below.

=======================  ============  ==========
Figure                   Plan          Netlist
=======================  ============  ==========
Cells                    about 50,000  62,670
Registers                              11,623
Standard cell area       7,300 um2     8,343 um2
Macro area               12,000 um2    11,968 um2
Clock gates                            1
=======================  ============  ==========

The count is 25% above the plan's estimate and well inside the locked
ceiling of 100,000 cells. Flops are a fifth of the cells. The units with the
most of them are the arena writer (4,204), the ingress aligner (3,364), the
field decoder (1,542) and the arena drain (1,365). Every flop is a DFFHQN, and
the four reset synchronizer flops are DFFASRHQN, so the scan swap finds a twin
for every other flop.

The synthesis estimate missed the core clock by 91 ps and reg_clk by 1,465 ps
(the log lines are kept with the tools' notes). The reg_clk miss is the path from reg_rst_n through the clear of its reset
synchronizer to reg_ack. One set_max_delay of 1,176 ps then bounded every
path from the reset pins, and on this one it leaves 1,176 ps less the port's
2,500 ps output budget, which no layout meets. Run 02 gives the fix.

The RTL changed while the layout was brought up. The synthesis of run 03,
with the RTL as it then stood, gave 59,595 cells, 11,622 registers and
7,993 um2 of cells, and met the clock by 9 ps in its estimate. Equivalence of
these netlists with the RTL was not checked here.
