.. ----------------------------------------------------------------------------
.. power.rst  Power of the block and the power that can be recovered
.. ----------------------------------------------------------------------------

====================
Dunbarton-DSER Power
====================

1 Power of release 2.0
======================

The block draws most of its power in its 16 SRAM macros. Each macro view
charges 2.69 pJ on its clock pin in every cycle (1.345 pJ on the rising and
1.345 pJ on the falling edge), whether the macro is enabled or not, which is
2.29 mW a macro at 850 MHz and 2.69 mW at 1 GHz. Sign-off adds a fixed figure
of 3 mW for each 64x256 and 256x64 macro and 2 mW for each smaller one
(Dunbarton-DSER Block Specification, section 11), 46 mW in all, to the
Liberty power of the macros. That figure does not depend on activity and
counts in the total and in the macro group only.

The figures below are those of the sign-off power check of release 2.0 on the
workload run at TT, run 30 for the 850 MHz grade and run 31 for the 1 GHz
grade, both on commit 45cfb5e. ``make power-groups`` prints them from a
sign-off report (``GRADE=1ghz`` for the 1 GHz grade).

==================== ============ ============
Group (mW)           850 MHz      1 GHz
                     run 30       run 31
==================== ============ ============
total                101.68       111.19
internal             49.03        57.75
switching            4.56         5.32
leakage              2.09         2.13
clock                4.70         5.57
sequential           10.67        12.55
combinational        1.47         1.73
macro                84.84        91.34
fixed macro figure   46.00        46.00
==================== ============ ============

The fixed macro figure is the total less internal, switching and leakage
power, and it equals the sum of the limits' macro figures (14 x 3 mW + 2 x
2 mW). The workload run lasts 20.2 us at 850 MHz and 17.9 us at 1 GHz, and
the first 15.7 us (14.0 us at 1 GHz) load the tables through the register
port before the first ingress beat. The run's figures are therefore mostly
those of a block that waits. Section 4 gives the power while the stream runs.

The Liberty power of each instance is summed by cell class in the table below.
Clock-tree buffers are the instances named ``clkbuf*``, and fillers, tap cells
and decaps (no power) count as other logic.

==================== ========= ========= ========= =========
Class (mW)           Cells     850 MHz   Cells     1 GHz
==================== ========= ========= ========= =========
macros               16        38.84     16        45.34
clock-tree buffers   499       4.64      520       5.51
clock gates (ICG)    9         0.06      9         0.06
flops                12,074    10.67     12,074    12.55
other logic          157,394   1.47      159,648   1.73
==================== ========= ========= ========= =========

The largest instances are the 16 macros, listed below. Of each macro's
internal power, the clock pin takes 2.287 mW at 850 MHz and 2.690 mW at 1 GHz,
and the chip enable, address and data pins take the rest. The largest instance
outside the macros is a clock-tree buffer of 0.019 mW (0.024 mW at 1 GHz).

============================== ================ ============ ============
Instances                      Macro            850 MHz (mW) 1 GHz (mW)
============================== ================ ============ ============
``u_buffer_bank0``, ``1``      fakeram7_64x256  2.456, 2.459 2.869, 2.862
``u_arena_bank0`` to ``7``     fakeram_256x64   2.425 to     2.829 to
                                                2.431        2.844
``u_descriptor_l0w0`` to       fakeram_256x64   2.417 to     2.820 to
``l1w1``                                        2.418        2.821
``u_type_table``               fakeram7_128x64  2.417        2.819
``u_frame_ram``                fakeram_32x46    2.416        2.819
============================== ================ ============ ============

The flops and clock gates carry the names of their units, and the logic that
synthesis made carries none. The named units that draw the most are listed
below. Each is mostly the clock power of its flops.

