.. ----------------------------------------------------------------------------
.. 23_release_1_1.rst  Release 1.1 closing sign-off and release bars
.. ----------------------------------------------------------------------------

Run 23: release 1.1
===================

Release 1.1 is commit 56cac79. It times the memory test select at sign-off
in mbist (finding G1), repairs scan shift hold on global routes before
detailed routing (G2, run 22) and names releases by commit (G3). On a clean
clone of it, with an empty home folder and 8 threads,
``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to
GDS, ran the sign-off command and the seven own checks (58 minutes) and
ended::

    SIGNOFF PASS dser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.23% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 1053 of 72219 standard cells SLVT (1.5%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 11.0 ps off the mean arrival (clk, left edge, u_ingress.skid_data[98]$_DFF_P_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The final DEF of the clean clone was byte-identical to that of a build in the
working tree of the same commit. The figures were written to
``runs/signoff.csv`` by ``--record``.

1 Memory test select
--------------------

The mbist constraints now leave the select free, with two cycles for setup
and the launch edge for hold on its paths into the macro pins. Sign-off read
them in every corner, and the exceptions check passed with the note that the
multicycle paths at ``constraints/mbist.sdc`` need the project's proof or
assertion, which is the select checker of the assertion run (40 select
changes above). The command's count of excepted endpoints rose from 398 in
run 17 to 3,482, which adds the macro pins behind the select. The mbist timing report of the final database
(``make timing TIMING_STAGE=11_final``, the layout tool's extraction) lists
the select's paths::

    memory test select to the macros, setup at SS
    u_arena_bank7.u_macro/wd_in[19] (fakeram_256x64) 2540.0 1423.6 1116.4 (MET)
    memory test select to the macros, hold at FF
    u_frame_ram.u_macro/we_in (fakeram_32x46)  224.2  308.8   84.6 (MET)

The setup path arrives 1,423.6 ps after the launch, so as a one-cycle path
it would fail. The select's other paths keep one cycle and meet it, the
worst at ``u_mbist.cycles[6]`` with +290.6 ps at SS in the command's
mbist timing. ``make views`` on
the same checkout wrote the mbist SDC view with both exceptions, from
``u_mbist.running$_DFFE_PP_/CLK`` to the 1,558 input pins of the 16 macros,
and both timing views read back on the stand-in chip (10 of 10 arcs at SS
and FF).

2 Shift hold by stage
---------------------

Hold buffers inserted and the shift hold slack at FF after each stage are
listed below for run 17 and this run. The stage 9 slack is on placement
estimates, the route slack on global routes, and the others on the layout
tool's extraction. The figures of run 17 are those of run 22, section 1.

================================ =========== ===========
Stage                            Run 17      Run 23
================================ =========== ===========
9_cts, hold buffers              1,460       1,600
9_shift_hold, hold buffers       382         419
9_shift_hold, shift hold         +10.0 ps    +10.0 ps
10_route, hold buffers           1,749       944
10_route, shift hold, global     +9.6 ps     +12.1 ps
10_route, shift hold, extracted  +6.8 ps     +7.7 ps
10_shift_eco, hold buffers       1,096       20
10_shift_eco, resized cells      146         0
10_shift_eco, shift hold         +14.0 ps    +12.1 ps
11_final, cells changed          0           0
================================ =========== ===========

The route stage now times shift beside the merged modes, so its hold
repair counts the shift paths, and the shift ECO repaired 20 ends in two
rounds without padding those that met the margin.

3 Figures
---------

The sign-off figures of this run are compared below with run 17.

=========================== ============== ==============
Figure                      Run 17         Run 23
=========================== ============== ==============
Setup slack, func and mbist +19.6 ps       +44.0 ps
Setup slack, shift          +1,515.1 ps    +1,442.8 ps
Hold slack, every mode      +13.1 ps       +7.8 ps
Static drop, VDD and VSS    0.62%, 1.24%   0.62%, 1.24%
Port registers off the mean 11.7 ps        10.3 ps
Clock skew, latency (SS)    30.3, 260.3 ps 24.6, 250.8 ps
Power (TT, workload)        101.9 mW       101.7 mW
Synthesized cells           63,025         63,361
Placed cells                74,072         72,219
Cell area                   10,554 um2     10,404 um2
DRC beyond stock, LVS       0, 7 of 7      0, 7 of 7
Coverage, lines, branches   99.9%, 99.7%   99.9%, 99.7%
Mutants, all and control    28/30, 19/20   28/30, 19/20
=========================== ============== ==============

The worst setup path now runs from a descriptor bank's read data to the
arena write address (``u_descriptor_l0w0.u_macro/rd_out[35]`` to
``u_decoder.aw_addr_q[9]``). The worst hold, +7.8 ps at FF in every mode, is
the ingress input ``in_data[250]`` into its skid register, which the final
ECO's 12 ps margin on the layout tool's extraction held at +12.1 ps. Hold
ends nearer its limit than in run 17 because the routed repair no longer
pads the ends that meet the margin narrowly. Power, drop and SRAM paths rest
on the typical-only SRAM views and are estimates.

4 Release bars
--------------

Then ``signoff run signoff/dser.toml --release -j 8`` ran in the same
checkout (48 minutes), against the figures that the first run had recorded,
and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that are not applicable have no object in this block, as in run
18. The hand-off views were written again on the same checkout with
``make views liberty-readback`` (abstract check PASS, readback 10 of 10 arcs
at SS and FF). CI did not run in this checkout.
