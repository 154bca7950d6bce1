.. ----------------------------------------------------------------------------
.. 32_release_2_1.rst  Release 2.1 sign-off of both speed grades
.. ----------------------------------------------------------------------------

Runs 32 and 33: release 2.1
===========================

Release 2.1 is commit 7133607. It takes the mended sign-off bench, whose
checker of ``reg_ack`` in a register port reset now reads the acknowledge
0.05 ns after the falling ``reg_clk`` edge at which it sees the reset
(Dunbarton-DSER Design Review, finding H1). The RTL, the constraints and the
layout scripts are those of release 2.0. The commit removes the pending rows
of the 1 GHz grade's race, each once the check under it was seen passing on
the mended bench, and plants the fault ``reg_ack_in_reset``
(``tests/faults/reg_ack_in_reset.patch``), which holds ``reg_ack`` high from
one ``reg_clk`` edge into a port reset, in the configuration that both grades
include. ``signoff/pending`` is empty.

Each grade was signed off on a clean clone of the commit, with an empty home
folder, 8 threads and an empty ``build/``, one run after the other: run 32 is
the 850 MHz grade and run 33 the 1 GHz grade. Each ran
``make signoff SIGNOFF_ARGS=--record`` and then ``signoff run
signoff/NAME.toml --release -j 8`` in the same checkout.

1 Run 32, the 850 MHz grade
---------------------------

``make signoff SIGNOFF_ARGS=--record`` (31 minutes, largest process 8.8 GB)
ended::

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.23% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 1053 of 72219 standard cells SLVT (1.5%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 11.0 ps off the mean arrival (clk, left edge, u_ingress.skid_data[98]$_DFF_P_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The faults check, N/A until now, ran the planted fault and passed::

    reg_ack_in_reset: caught by bench:run/test=workload: BENCH FAIL, after: ERROR 6.420 ns [workload] reg_ack live in register port reset

The final DEF (SHA-256 ``a774ad6743d5...``) is the file of releases 1.1 and
2.0, and the record wrote the 21 figures that ``runs/signoff.csv`` held:
setup +44.0 ps at SS, hold +7.8 ps at FF, 101.7 mW. Coverage was 99.9% of
lines (1,770 of 1,771) and 99.7% of branches (679 of 681), and the mutants
28 of 30 and 19 of 20 of the control set. The release bars (29 minutes) gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 Run 33, the 1 GHz grade
-------------------------

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` (31 minutes, largest
process 7.6 GB) ended::

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.30% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 3587 of 73575 standard cells SLVT (4.9%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 9.9 ps off the mean arrival (clk, right edge, u_drain.wr_data[12]$_DFFE_PP_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The bench's ``reset_reg`` run now passes at 1.000 ns on the RTL and on both
netlists from every start, and so do the coverage, mutant and assertion runs
that replay it. The planted fault failed the bench at 6.420 ns, as at
850 MHz. The final DEF (SHA-256 ``242fab0528d4...``) is the file of run 31,
and every layout figure is run 31's: setup +34.1 ps at SS, hold +7.6 ps at
FF, 111.2 mW. Coverage was 99.9% of lines (1,770 of 1,771) and 99.7% of branches (679 of 681), and the mutants 28 of 30 and 19 of 20 of the control set. The
record wrote the grade's 21 figures, the same as run 31's, so
``runs/signoff.csv`` was unchanged. The release bars (27 minutes)
gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

3 Result
--------

Both grades are signed off at release 2.1. No item is pending in either
grade, and the faults check of both now judges the bench's reset checker.
