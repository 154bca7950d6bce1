.. ----------------------------------------------------------------------------
.. 30_release_2_0.rst  Release 2.0 sign-off of both speed grades
.. ----------------------------------------------------------------------------

Runs 30 and 31: release 2.0
===========================

Release 2.0 is commit 45cfb5e. It carries the 1 GHz speed grade beside the
850 MHz grade (Dunbarton-DSER 1 GHz Speed Grade) and restores the 850 MHz
grade's recorded figures in ``runs/signoff.csv``, which the record of run 29
had put back to those of run 17. Each grade was signed off on a clean clone
of the commit of its own, with an empty home folder, 8 threads and
``build/`` linked to an empty folder: run 30 is the 850 MHz grade and run 31
the 1 GHz grade. The two ``make signoff`` runs started together; the 1 GHz
one was stopped within its first minutes of sign-off, so that one whole
sign-off ran at a time, and was started again from an empty build folder
once run 30's had ended. The release bars ran after both.

1 Run 30, the 850 MHz grade
---------------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to
GDS, ran the sign-off command and the seven own checks (28 minutes, the first
eight beside the stopped 1 GHz run) and ended::

    SIGNOFF PASS dser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bound checks, RTL: 10 of 10 runs, 40 select changes, every check held: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.23% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 1053 of 72219 standard cells SLVT (1.5%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 11.0 ps off the mean arrival (clk, left edge, u_ingress.skid_data[98]$_DFF_P_/CLK), within 30 ps: pass
    make signoff: SIGNOFF PASS from the command, 7 of 7 own checks passed

The record wrote the same 21 figures that ``runs/signoff.csv`` held, so the
file was unchanged. The final DEF (SHA-256 ``a774ad6743d5...``) is the file
of release 1.1, and every figure equals that of run 23: setup +44.0 ps at SS,
hold +7.8 ps at FF (``in_data[250]`` into its skid register), shift setup
+1,442.8 ps, drop 0.62% on VDD and 1.24% on VSS, 101.7 mW, coverage 99.9% of
lines and 99.7% of branches, mutants 28 of 30 and 19 of 20.

Then ``signoff run signoff/dser.toml --release -j 8`` ran in the same
checkout (25 minutes) and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views liberty-readback`` on the same checkout wrote the hand-off views
(abstract check PASS; readback 10 of 10 arcs at SS and FF; mean ``clk``
arrival 257.3 ps at SS and 153.5 ps at FF), and ``make picture`` drew the
layout pixel for pixel as ``doc/layout.png``.

2 Run 31, the 1 GHz grade
-------------------------

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` rebuilt the grade in
``build/flow_1ghz`` from synthesis (27 minutes) and ended::

    SIGNOFF OPEN dser_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bound checks, RTL: 1 of 10 runs failed: FAIL
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    four-state, 11_final.v: cycles with a control output unknown after reset: in_ready/wr_valid/done_valid 0, reg_ack 0, reg_rdata at reg_ack 0, none allowed: pass
    memory test, 11_final.v: 17 runs, longest 2563 cycles (at most 8000), each gave the expected fail bits: pass
    floorplan check, 11_final.def: start utilization 53.30% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    SLVT share, 11_final.def: 3587 of 73575 standard cells SLVT (4.9%; fill, tap, decap and 16 macros left out), at most 35%: pass
    port register clocks, 11_final_clocks_func.txt at SS: worst port register 9.9 ps off the mean arrival (clk, right edge, u_drain.wr_data[12]$_DFFE_PP_/CLK), within 30 ps: pass
    make signoff: SIGNOFF OPEN from the command, 6 of 7 own checks passed, failed: bound-checks

Every open item is the locked bench's ``reset_reg`` run at a core period of
exactly 1.000 ns (``reg_ack live in register port reset``, first at
20,321.370 ns), listed in ``signoff/pending``: the bench run itself, the same
run on both netlists from every start, the mutant run, whose run without a
mutant fails, and coverage, which counts the failing run as an error. The
failed own check is the same run in the assertion run; its bound checks held
in all ten runs, and the other nine runs passed. Every figure equals that of
run 29, on f4e003d, whose flow files are the same.

The worst setup paths at SS in func, from the command's report::

    u_arena.message_release[0]  ->  u_arena.release_ptr[11]   +34.1 ps
    u_arena.message_release[0]  ->  u_arena.release_ptr[9]    +38.9 ps
    u_ingress.window1_len[64]   ->  u_frame_ram.u_macro       +43.1 ps
    u_ingress.window1_len[93]   ->  u_ingress.window0_tag[1]  +44.4 ps

Worst hold is +7.6 ps at FF (``in_data[251]`` into its skid register), shift
setup +1,573.7 ps, drop 0.67% on VDD and 1.35% on VSS, power 111.2 mW
(91.3 mW in the SRAMs), clock skew 21.7 ps and latency 263.2 ps at SS, DRC 0
beyond stock and LVS 7 of 7. ``make timing TIMING_STAGE=11_final
GRADE=1ghz`` (the layout tool's extraction) gave the memory test select into
the macros +566.5 ps of setup as a two-cycle path (arrival 1,629.6 ps at
``u_arena_bank6.u_macro/wd_in[17]``) and +46.2 ps of hold at FF
(``u_frame_ram.u_macro/ce_in``).

``make views liberty-readback GRADE=1ghz`` wrote the grade's views (abstract
check PASS; readback 10 of 10 arcs at SS and FF; mean ``clk`` arrival
265.6 ps at SS and 158.8 ps at FF), and ``make picture GRADE=1ghz`` drew the
layout pixel for pixel as ``doc/layout_1ghz.png``.

Then ``signoff run signoff/dser_1ghz.toml --release -j 8`` ran in the same
checkout and gave::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL dser_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

(25 minutes). Under the release bars a pending row is no longer open, so
the four items of the locked bench's race fail there; every other check,
the record of run 31's figures among them, passed.

3 Memory
--------

While both ``make signoff`` runs were in sign-off together, the machine's
memory in use peaked at 41.8 GB of 47 GB; alone, one run's largest process
held 10.8 GB.
