.. ----------------------------------------------------------------------------
.. 16_closing_views.rst  Hand-off views of the closing layout
.. ----------------------------------------------------------------------------

Run 16: hand-off views of the closing layout
============================================

The views were written with ``make views`` (4 threads, about 80 s) from the
routed database of the flow of commit 2eb8156, in a worktree of its own. Its
final DEF has the same SHA-256 (``d68140b4...``) as the one that the closing
run built from its clean checkout (run 17), so these are the views of the
closing layout. The abstract, SDC and Liberty checks of run 21 were repeated
on it::

    abstract outline: notch at x 165.348, y 94.5; 20 obstructions cut
    abstract: 827 pins, 825 ports in the netlist, obstructions on 20 layers, notch at x 165.348, y 94.5
    abstract check: PASS
    readback: ss clk     mean clock arrival   246.3 ps
    readback: PASS, 10 arcs
    readback: ff clk     mean clock arrival   148.4 ps
    readback: PASS, 10 arcs

The three SDC views source no file and name no installed path. The margins
of the port arcs, read back from each Liberty view on the small wrapper
against the port budgets, are listed below (late and early, in ps).

================== ============== ================= =================
Port               Arc            SS late / early   FF late / early
================== ============== ================= =================
``in_data[0]``     setup_rising   424.0 / 104.9     552.7 / 39.5
``in_ready``       rising_edge    274.9 / 198.2     465.3 / 97.2
``wr_ready``       setup_rising   49.8 / 115.1      259.8 / 51.4
``wr_data[0]``     rising_edge    238.9 / 221.2     374.1 / 108.5
``done_ready``     setup_rising   145.7 / 88.5      370.5 / 37.8
``done_valid``     rising_edge    296.1 / 225.5     459.9 / 101.1
``reg_wdata[0]``   setup_rising   2,326.9 / 62.6    2,398.9 / 24.6
``reg_rdata[0]``   rising_edge    2,282.7 / 152.2   2,382.5 / 68.0
``scan_in[0]``     setup_rising   317.0 / 130.2     444.6 / 47.7
``scan_out[0]``    rising_edge    359.6 / 165.1     465.1 / 70.6
================== ============== ================= =================

Every arc keeps its budget at both corners. The smallest late margin is
``wr_ready`` at SS (49.8 ps), whose input now passes the port buffer that
timing repair may no longer remove, and the smallest early margin is
``reg_wdata[0]`` at FF (24.6 ps). The SRAMs have typical views only, so the
models' minimum period, clock tree delays and SRAM arcs are estimates. Not
run: a chip-level placement of the abstract, and DRC or LVS of the views'
GDS copy apart from the sign-off checks of the closing run, which read the
same GDS.
