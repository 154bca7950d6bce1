.. ----------------------------------------------------------------------------
.. 60_first_synthesis_dser3.rst  First synthesis of the three-lane RTL
.. ----------------------------------------------------------------------------

Run 60: first synthesis of the three-lane level
===============================================

The RTL with ``DSER_DECODE_LANES=3`` (the three-beat window with the
second-field ends, the third decode lane, the lookup with lane 2's copy, the
arena writer with six-entry bank queues and the memory test over 18 macros)
was synthesized with ``make LEVEL=dser3 synth``, with the script and settings
of the two-lane levels, at commit 7218473. It took 17 s on 8 threads.

The netlist is compared below with the plan's estimate and with the two-lane
netlist of the same RTL.

=======================  ============  ============  ============
Figure                   Plan          Three lanes   Two lanes
=======================  ============  ============  ============
Cells                    about 72,000  79,852        63,773
Registers                              14,384        12,074
Cell area (LEF sizes)    10,000 um2    11,085.9 um2  8,769.3 um2
Macro area               13,373 um2    13,372.8 um2  11,968.3 um2
Macros                   18            18            16
=======================  ============  ============  ============

The count is 10.9% above the estimate and 55% of the locked ceiling of
144,000 cells. The third lane adds 16,079 cells and 2,310 registers. The
registers added are listed below by unit.

=================  ==========  ============  =======
Unit               Two lanes   Three lanes   Added
=================  ==========  ============  =======
arena writer       4,804       5,988         1,184
ingress aligner    3,170       4,079         909
field decoder      1,587       1,769         182
descriptor lookup  231         260           29
memory test        94          100           6
=================  ==========  ============  =======

The writer's six-entry bank queues take most of the growth, then the
aligner's third window beat and its second-field ends (``window0_end2`` and
``window1_end2``). The synthesis estimate gives -301 ps at the core clock
before any repair, on the path from ``u_decoder.position[4]`` through lane
1's byte select into ``u_decoder.u_lane1.held_bytes[50]``, where the
two-lane netlist gave -193 ps. Its layout estimate (which counts repair)
meets the clock, and the placement of run 61 has -8.4 ps on register paths.
Equivalence of this netlist with the RTL was not checked here.
