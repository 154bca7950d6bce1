.. ----------------------------------------------------------------------------
.. 09_route_eco.rst  Routing, ECO, fill, GDS and views
.. ----------------------------------------------------------------------------

Run 09: routing to GDS
======================

The placement of run 07 and the trees of run 08 were routed on M2 to M7,
with clocks on M4 to M7. Global routing left no overflow, though 8% of the
die asked for more than detailed routing can fill, up to 131% at the corner
of the L (165.3, 58.1 um). Repair on the global routes added 709 hold
buffers and resized 185 cells. The route stage now stops before detailed
routing unless setup is above -20 ps and hold above -5 ps on the global
routes. It had +45.5 ps and +10.0 ps.

Detailed routing went from 16,325 markers in its first pass to none that
wires can mend in 3 minutes 10 s. The 324 markers that are left are the
router's own reading of the notch as an obstruction, two for each of the 162
notch pins, as in run 03. The kit's technology LEF has no antenna rules, so
the antenna check (0 nets) stands in for a repair.

The ECO stage on the routed database (``flow/final.tcl``) repairs setup,
hold, slew and capacitance on extracted wires with margins of 10 ps and 5 ps,
rerouting only what it touches. On this database it found nothing to repair.
Fill then put 90,063 fillers into the rows, and the database and DEF are
written before the final extraction, which would drop the router's patches.

The figures of the routed block, by the layout tool's extraction, are given
below. Setup is at SS and hold at FF.

==========  ===========  ==========  ========
Mode        WNS          TNS         Hold
==========  ===========  ==========  ========
func        +64.2 ps     0           +9.7 ps
mbist       +64.2 ps     0           +9.7 ps
shift       +1,428.3 ps  0           +9.7 ps
==========  ===========  ==========  ========

The worst setup path ends at u_decoder.aw_addr_q[21] (+64.2 ps), then the
decoder's frame end limit (u_decoder.end_limit[6], +70.3 ps). The worst
bounded path is rst_n to wr_valid (+111.7 ps). No pin breaks a slew,
capacitance or fanout limit.

==========================  ===================
Figure                      Value
==========================  ===================
Standard cells              67,284
SLVT share                  3.9%
Signal wire                 741,319 um
Vias                        845,861
Router markers              324, all at the notch
GDS                         287 cells, 113 MB
==========================  ===================

The GDS is merged in KLayout from the final DEF with the platform's layer
map. Every cell keeps its place as an instance of the kit's layout, and the
SRAMs, which have no layout in the kit, stay empty cells. ``make views``
wrote the netlist, abstract, SDC, SPEF and the SS and FF Liberty views, each
corner in a session of its own. The timing views are written with no driving
cell at the inputs, since the chip level drives the ports itself.
The SRAM figures rest on the macros' typical views and are estimates.