================ ======= ============ ============
Unit             Cells   850 MHz (mW) 1 GHz (mW)
================ ======= ============ ============
``u_arena``      4,804   4.90         5.76
``u_ingress``    3,178   1.72         2.01
``u_decoder``    1,587   1.68         1.97
``u_drain``      1,365   1.42         1.69
``u_completion`` 341     0.35         0.41
``u_reg_file``   244     0.25         0.29
``u_lookup``     231     0.24         0.28
no unit          157,903 6.13         7.25
================ ======= ============ ============

As at sign-off, these figures rest on the macros' typical views and on the
specification's macro figures, so they are estimates.

2 Macro access duty
===================

``make macro-duty`` runs the sign-off bench's workload in the four-state
simulator on the RTL, with a counter bound into each SRAM wrapper. The counter
samples the macro's own pins (after the memory test multiplexer) at every
rising edge of the core clock while ``rst_n`` is high. A cycle with ``ce_in``
high is an access, a write with ``we_in`` high and a read otherwise. An idle
change is a cycle with ``ce_in`` low in which the address or the write data
differs from the cycle before, and its bits are counted too. The script also
counts the edges at each macro's clock pin, which equal the clock cycles in
release 2.0 and will equal the accesses once each macro clock is gated. It
passes only with BENCH PASS and all 16 macros counted, and
``make macro-duty-bad`` shows it failing on a test name that the bench does
not know.

The counts of the whole run at 850 MHz (own run, commit a7489e1) are listed
below. The core is out of reset for 17,183 cycles.

=================== ======= ======= ======= ====== ======= =========
Macro               Access  Write   Read    Duty   Idle    Idle bits
                                            (%)    changes
=================== ======= ======= ======= ====== ======= =========
u_buffer_bank0      1,909   841     1,068   11.1   771     77,367
u_buffer_bank1      1,881   840     1,041   10.9   688     78,077
u_type_table        111     18      93      0.6    191     1,226
u_descriptor_l0w0   1,714   106     1,608   10.0   183     858
u_descriptor_l0w1   1,682   74      1,608   9.8    233     1,423
u_descriptor_l1w0   1,651   106     1,545   9.6    183     858
u_descriptor_l1w1   1,619   74      1,545   9.4    233     1,423
u_frame_ram         0       0       0       0.0    66      459
u_arena_bank0       1,716   858     858     10.0   506     16,714
u_arena_bank1       1,662   828     834     9.7    501     15,634
u_arena_bank2       1,668   834     834     9.7    503     15,106
u_arena_bank3       1,656   822     834     9.6    503     17,237
u_arena_bank4       1,716   858     858     10.0   507     16,747
u_arena_bank5       1,656   822     834     9.6    492     15,961
u_arena_bank6       1,668   834     834     9.7    514     16,023
u_arena_bank7       1,653   819     834     9.6    515     17,875
=================== ======= ======= ======= ====== ======= =========

Over the whole run the mean duty is 8.7%, because the tables are loaded for
most of it. The workload holds no nested message, so the frame stack is never
enabled. At 1 GHz the accesses are the same and the core is out of reset for
17,870 cycles, which gives a mean duty of 8.4%.

The sustained-rate window is the part of the run in which the ingress stream
is offered at full rate and the block takes it at its own sustained rate. The
bench holds ``in_valid`` high from the first beat to the last, with
``wr_ready`` and ``done_ready`` high, so ``in_ready`` alone sets the rate. In
about the first 280 cycles after the first beat (15,732 ns at 850 MHz) the
byte buffer fills and takes a beat in nearly every cycle, which is a transient
above the decode rate. From then on the block takes about 0.54 beats a cycle
while the decoder, the arena writer and the drain all run, until the last
beat at 2,931 cycles. The window starts 350 cycles after the first beat
and ends 2,900 cycles after it, which is 16,144 to 19,143 ns at 850 MHz and
14,398 to 16,948 ns at 1 GHz, 2,550 cycles at each grade. In it ``in_valid``
is high in every cycle, 1,362 ingress beats and 1,387 write beats are taken,
and the counts of both grades are equal. They are listed below.

=================== ======= ======= ======= ====== ======= =========
Macro               Access  Write   Read    Duty   Idle    Idle bits
                                            (%)    changes
