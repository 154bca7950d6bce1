.. ----------------------------------------------------------------------------
.. 17_closing.rst  Closing sign-off from a clean checkout
.. ----------------------------------------------------------------------------

Run 17: closing sign-off
========================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
2eb8156 (8 threads, 54 minutes, 21 GB at most). It synthesized the block,
ran every layout stage, the shift hold repair, the ECO and the GDS merge,
then the sign-off command and the project's own checks. It ended::

    SIGNOFF PASS dser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.18% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 779 of 74072 standard cells SLVT (1.1%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 12.1 ps off the mean arrival (clk, left edge, u_ingress.skid_data[92]$_DFF_P_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

Some lines of the command's report::

    ir drop/VDD 0.618 % (at most 3), 4.33 mV at u_frame_ram.u_macro (162.308, 142.896)
    ir drop/VSS 1.2363 % (at most 3), 8.65 mV at u_frame_ram.u_macro (162.308, 142.896)
    slack setup/func/SS 0.019645 ns (at least 0), wr_ready to u_drain.skid_addr[28]$_DFFE_PP_/D
    slack output_setup/func/SS 0.11903 ns (at least 0), rst_n to wr_valid
    clocks port_skew/func/SS/clk 0.011651 ns (at most 0.0588), u_ingress.skid_data[92]$_DFF_P_/CLK at 0.2487, mean 0.2603
    goals die_area_um2 47478 (at most 47478)

The figures were written to ``runs/signoff.csv`` by ``--record``. They are
listed below against the first whole sign-off.

=========================== ============== ==============
Figure                      Run 12         Run 17
=========================== ============== ==============
Setup slack, func and mbist +49.6 ps       +19.6 ps
Setup slack, shift          +1,460.7 ps    +1,515.1 ps
Hold slack, every mode      +10.8 ps       +13.1 ps
Static drop, VDD            3.54%          0.62%
Static drop, VSS            2.6%           1.24%
Port registers off the mean 11.6 ps        11.7 ps
Clock skew, latency (SS)    26.2, 248.4 ps 30.3, 260.3 ps
Power (TT, workload)        101.6 mW       101.9 mW
Synthesized cells           63,014         63,025
Placed cells                72,182         74,072
Cell area                   10,390 um2     10,554 um2
DRC beyond stock, LVS       0, 7 of 7      0, 7 of 7
=========================== ============== ==============

On the routed database, the stage that repairs hold in scan shift inserted
1,096 hold buffers and resized 146 cells, and the final ECO then changed no
cell. In the layout of run 14, before the M8 mesh moved, the same stage had
inserted 34. So many late hold buffers mean that the shift hold repair ahead
of routing (flow/shift_hold.tcl, on placement estimates) leaves most shift
hold misses to the routed database. That is a weakness of the flow that this
run did not analyse further, although every hold check passed at sign-off.

The setup margin fell by 30 ps. The worst path now starts at the
``wr_ready`` port, whose port buffer timing repair may no longer remove. The
router's own 324 markers at the notch pins remain (run 14). Power, drop and
SRAM paths rest on the typical-only SRAM views and are estimates. Not run in
this record: the release bars, which a run of their own judges on the same
checkout.
