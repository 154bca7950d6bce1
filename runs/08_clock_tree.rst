.. ----------------------------------------------------------------------------
.. 08_clock_tree.rst  SRAM clock leaves and hold in scan shift
.. ----------------------------------------------------------------------------

Run 08: clock trees
===================

The clk tree is built over the 11,320 registers and the clock gates, with
the SRAM clock pins taken off before it is built and put back on the
register tree afterwards. reg_clk gets a tree of its own over its 89
registers next to the notch. The arrivals are measured by
``scripts/clock_report.tcl`` (``make clocks``), which gives each corner's
insertion delay and skew over all registers, over the macros and over the
registers on the port paths of each edge.

The first tree hung each SRAM on the nearest register leaf net. Three macros
shared one leaf of 32 sinks and 101.5 fF, at up to 61.7 um from its buffer::

    32  101.5  175.2   80.7  317.2 ^ clkbuf_leaf_134_clk/Y (BUFx8_ASAP7_75t_L)
               200.7   71.9  389.1 ^ u_descriptor_l1w0.u_macro/clk (fakeram_256x64)

Each macro now gets a leaf buffer of its own (BUFx4), beside its clock pin
and fed from the net that feeds the nearest register leaf. In a second try
the legalizer pushed these buffers out of the pair regions of run 07, up to
33 um from their pins, which is why those regions now end with placement.

===============================  ==============  ==============
Figure (placed wires)            Leaf nets       Own leaves
===============================  ==============  ==============
Register mean, SS                265.0 ps        265.8 ps
Latest macro clock, SS           364.5 ps        313.1 ps
Slew at a macro, SS              200.7 ps        64 ps (routed)
Hold buffers                     2,577           1,489
WNS func and mbist               +28.4 ps        +34.0 ps
Hold at FF                       +10.0 ps        +10.0 ps
===============================  ==============  ==============

The macros still arrive 30 ps after the registers on average, since each new
leaf hangs on a net one level above the register leaves. Byte buffer bank 0
is the early one, on a net two levels up (47 ps before the mean).

The registers on the port paths are balanced within a few picoseconds of the
mean arrival, against the plan's 30 ps and sign-off's window of 58.8 ps
(5% of the period). The routed and extracted figures are below.

=================  ========  =========  ==========================
Edge               Flops     SS, off    FF, off
=================  ========  =========  ==========================
left (ingress)     546       12.0 ps    6.9 ps
right (write)      646       12.9 ps    9.1 ps
notch horizontal   99        7.8 ps     5.6 ps
bottom (scan)      63        5.8 ps     4.2 ps
notch vertical     84        1.1 ps     1.1 ps (reg_clk)
=================  ========  =========  ==========================

The routed insertion delay of clk is 258.8 ps at SS and 154.9 ps at FF, with
27.3 ps and 20.9 ps of skew over the registers. reg_clk has 75.9 ps and
42.8 ps, with 2 ps of skew.

Hold in scan shift
------------------

Layout closes func and mbist through the merged constraints, whose hold
false paths between the clocks also hide the shift mode's. In shift the two
clocks have one waveform, and reg_clk's tree is about 120 ps shorter than
clk's at FF, so the register port's flops missed hold into the core::

    u_reg_port.u_reset_sync.first$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  190.0   81.2 -108.8 (VIOLATED)
    u_reset_reg.stages[1]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)   78.8   45.8  -33.0 (VIOLATED)

A stage after the tree (``flow/shift_hold.tcl``) reads the shift
constraints alone and repairs hold at 10 ps of margin. It found 53 endpoints
and added 402 buffers. Shift hold went from -152.0 ps to +10.0 ps, and func
and mbist were unchanged (+34.0 ps setup, +10.0 ps hold).