=================== ======= ======= ======= ====== ======= =========
u_buffer_bank0      1,548   681     867     60.7   608     66,993
u_buffer_bank1      1,521   681     840     59.6   542     68,916
u_type_table        75      0       75      2.9    31      41
u_descriptor_l0w0   1,305   0       1,305   51.2   29      116
u_descriptor_l0w1   1,305   0       1,305   51.2   29      116
u_descriptor_l1w0   1,256   0       1,256   49.3   29      116
u_descriptor_l1w1   1,256   0       1,256   49.3   29      116
u_frame_ram         0       0       0       0.0    53      375
u_arena_bank0       1,390   697     693     54.5   399     13,342
u_arena_bank1       1,345   671     674     52.7   396     12,394
u_arena_bank2       1,350   676     674     52.9   395     12,014
u_arena_bank3       1,341   667     674     52.6   393     13,593
u_arena_bank4       1,390   696     694     54.5   401     13,365
u_arena_bank5       1,341   667     674     52.6   388     12,661
u_arena_bank6       1,351   677     674     53.0   405     12,870
u_arena_bank7       1,338   664     674     52.5   409     14,256
=================== ======= ======= ======= ====== ======= =========

The mean duty in the window is 46.8%. The write data of the byte buffer banks
follows ``in_data`` whether the bank is enabled or not, which gives most of
the idle bits.

3 Power that can be recovered
=============================

3.1 Macro clock pins
--------------------

Cause. Every macro clock pin is on the register tree and is charged 2.69 pJ
in every cycle, while the macros are enabled in 8.7% of the cycles of the
workload run and 46.8% of the window.

Fix. Each wrapper drives its macro's clock through a clock gate of the kit,
enabled by the macro's chip enable after the memory test multiplexer. The
macro is then clocked only in the cycles in which it is enabled, on either
side of the multiplexer. The wrapper instantiates the kit's smallest gate
(``ICGx1``), and the layout swaps it for the strongest (``ICGx8DC``), which
drives the macro's clock pin as the leaf buffer did (Dunbarton-DSER Design
Review, section 6).

