.. ----------------------------------------------------------------------------
.. 21_views.rst  Hand-off views of the run 12 layout
.. ----------------------------------------------------------------------------

Run 21: hand-off views
======================

The views were written with ``make views`` (4 threads, one minute) from the
routed database of the layout of run 11, which run 12 judged. Each
timing session loaded one corner's libraries alone: SS (0.63 V, 100 C) and
FF, with the SRAMs' typical views in both. The wires were extracted from the
database in each session, ahead of the constraints, so the port budgets of
every mode count from the routed clock arrival.

Before this run the views came from one session with both corners loaded and
the merged constraints, one SDC view was written from those, and the abstract
was the bounding box obstructed on every layer. The abstract now has the notch cut out of
each layer's obstruction, and the check of the abstract reads::

    abstract outline: notch at x 165.348, y 94.5; 20 obstructions cut
    abstract: 827 pins, 825 ports in the netlist, obstructions on 20 layers, notch at x 165.348, y 94.5
    abstract check: PASS

The same check on the abstract as the layout tool writes it failed on all 20
layers (``obstruction on M1 in the notch, (165.348,94.5;275.616,172.283)``).
OpenROAD read the new abstract as 40 obstruction boxes with none in the
notch, and KLayout as 20 polygons with none in the notch. The hand-made bad
abstract failed on its three faults (M1 in the notch, ``done_valid`` in the
notch, ``in_data[1]`` missing).

The three SDC views source nothing and name no installed path. Read back by
the timer on the netlist and SPEF views at SS, each resolved every object and
gave the figures below.

======= ============= ============= =========================
Mode    Setup WNS     Hold WNS      ``wr_data[0]`` slack
======= ============= ============= =========================
func    +38.6 ps      +35.8 ps      +304.6 ps
mbist   +48.8 ps      +35.8 ps      +304.6 ps
shift   +1,455.0 ps   +24.2 ps      +5,768.6 ps
======= ============= ============= =========================

These use the layout tool's extraction, hold is at SS only, and run 12's
sign-off figures (+49.6 ps func, +58.9 ps mbist) stand as the block's timing.

Each Liberty view was read back with a stand-in chip that instantiates the
block, with the constraints' driver and load. One input and one output of
each interface were checked for their arc against the rising clock edge and
for the margin that the external delay leaves. The mean clock arrival is the
midpoint of the view's clock tree delays: 251.8 ps for ``clk`` and 53.5 ps
for ``reg_clk`` at SS, 149.5 and 32.9 ps at FF. Some lines are below, with
the late margin at SS and at FF.

================== ============== ============ ============ ========
Port               Arc            SS margin    FF margin    Budget
================== ============== ============ ============ ========
``in_data[0]``     setup_rising   465.4 ps     573.9 ps     470 ps
``wr_ready``       setup_rising   79.0 ps      273.1 ps     640 ps
``wr_data[0]``     rising_edge    319.2 ps     412.3 ps     640 ps
``done_valid``     rising_edge    326.0 ps     476.3 ps     530 ps
``reg_rdata[0]``   rising_edge    2,284.2 ps   2,382.9 ps   2.5 ns
``scan_out[0]``    rising_edge    356.7 ps     460.0 ps     588 ps
================== ============== ============ ============ ========

All 10 arcs passed at both corners (``readback: PASS, 10 arcs``), and the
smallest hold margin was 23.1 ps (``reg_wdata[0]`` at FF). The FF view's
clock-to-output of ``wr_data[0]`` is 238.2 ps against 433.6 ps at SS, so it
did not take the slow corner's times. A copy of the SS view with its setup
checks moved to the falling edge failed on the five inputs
(``no setup_rising arc from the rising clk``).

The timing models carry the 5% OCV and the SRAM arcs' 10% derate. The SRAMs
have typical views only, so the models' minimum period and clock tree delays
and every SRAM figure are estimates. The port arcs pass no SRAM. The model
writer leaves out the exception on ``reg_rst_n`` to ``reg_ack``, which makes
that arc tighter than the block's timing.

The pin order listing now carries a first line naming the pin stage and its
database, and the committed copy equals the stage's listing (826 lines).
Its check failed as it must on a listing with ``scan_in[2]`` and
``scan_in[3]`` swapped. The GDS was merged again from the same DEF. Not run:
hold of the SDC views at FF, a chip-level placement of the abstract, and DRC
or LVS of the merged GDS.
