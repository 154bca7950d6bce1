.. ----------------------------------------------------------------------------
.. 12_signoff.rst  Whole sign-off of the layout of run 11
.. ----------------------------------------------------------------------------

Run 12: whole sign-off after the fixes
======================================

The layout of run 11 went through the whole sign-off with ``--record`` on 8
jobs in 41 minutes. The verdict line was::

    SIGNOFF FAIL dser (not signed off): 26 passed; failed: gatesim, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical, timing, clocks, crossings, equivalence, routing, DRC and LVS
passed, and so did the goals (2 scalar fields a cycle over two lanes). The
failing items are below. Both stand in signoff/pending.

==========================  ===================================================
Item                        Report line
==========================  ===================================================
ir drop/VDD                 3.5381 % (at most 3), 24.8 mV at u_frame_ram.u_macro
gatesim synth/test=errors   tests/cases/errors/completions.hex:1025: $readmem
gatesim final/test=errors   file address beyond bounds of array
==========================  ===================================================

The drop at the frame stack fell from 32.5 mV to 24.8 mV with the denser M7
straps, and VSS now passes (18.5 mV). Every other macro is within 7.5 mV
and the worst cell within 6.4 mV, so the miss is the frame stack's own feed:
two M5 straps of 0.12 um of each net over a macro 6 um wide. The netlist
runs of test errors stop in a case file that the bench sweep enlarged while the run was under way, while
the RTL bench passes.

The figures of the run are given below. Setup is at SS, hold at FF.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, func              +49.6 ps
Setup slack, mbist             +58.9 ps
Setup slack, shift             +1,460.7 ps
Hold slack (every mode)        +10.8 ps
Clock latency, SS              248.4 ps
Clock skew                     26.2 ps
Port registers off the mean    11.6 ps at most
Clock slew, TT                 27.5 ps
Power (workload, TT)           101.6 mW, 84.8 mW of it macros
IR drop                        3.54% (24.8 mV), VDD
Utilization of the core        47.4%
Placed cells                   72,182
DRC                            0 markers beyond the stock 93,906
LVS                            7 of 7 items
=============================  ===================

The SRAMs have typical views only, so their paths, power and drop are
estimates.
