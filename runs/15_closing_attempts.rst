.. ----------------------------------------------------------------------------
.. 15_closing_attempts.rst  Two whole sign-offs that did not close
.. ----------------------------------------------------------------------------

Run 15: two closing attempts
============================

Both attempts ran ``make signoff`` from a clean clone, which builds the
block from synthesis to GDS and then runs the sign-off command and the
project's own checks.

The first, on commit 0133ded, was stopped after its design check failed,
because the bench reached inside the design::

    FAIL  design       13 of 14 items passed, 130 s
            fail bench/inside: 7 places where the bench reaches inside the design:
            tb/bound_checks.svh:74 bind sram_64x256, ...

The checkers of the memory test select and of the mutant invariants had
been bound into the RTL from the sign-off bench. They were moved to an
assertion run of the project's own (``make bound-checks``), which adds them
to the bench, and the stage that repairs shift hold on the routed database
was added at the same time, because the removal check of the core reset
synchronizer stood at +1.9 ps in shift by the layout tool's figures.

The second, on commit 041a8ac, ran to its end in 47 minutes and gave::

    FAIL  electrical   18 of 19 items passed, 762 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: done_ready, in_valid, wr_ready
    FAIL  ir           1 of 3 items passed, 2028 s
            fail drop/VSS: 6.1574 % (at most 3), 43.1 mV at u_frame_ram.u_macro (162.308, 142.896)
            fail pending/drop/VDD: nothing fails under the pending row dser:ir:drop/VDD: remove the row
    SIGNOFF FAIL dser (not signed off): 26 passed; failed: ir, electrical

Timing, clocks, crossings, equivalence, routing, DRC, LVS, bench, coverage,
mutants and the goals passed, and VDD drop was within the limit. The two
failures had these causes and fixes.

- Placement's timing repair had taken the port buffers of three ready and
  valid inputs out of their late paths, which left the ports driving logic.
  The net between each input's buffer and its pin is now kept from repair.
- The macro grid of the frame stack ends on M7, and no VSS M8 strap crossed
  the macro, so its 6.3 mA of VSS current came through one M5 strap that the
  grid had drawn out below it::

      M5  159.604 135.744 to M5 159.604 137.520   6.309e-03 A

  The M8 mesh was moved by 4.864 um so that a strap of each net crosses both
  small macros. The sign-off command's drop scripts on the new layout read
  8.7 mV (1.24%) on VSS and 4.3 mV on VDD at the frame stack. The pending
  row of the VDD drop was removed.

The main figures of the second attempt are listed below, with the first
whole sign-off (run 12) before them.

=========================== ============== ==============
Figure                      Run 12         Run 15
=========================== ============== ==============
Setup slack, worst mode     +49.6 ps       +40.2 ps
Hold slack, FF              +10.8 ps       +12.0 ps
Static drop, VDD            3.54%          0.89%
Static drop, VSS            2.6%           6.16%
Power (TT, workload)        101.6 mW       101.7 mW
Synthesized cells           63,030         63,025
Ports with no buffer        0              3
=========================== ============== ==============

The project's own checks ran after the command on the layout of the second
attempt and are not repeated here, since the closing run reruns them.
