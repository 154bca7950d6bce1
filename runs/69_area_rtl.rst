.. ----------------------------------------------------------------------------
.. 69_area_rtl.rst  Area classes of release 5.0 in the RTL
.. ----------------------------------------------------------------------------

Run 69: area classes of release 5.0 in the RTL
==============================================

The classes of the specification's area section were taken into the RTL one
commit after the other, and each commit was measured with ``make
area-classes`` at the three levels. Every commit passed the locked bench and
its three-lane copy, the lockstep run against release 4.0 at both lane counts
(18 runs of 5 benches, no port mismatch), the release bench, the assertion
runs and the four-state run on the RTL. The enum, window and memory test
runs, coverage and mutants (two lanes) and equivalence of each synthesized
netlist with its RTL were run on each unit's commits before they were joined.

The area at synthesis after each step is listed below (um2).

=============================  ==========  =============  ==========  ========
Commit and step                ``dser``    ``dser_1ghz``  ``dser3``   gates
=============================  ==========  =============  ==========  ========
516e96f release 4.0 RTL        8,769.3     8,743.5        11,085.9    25 / 28
6fe1d31 resets                 8,734.3     8,768.4        11,087.0    25 / 28
ba1a7b2 clock gates            8,360.2     8,403.7        10,896.5    95 / 115
8c2f9af synthesis effort       8,199.9     8,403.7        10,736.5    95 / 115
b458d11 register port copies   8,139.6     8,357.9        10,398.6    92 / 112
Target                         7,892       7,892          9,977
=============================  ==========  =============  ==========  ========

The classes of the freeze netlists are listed below (um2), beside release 4.0.

=====================================  =============  =============  ==============  ==============
Class                                  ``dser`` 4.0   ``dser`` 5.0   ``dser3`` 4.0   ``dser3`` 5.0
=====================================  =============  =============  ==============  ==============
Registers                              3,521.6        3,469.2        4,196.5         4,144.0
Hold multiplexers                      784.4          254.4          1,056.1         292.1
Reset gates                            52.2           108.9          63.7            30.7
Clock gates                            6.6            24.1           7.3             29.4
Other logic                            4,404.4        4,283.0        5,762.3         5,902.4
Total                                  8,769.3        8,139.6        11,085.9        10,398.6
=====================================  =============  =============  ==============  ==============

Synthesis maps some selects with a zero case as a synchronous clear, which the
measurement counts as reset gates, so that class grew at two lanes though
fewer registers have a reset. The resets alone saved nothing that synthesis
scatter does not cover. Their value is the banks they free for a gate. The
gates took 530 and 764 um2 of hold multiplexers away, and other logic grew by
part of it, since a bank's source select stays where only its hold leg goes.

The write stream output slice was built and measured against the gated RTL
(-43.8 and -10.9 um2). The synthesis estimate of the worst path then fell from
+4 to -49 ps at 850 MHz, from -64 to -137 ps at 1 GHz and from +5 to -68 ps
with three lanes, on a port path through a select copy, so it was not taken.
Gating the aligner's window side fields saved 3 to 5 um2 and was left out, as
its enables lie within 60 ps of the clock in the estimate.

The synthesis estimate at the freeze meets the clock by 1 ps at 850 MHz and
4 ps with three lanes, and misses 1 GHz by 49 ps (release 4.0: +22, -51 and
0 ps). Its worst path is the reset to ``wr_valid`` at each level, as in 4.0.

The targets are missed by 247.6, 465.9 and 421.6 um2 after three attempts:
the classes of the plan, the synthesis effort, and the register port copies.
They are listed as open.
