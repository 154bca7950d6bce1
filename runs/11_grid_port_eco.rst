.. ----------------------------------------------------------------------------
.. 11_grid_port_eco.rst  M7 straps, port buffers and the scan enable tree
.. ----------------------------------------------------------------------------

Run 11: fixes of the first sign-off
===================================

The misses of run 10 were mended in the flow and the block was laid out
again from the RTL with four-entry bank queues. The M7 straps of the grid
stand 5.376 um apart. The ECO stage on the routed database buffers every
port whose net reaches other logic and repairs the scan enable tree with the
enable left free (10% slew margin), then reroutes the touched nets before
its timing repair on extracted wires.

Two whole sign-off runs on the way were stopped. In the first, the crossing
check found the frame stack clocked by reg_clk::

    fail unlisted/func: 3246 crossings with no [[crossing]] entry:
    u_arena.aw_ready (clk) to u_frame_ram.u_macro.we_in (reg_clk)

The clock tree stage had matched the register leaves of clk by the pattern
``clknet_leaf_*_clk``, which also takes ``clknet_leaf_3_reg_clk``, and the
reg_clk flops stand next to the frame stack. Leaf nets must now match their
root's name whole. The second run was stopped when the RTL changed under the
build. The arena write queue registers were also assigned to the pair
regions by a fixed 128 bits a bank, which was right for none of the queue
depths. Their share is now taken from the array's size.

The netlist has 63,030 cells and 12,073 registers (synthesis estimate
missed by 3 ps, on rst_n to wr_valid). The figures of the layout, by the
layout tool's extraction, are below, against run 09.

===============================  ==============  ==============
Figure                           Run 09          Run 11
===============================  ==============  ==============
WNS func, SS                     +64.2 ps        +37.1 ps
WNS mbist, SS                    +64.2 ps        +48.8 ps
WNS shift, SS                    +1,428.3 ps     +1,414.1 ps
Hold, FF (every mode)            +9.7 ps         +12.0 ps
Port buffers added by the ECO    none            242
Standard cells                   67,284          72,182
SLVT share                       3.9%            1.6%
Signal wire                      741,319 um      736,769 um
Vias                             845,861         912,145
Register skew, SS                27.3 ps         23.9 ps
Port registers off the mean      12.9 ps         11.9 ps
Macros after the register mean   29 ps           34 ps
===============================  ==============  ==============

The worst setup path in func now ends at the frame stack's address
(u_frame_ram.u_macro/addr_in[3], +37.1 ps). The floorplan check passed on the
placement of run 10's netlist. On this netlist it misses one figure, the
utilization at the start (54.05% against 53% +- 1), which counts the repair
buffers of placement too. The outline is sized from the netlist at 53% and
was not changed.
