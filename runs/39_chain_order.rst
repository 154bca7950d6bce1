.. ----------------------------------------------------------------------------
.. 39_chain_order.rst  Scan chains ordered by clock gate
.. ----------------------------------------------------------------------------

Run 39: scan chains ordered by clock gate
=========================================

Release 3.0 still repaired shift hold on the routed database, with 21 hold
buffers at 850 MHz (run 37) and 4 at 1 GHz (run 36). Run 22 had traced most
of these misses to scan neighbours behind two different clock gates of the
aligner, whose gated branches differ by 25 to 28 ps in shift. The stitch cut
each leg into wedges around the scan pins and ordered every wedge by location
alone. The aligner's eight gated groups lie on top of each other by the left
edge, so its chains changed gate at almost every flop. Of the 12,038 links
between scan flops, 1,122 joined two different gates at 850 MHz and 1,100 at
1 GHz.

1 Fix
-----

The stitch now keeps the flops behind each clock gate together, with the
ungated root as a group of its own. Each gated group is placed in the leg's
angle order at its mean angle, and the chains are cut around it, so a chain
takes a group whole and makes up its count with root flops. A chain may run up
to 4 flops off its balanced length for this. A group is cut only where it is
larger than a chain (the two 512-flop window registers) or where its flops lie
in both legs (the memory test controller). The leg is cut from both ends of
the angle order, and the way with fewer cut groups is kept, because the
aligner's groups come last in the upper leg and found no root flops left
there. Inside a chain the root flops form one run beside the head or the tail,
and chain heads and tails are taken from the root only, since in the 1 GHz
placement some ``g_landed`` flops lie next to the scan pins.

2 Results
---------

Both grades were built with ``make final`` before and after the change from
the same synthesis. The stitch figures come from its own log. Hold buffers
and the ends under the margin are the totals that each stage's hold repair
reports in its log (excerpts in Tools, section 4). Timing is
``make timing TIMING_STAGE=11_final`` on the final database with the layout
tool's extraction, setup at SS and hold at FF. The 850 MHz grade is listed
below.

==================================== ============= =============
Figure, 850 MHz                      Before        After
==================================== ============= =============
Links between two gates              1,122         24
Groups cut in a leg, by leg          not counted   2, 1
Chain wire, Manhattan                29,578 um     31,899 um
Chain lengths                        377 to 378    377 to 378
9_shift_hold: ends under 10 ps       252           53
9_shift_hold: hold buffers, resized  410, 221      370, 18
10_shift_eco: ends under 12 ps       18            3
10_shift_eco: hold buffers           21            3
10_shift_eco: buffers between gates  14            0
11_final: hold buffers               0             3
Setup, func and mbist                +19.7 ps      +36.0 ps
Setup, shift                         +1,405.1 ps   +1,407.2 ps
Hold, func, mbist and shift          +12.1 ps      +12.7 ps
Cell area after the final stage      10,374.9 um2  10,374.1 um2
==================================== ============= =============

The 1 GHz grade is listed below.

==================================== ============= =============
Figure, 1 GHz                        Before        After
==================================== ============= =============
Links between two gates              1,100         24
Groups cut in a leg, by leg          not counted   2, 1
Chain wire, Manhattan                29,523 um     32,107 um
Chain lengths                        377 to 378    377 to 378
9_shift_hold: ends under 10 ps       56            213
9_shift_hold: hold buffers, resized  385, 0        439, 167
10_shift_eco: ends under 12 ps       4             5
10_shift_eco: hold buffers           4             5
10_shift_eco: buffers between gates  1             0
11_final: hold buffers               0             0
Setup, func and mbist                +30.5 ps      +20.0 ps
Setup, shift                         +1,376.1 ps   +1,416.9 ps
Hold, func and mbist                 +12.2 ps      +12.1 ps
Hold, shift                          +11.5 ps      +12.1 ps
Cell area after the final stage      10,495.3 um2  10,392.6 um2
==================================== ============= =============

