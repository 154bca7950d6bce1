.. ----------------------------------------------------------------------------
.. 03_notch_pins.rst  Pins on the notch edges and the first route
.. ----------------------------------------------------------------------------

Run 03: pins on the notch edges
===============================

The RTL as it stood then was synthesized (59,595 cells, 11,622 registers,
7,993 um2 of cells) and taken through routing. The outline follows from
8,265 um2 of cells by their LEF sizes and 11,968 um2 of macros at 53%.

===================  ====================
Figure               Value
===================  ====================
Bounding box         273.024 x 170.640 um
Notch corner         x 163.836, y 93.960
Area of the L        38,216 um2
Scan chains          32 of 363 to 364 flops, 13 in the lower leg
Final overflow       0.0998
SLVT share, placed   2.5% of 63,813 cells
SLVT share, routed   1.6% of 67,012 cells
===================  ====================

The placed timing, with ideal clocks and estimated wires, is given below for
each mode. Setup is at SS and hold at FF, which the clock tree stage repairs.

==========  ===========  ==========  ==========  ========
Mode        WNS          clk group   TNS         Hold
==========  ===========  ==========  ==========  ========
func        +29.8 ps     +29.8 ps    0           -11.2 ps
mbist       +29.8 ps     +29.8 ps    0           -11.2 ps
shift       +1,412 ps    +1,412 ps   0           -31.4 ps
==========  ===========  ==========  ==========  ========

In both func and mbist the worst path runs from the read data of descriptor
bank u_descriptor_l0w0 through the way compare to the decoder's frame end
limit (u_decoder.end_limit[6]), with 240 ps of it in the macro and its 10%
derate. The read data feeds the memory test compare and the decoder alike, so
the path is timed in both modes.

The first route left 324 markers, all between pins and the notch, which no
wire could mend (the router's warning is kept with the tools' notes). The
router counts the notch as an obstruction of wide metal, so a pin that ends on
a notch edge breaks end-of-line and wide-metal spacing. Pins were also placed
before the grid, and 23 completion pins beside M5 straps were walled in. The
grid now comes ahead of the pins, and each pin takes the nearest track that
no strap crowds. Pins on the two notch edges were then tried short of the
notch: a set-back of 0.064 um still left 162 spacing markers (0.072 um is
required to wide metal), and 0.096 um left none.

=================  ======  ======  =====
Figure             First   0.064   0.096
=================  ======  ======  =====
Router markers     324     162     0
=================  ======  ======  =====

The floorplan check then found those pins off their edge, and the scheduler's
wires must meet them there by abutment, so the pins are back on the notch
edges. The routed block with pins on the edges, and the router's 324 markers
at the notch, then passed the sign-off routing check (rules, opens, shorts and
pins inside the die), with 614,000 um of signal wire. The sign-off checker
does not take the notch for metal, so these markers are the router's alone.

A later route, with more repair buffers near the notch, left 19 markers
between register port wires and VDD on M4, at the landing pads of the M5
straps' via stacks 0.4 um inside the notch edge::

    Short srcs: net:reg_wdata[17] net:VDD
        bbox = (163.0760, 112.5780) - (163.1800, 112.5840) on Layer M4

Pins now also keep their tracks clear of via pads for 1 um inside the edge,
after which the route, with the set-back still in place, left no marker.

The clock tree stage gave +13.8 ps of setup and +10.0 ps of hold at the
estimate. The routed and extracted design of the later route gave +29.0 ps
of setup and +10.2 ps of hold, in the layout tool's own extraction with the
functional constraints. Not run yet: the whole sign-off, IR drop and the DRC and LVS decks.
The routed figures rest on the SRAMs' typical views and are estimates.