Saving. Every cycle without an access saves 2.69 pJ. From the counts of
section 2 this is 33.4 mW of the 101.7 mW of run 30 (14.6 macros' clock
power), 39.4 mW of the 111.2 mW of run 31, and 19.5 mW of the 111.3 mW of the
window at 850 MHz (22.9 mW at 1 GHz). Each gate takes the place of the leaf
buffer that drives a macro clock pin today (about 12 uW in the window, mostly
the charge of the pin's net), and an open gate's clock pin takes 3 to 5 uW,
so the gates cost well under 0.1 mW in all.

Cost. The chip enable now also ends at the gate's enable pin, whose setup at
SS is about 60 ps against the macro pin's 50 ps, at a clock pin that the clock
reaches one gate delay (about 20 to 45 ps at SS) ahead of the macro's. Paths
into each chip enable therefore lose up to about 50 ps. The memory test
select's two-cycle paths into the macro pins must also cover the gates' enable
pins (Dunbarton-DSER Block Specification, section 7). The select check of the
bound assertions (Testbench, section 1) already requires both chip enables to
be low at the first edge after the select changes, so the gate is closed at
that edge. The area is 16 gates of 0.26 um2 in place of 16 buffers of 0.10
um2. The memory test exercises every gate, since March C- reads each macro
through its gated clock, and scan does not observe the enable, as it does not
observe the macro's chip enable today. The gates' test enable is joined to
``scan_en`` like that of every other clock gate (Dunbarton-DSER Block
Specification, section 12).

3.2 Address and write data of idle macros
-----------------------------------------

Cause. The address and write data at a macro's pins change while its chip
enable is low, and every change of a pin costs 0.013 pJ in the macro view
and the charge of its net in the driver.

Fix. The pins of an idle macro are held. Where the register that drives a
pin can keep its value, its load is tied to the macro's enable. The two byte
buffer banks share one write data bus from the port register, and each beat
is written to one of them, so the other sees every change. Each bank's copy of
that bus is then gated with the bank's write enable.

Saving. At the macro pins this is 0.2 mW over the workload run and 1.0 mW in
the window, 0.6 mW of it at the byte buffer banks and 0.5 mW at the arena
banks. The nets' charge in the drivers comes on top and is smaller. Gates on
the shared bus are charged by the same changes, so they return only part of
the byte buffer's share.

Cost. Gating the byte buffer's data takes 512 AND gates (about 45 um2) and
one gate delay on the paths from the port register into the banks, and it
makes the write enable a timing path into every data pin. The memory test
drives the other side of the wrapper's multiplexer and is not affected. The
class is worth at most 1 mW in the window and 0.2 mW over the workload run,
so it is taken only where a register can hold without new logic.
It was not taken in release 3.0 (section 5).

3.3 Idle register banks
-----------------------

Cause. Only eight register groups of the aligner and the memory test
controller are clock-gated (9 gates). Every other flop is clocked in every
cycle, and the clock pin takes most of a flop's power, whether its value
changes or not.

Fix. The register banks that load rarely get a clock gate each, enabled by
their load condition. The written-word map of the arena writer is the largest
(2,048 flops, 2.08 mW in the window), and a gate for each group of rows keeps
it cheap. The drain's skid data (256 flops, 0.22 mW), the aligner's message
queue (about 400 flops, 0.39 mW) and the completion queue's entries follow.

Saving. Flops whose output changes in fewer than 1 of 100 cycles are counted
as idle by ``make window-power``. In the window 5,320 of the 12,074 flops are
idle and take 5.1 mW, listed by unit below. Over the whole workload run on the
layout of run 30 (the check of section 4), 7,823 flops are idle and take
7.3 mW. Gating them in banks
recovers most of it, less about 9 uW for each gate. Both figures are upper
bounds, because some idle flops are the upper bits of registers whose lower
bits change often (the decoder's performance counters, for example), and a
bank gate cannot leave those bits out.

=============== ====== ====== ============
Unit            Flops  Idle   Idle (mW)
=============== ====== ====== ============
u_arena         4,804  2,444  2.47
u_decoder       1,587  730    0.74
u_ingress       3,170  551    0.50
u_drain         1,365  487    0.44
u_completion    341    324    0.33
u_reg_file      244    244    0.25
u_lookup        231    208    0.21
u_reg_port      174    174    0.11
other units     158    158    0.06
=============== ====== ====== ============

Cost. Each gate's enable must meet its setup (about 60 ps at SS) one gate
delay ahead of the flops, and the gated leaves must be balanced with the rest
of the tree. Scan neighbours behind two different gates have already needed
hold repair in scan shift, so the chain order must keep each gate's flops
together. Each gate takes 0.26 um2 besides its enable logic, and the gates'
test enable joins ``scan_en``.
The class was not taken in release 3.0 (section 5).

3.4 Summary
-----------

The expected savings at 850 MHz are summed below. The fixed macro figure of
46 mW and the macros' leakage of 2.06 mW do not depend on activity, and no
fix here reduces them.

================================= ============== ============
Class                             Workload run   Window
                                  (mW)           (mW)
================================= ============== ============
Macro clock pins                  33.4           19.5
Address and data of idle macros   0.2            1.0
Idle register banks               up to 7.3      up to 5.1
Sum                               up to 40.9     up to 25.6
Share of the total                40%            23%
================================= ============== ============

Gating the macro clocks alone takes the sign-off figure of the workload run
down by a third. In the window it takes 17.5%, and all three classes together
take 23%.

4 Power of the sustained-rate window
====================================

``make window-power`` runs the workload on the final netlist in the
four-state simulator and dumps the block's nets over the window of section 2.
The layout tool then reads the final database and the flow's extracted
parasitics with the TT libraries, takes each pin's activity from its net in
the dump, and reports the power. No clock is defined in that run, because a
defined clock would give every pin of its network the full clock rate and
hide the cycles that a clock gate removes. The fixed macro figure of the
limits is added to the total and to the macros as sign-off adds it, and the
figures below include it. The run passes only when the workload passes on the
netlist, every pin has an activity from the dump, the clock's activity matches
the grade's period, and ``in_valid`` is high through the window.

The window's power on the layout of run 30 (850 MHz) and, for comparison, of
run 31 (1 GHz) is listed below (own run, commit a7489e1). It has no target.

=============================== ============ ============
Class (mW)                      850 MHz      1 GHz
                                run 30       run 31
=============================== ============ ============
macros, Liberty                 39.70        46.53
clock-tree buffers              5.02         5.94
clock gates                     0.08         0.09
flops                           12.37        14.55
other logic                     8.11         9.77
Liberty power                   65.28        76.88
fixed macro figure              46.00        46.00
**total**                       **111.28**   **122.88**
internal                        52.06        61.47
switching                       11.14        13.29
leakage                         2.09         2.12
macro share                     77.0%        75.3%
energy per cycle                130.9 pJ     122.9 pJ
=============================== ============ ============

Against the whole run of sign-off (101.7 mW at 850 MHz), the window draws 9.6
mW more, 6.6 mW of it in switching (0.8 mW at the macro outputs) and 3.0 mW in
internal power, since the decoder, arena writer and drain all run in it. With
the window set to the whole run, the same script stops at its check of
``in_valid``, as it must, and its reports give 101.4 mW, within 0.3% of the
101.7 mW of sign-off. The simulation takes about 15 s and the power run about
10 s, with at most 1.9 GB.

5 Results
=========

Release 3.0 takes the macro clock gates of section 3.1 alone. The sign-off
power of the workload run by group, before and after, is listed below for
both grades. The figures before come from runs 30 and 31 (commit 45cfb5e),
those after from the release 3.0 runs 37 (850 MHz) and 36 (1 GHz), commit
e1c9f13, whose figures equal those of the layouts of run 34.

==================== ========== ========== ========== ==========
Group (mW)           850 MHz    850 MHz    1 GHz      1 GHz
                     run 30     run 37     run 31     run 36
==================== ========== ========== ========== ==========
total                101.68     68.43      111.19     71.71
internal             49.03      15.84      57.75      18.33
switching            4.56       4.49       5.32       5.21
leakage              2.09       2.10       2.13       2.16
clock                4.70       4.81       5.57       5.53
sequential           10.67      10.68      12.55      12.54
combinational        1.47       1.47       1.73       1.76
macro                84.84      51.45      91.34      51.88
fixed macro figure   46.00      46.00      46.00      46.00
==================== ========== ========== ========== ==========

The targets are 76.0 mW at 850 MHz and 83.0 mW at 1 GHz, and sign-off checks
them as goals on ``power_mw``. The macros' own Liberty power falls from 38.84
to 5.45 mW at 850 MHz and from 45.34 to 5.88 mW at 1 GHz, of which 2.06 mW is
their leakage. The 16 gates draw 0.03 mW, and the logic, clock tree and flops
are within 0.1 mW of release 2.0. The saving of 33.3 mW at 850 MHz and 39.5 mW
at 1 GHz matches the 33.4 and 39.4 mW expected in section 3.1.

The sustained-rate window of section 4 on the new layouts (own run, commit
69a9042) is listed below against release 2.0.

=============================== ========== ========== ========== ==========
Window (mW)                     850 MHz    850 MHz    1 GHz      1 GHz
                                run 30     run 34     run 31     run 34
=============================== ========== ========== ========== ==========
total, fixed figure included    111.28     92.17      122.88     99.85
=============================== ========== ========== ========== ==========

The classes of sections 3.2 and 3.3 were not taken. With the macro clock
gates both grades are under their targets by 7.6 and 11.3 mW, and the two
classes would add logic to the enable and data paths of every unit for at
most 1.0 and 5.1 mW in the window. They stay open as the next steps if a
lower figure is asked for.

6 Window power of release 4.0
=============================

The sustained-rate window was measured again on the release 4.0 layouts,
rebuilt with the final DEF digests of runs 54 to 56 (run 64, commit 37a20cb).
The three-lane level runs its own bench copy with its 18 macros, so its fixed
macro figure is 52.0 mW. Its stream ends 2,458 cycles after the first ingress
beat, sooner than the two-lane stream, and so its window keeps the start of
section 4 and ends at cycle 2,427, 31 cycles ahead of the last beat as the
two-lane windows do. It spans 2,077 cycles against 2,550.

=============================== ========== ========== ==========
Class (mW)                      850 MHz    1 GHz      three lanes
                                run 64     run 64     run 64
=============================== ========== ========== ==========
macros, Liberty                 20.43      23.64      24.13
clock-tree buffers              4.76       5.63       5.79
clock gates                     0.19       0.23       0.22
flops                           12.65      14.90      15.57
other logic                     8.09       9.77       11.88
Liberty power                   46.11      54.17      57.59
fixed macro figure              46.00      46.00      52.00
**total**                       **92.11**  **100.17** **109.59**
internal                        32.68      38.67      39.99
switching                       11.35      13.37      15.24
leakage                         2.08       2.12       2.36
macro share                     72.1%      69.5%      69.5%
energy per cycle                108.3 pJ   100.2 pJ   128.9 pJ
=============================== ========== ========== ==========

The two-lane totals are within 0.4 mW of the release 3.0 layouts (92.17 and
99.85 mW, run 34). The three-lane level draws 17.5 mW more than the 850 MHz
grade in the window. The fixed figure of its two added macros makes 6.0 mW of
that, and the macros' Liberty power 3.7 mW (0.26 mW of it leakage). The rest
is in the logic, flops and clock tree, which are about a quarter larger. Its
window has no target.

7 Power of release 5.0
======================

Release 5.0 gates 67 register banks with two lanes and 84 with three (92 and
112 clock gates in all, Dunbarton-DSER Block Specification, section 14), which is the bank gating of
section 3.3, and lays every level out on a smaller outline. The sign-off
power of the workload run by group is listed below for the first 5.0 layouts
(run 70, commits 0ef5a80 and 8c0e77a), with the totals of release 4.1 (runs
65 to 67).

==================== ========== ========== ==========
Group (mW)           850 MHz    1 GHz      three lanes
==================== ========== ========== ==========
total                62.20      64.63      69.90
internal             10.70      12.57      11.65
switching            3.41       3.92       3.88
leakage              2.10       2.14       2.38
clock                3.11       3.78       3.64
sequential           6.17       7.25       6.63
combinational        1.48       1.72       1.80
macro                51.44      51.88      57.83
fixed macro figure   46.00      46.00      52.00
total of release 4.1 68.25      71.69      77.39
==================== ========== ========== ==========

The power of the sustained-rate window of section 6 on the same layouts is
listed below beside release 4.0 (run 64).

=============================== ========== ========== ==========
Class (mW)                      850 MHz    1 GHz      three lanes
=============================== ========== ========== ==========
macros, Liberty                 20.32      23.54      24.27
clock-tree buffers              3.48       4.26       4.42
clock gates                     0.29       0.35       0.35
flops                           8.71       10.27      10.54
other logic                     8.23       9.70       11.36
Liberty power                   41.02      48.11      50.93
fixed macro figure              46.00      46.00      52.00
**total**                       **87.02**  **94.11**  **102.93**
total of release 4.0            92.11      100.17     109.59
energy per cycle                102.3 pJ   94.1 pJ    121.0 pJ
=============================== ========== ========== ==========

Both figures fall at every level, so the power targets of the area section
hold. In the window the flops draw 3.9, 4.6 and 5.0 mW less than in release
4.0 and the clock tree 1.3, 1.4 and 1.4 mW less, while the macros, the clock
gates and the other logic stay within 0.6 mW.
