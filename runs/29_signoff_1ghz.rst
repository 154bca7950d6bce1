.. ----------------------------------------------------------------------------
.. 29_signoff_1ghz.rst  First whole sign-off of the 1 GHz grade
.. ----------------------------------------------------------------------------

Run 29: first whole sign-off of the 1 GHz grade
===============================================

``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` ran on a clean clone of
commit f4e003d (8 threads, 50 minutes). It synthesized the block at 1 GHz,
built the grade's layout in ``build/flow_1ghz`` and ended::

    SIGNOFF FAIL dser_1ghz (not signed off): 24 passed; failed: coverage; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: SIGNOFF FAIL from the command, 6 of 7 own checks passed, failed: bound-checks

Every failing item is the same one. The locked bench's ``reset_reg`` run
fails at a core period of exactly 1.000 ns (``reg_ack live in register port
reset`` at 20,321.370 ns), a race of the bench's own checker that passes at
1.001, 1.02, 1.1 and 1.176 ns. Bench, gate-level simulation and mutants were
listed as pending before the run. Coverage counts the failing run as an
error too and was not listed, so the verdict is FAIL and not OPEN. Its row
was added after the run, which was not repeated. The own assertion run fails
for the same reason.

Every other check passed, slack, clocks, electrical, drop, DRC and LVS among
them, with these figures::

    setup_slack_ns=0.034059 hold_slack_ns=0.007559 period_ns=1 synth_cells=63447 power_mw=111.19
    SLVT share, 11_final.def: 3587 of 73575 standard cells SLVT (4.9%), at most 35%: pass
    floorplan check, 11_final.def: start utilization 53.30%, 35 of 35 figures met: pass
    port register clocks: worst port register 9.9 ps off the mean arrival, within 30 ps: pass

The shift ECO on the routed database inserted 5 hold buffers and the final
ECO 2. The grade is not signed off until the bench is mended by the holder
of the lock. The release runs of the grade (``--release``) were not run.
