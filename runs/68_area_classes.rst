.. ----------------------------------------------------------------------------
.. 68_area_classes.rst  Area of the release 4.0 netlists by class and unit
.. ----------------------------------------------------------------------------

Run 68: area of the release 4.0 netlists by class and unit
==========================================================

The release 4.0 RTL (unchanged since 9fd019b) was synthesized for each level
and measured with ``make area-classes LEVEL=NAME`` at commit 516e96f, which
reads the flat netlist at LEF sizes and a second synthesis that keeps each
module as a group of cells. A hold multiplexer is the gate in front of an
enabled register's data pin that reads the register's own output, and a reset
gate the one in front of a synchronously reset register's data pin. A gate
counts only where it drives that register alone.

The classes of the three netlists are listed below (um2).

==================================  ==========  =============  ==========
Class                               ``dser``    ``dser_1ghz``  ``dser3``
==================================  ==========  =============  ==========
Registers                           3,521.6     3,522.4        4,196.5
Hold multiplexers                   784.4       747.1          1,056.1
Reset gates                         52.2        46.2           63.7
Clock gates                         6.6         6.6            7.3
Other logic                         4,404.4     4,421.3        5,762.3
Total                               8,769.3     8,743.5        11,085.9
Target                              7,892       7,892          9,977
==================================  ==========  =============  ==========

The groups that the plan names are listed below, with their registers and
the registers' own gates (um2, ``dser`` and ``dser3``).

=====================================  ===============  ===============
Group                                  ``dser``         ``dser3``
=====================================  ===============  ===============
Bank queues                            671.8 + 154.1    1,007.8 + 449.7
 one entry in all banks                168.0 + 38       168.0 + 75
Written-word map (2,048 bits)          597.2 + 85.9     597.2 + 86.8
Drain output register and skid         187.8 + 97.0     187.8 + 86.5
=====================================  ===============  ===============

By unit (grouped synthesis, um2), the arena writer has 2,961.3 and 3,980.6,
the field decoder 1,707.0 and 2,088.3, the ingress aligner 1,476.6 and
2,041.7, the top 848.4 and 1,036.4, and the arena drain 845.9 and 858.7. The
grouped netlists sum to 8,726.4 and 10,999.9, within 0.5% and 0.8% of the
flat ones. Registers are 40.2% and 37.9% of the area, and other logic about
half.

As a measurement only, the same RTL was synthesized with clock gates inferred
on every enable of at least 32 register bits. It gave 8,230.0 um2 with two
lanes (749 to 192 gates for 5,004 bits) and 10,243.1 um2 with three (246 gates
for 6,302 bits), -539.3 and -842.8 um2. Registers that have both a reset and
an enable were mostly left with their multiplexers there.

The bank conflict count over the workload with the drain running
(``scripts/bank_conflicts.py``) is listed below.

============================================  ===============  ===============
Figure                                        two lanes        three lanes
============================================  ===============  ===============
Cycles with two writes on one bank            37               63
Cycles with three writes on one bank          0                5
Deepest queue                                 3                4
Hold cycles in scalar messages, depth 4       0                6
Hold cycles in scalar messages, depth 5       0                1
Hold cycles in scalar messages, depth 6       0                0
Drain words a busy cycle                      3.82             3.76
============================================  ===============  ===============

So the depths stay 4 and 6 (specification, section 14.3). The sum of the
classes that can be taken (reset gates and hold multiplexers) is below the
two-lane saving needed, which the plan's review raised (finding P1). Nothing
failed; the area check fails on each netlist, as it must above the target.
