.. ----------------------------------------------------------------------------
.. 10_signoff.rst  First whole sign-off of the routed block
.. ----------------------------------------------------------------------------

Run 10: first whole sign-off
============================

The routed database of run 09, its GDS and the netlist of run 07 went
through the whole sign-off on 8 jobs, which took 43 minutes. The verdict
line was::

    SIGNOFF FAIL dser (not signed off): 25 passed; failed: ir, electrical,
    goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, clocks, routing, DRC and LVS passed. The failing items are below.

=====================  ==============================================  =========
Item                   Report line                                     Owner
=====================  ==============================================  =========
ir drop/VDD, VSS       4.64% and 4.66% (at most 3), 32.5 mV at         layout
                       u_frame_ram.u_macro
electrical slew/SS     10 pins over, worst rebuffer288/A 0.340 ns      layout
                       (at most 0.32), in func, mbist and shift
electrical             64 ports meet logic with no buffer or pad       layout
port_buffers           between (done_ready, done_valid, in_bytes[0])
goals                  field_rate_per_lane 0.9995 (at least 1)         bench
record                 runs/signoff.csv has no row for dser            process
=====================  ==============================================  =========

The drop is local. Every other macro is within 13 mV (1.8%), and the worst
standard cell is at 11.3 mV. The frame stack stands against the notch, where
the nearest M7 strap of its nets lay 4.6 um away, so its current ran
sideways over two M6 straps of 0.288 um. The M7 straps now stand 5.376 um
apart, as the M5 and M6 straps do, which puts one of each net over the
frame stack.

The slew misses are all on the scan enable tree (rebuffer281 and the 24
buffers it drives), 340 ps at SS against the library's 320 ps. Case analysis
holds scan_en still in the layout's constraints, so repair never looked at
that tree. The port misses are ports whose net also reaches logic, such as
done_ready into three gates and in_bytes[0] into a gate and a hold buffer.
Both are mended by the ECO stage on the routed database, which now buffers
such ports beside their pins and repairs the scan enable tree's slew with
the enable left free and a margin of 10%.

The throughput figure is the bench's (1.999 scalar fields a cycle over two
lanes) and is not changed by the layout. The record row is written by the
next whole run with ``--record``.

The figures of this run are given below.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, SS (func, mbist)  +67.4 ps
Setup slack, shift             +1,458.6 ps
Hold slack, FF (all modes)     +6.7 ps
Clock latency, SS              261.1 ps
Clock skew                     27.1 ps
Port registers off the mean    12.5 ps at most
Clock slew, TT                 31.7 ps
Power (workload, TT)           100.9 mW, 84.9 mW of it macros
IR drop                        4.66% (32.6 mV)
Utilization of the core        46.9%
Placed cells                   67,284
DRC                            0 markers beyond the stock 69,525
LVS                            7 of 7 items
=============================  ===================

The macro power rests on the SRAMs' typical Liberty and the limits' figures
for each macro, so power and drop are estimates.