The links before the change were counted on the saved stitch database with
the same rule as the stitch's own figure. The buffers between gates were
found by following each buffer of the routed shift repair to its driving and
receiving scan flop and tracing both clocks back to their gate. At 850 MHz the
repair before the change buffered five ``skid_data`` to ``queue_*`` links and
nine ``g_landed[1]`` to ``g_landed[0]`` links. After it, the 850 MHz repair
buffered two root neighbours and ``port_req``, and the 1 GHz repair four
neighbours behind one gate and the input ``in_data[159]``.

The placement stage's shift hold ends were timed again on each clock tree
database and sorted by kind, as listed below. Few of them are scan links. The
aligner's D pins, which miss in some builds and not in others with the gated
branches of each build's clock tree, make the 1 GHz rise from 385 to 439
buffers. In the 1 GHz build after the change all 152 are fed from ``in_data``,
``in_type`` and ``in_end``.

=============================== ======== ======== ======== ========
Ends under 10 ps at             850 MHz, 850 MHz, 1 GHz,   1 GHz,
9_shift_hold                    before   after    before   after
=============================== ======== ======== ======== ========
``u_reg_port``, D pins          54       51       51       51
``reg_clk`` reset synchronizer  2        2        2        2
``u_ingress``, D pins           189      0        0        152
Other D pins                    1        0        0        0
Scan links between two gates    0        0        3        0
Scan links behind one gate      1        0        0        0
Scan inputs to chain heads      5        0        0        8
Total                           252      53       56       213
=============================== ======== ======== ======== ========

The setup changes (+16.3 ps at 850 MHz, -10.5 ps at 1 GHz) are on the
drain's ``ring_offset``, ``wr_addr`` and ``skid_data`` logic, the
draw-to-draw spread noted in run 22.

The floorplan check, the scan shift of all 32 chains and its fault cases
passed on the placed netlist of both grades, and the floorplan check and
scan shift on the final netlist::

    floorplan check, 8_place.def: start utilization 53.29% (53% +- 1), 32 chains of 377 to 378 flops (32, within 10), 0 signal shapes above M7 (none allowed), 35 of 35 figures met: pass
    scan shift, 11_final.v: 32 of 32 chains shift, 377 to 378 flops: pass
    scan shift fault: chain 0 one flop long was seen: chain 0: cycle 378 gives 0, expected 1
    scan shift fault: chain 5 cut at its input was seen: chain 5: cycle 377 gives 1, expected 0

3 Sign-off timing
-----------------

``signoff run --only slack,electrical`` was run on the final layout of each
grade. Both checks passed in both grades. The table below sets the figures
against those of the release runs, whose layouts the rebuilds before the
change reproduced, with the same hold buffer counts in every stage.

=========================== ============= ============= ============= =============
Figure (sign-off)           850 MHz,      850 MHz,      1 GHz,        1 GHz,
                            run 37        run 39        run 36        run 39
=========================== ============= ============= ============= =============
Setup, func and mbist (SS)  +13.0 ps      +45.1 ps      +40.7 ps      +32.0 ps
Hold, every mode (FF)       +10.4 ps      +11.7 ps      +9.1 ps       +11.6 ps
Setup, shift (SS)           +1,424.6 ps   +1,427.2 ps   +1,422.8 ps   +1,461.1 ps
Electrical                  pass          pass          pass          pass
=========================== ============= ============= ============= =============

The worst hold ends of run 39 are scan links between root flops::

    850 MHz  PASS  slack        66 of 66 items passed, 810 s
             hold/shift/FF 0.011742 ns (at least 0), u_lookup.key_field[28]$_DFFE_PP_/QN to u_decoder.window_base[10]$_SDFF_PP0_/SI
    1 GHz    PASS  slack        66 of 66 items passed, 674 s
             hold/shift/FF 0.011606 ns (at least 0), u_drain.wr_data[243]$_DFFE_PP_/QN to u_arena.word_map[2046]$_SDFFE_PP0P_/SI

4 Not run
---------

The routed shift repair stays in the flow, where it still inserts a few
buffers. The whole ``make signoff`` was not run, nor the bench, gate-level,
four-state, memory test and bound runs, equivalence, power, or the routing,
DRC and LVS checks of the sign-off command. The hand-off views were not
written again.
