.. ----------------------------------------------------------------------------
.. release.rst  Releases of the block and their figures
.. ----------------------------------------------------------------------------

=======================
Dunbarton-DSER Releases
=======================

1 Releases
==========

Dunbarton-DSER is released as signed-off layouts built from one RTL, at the
850 MHz grade, the 1 GHz grade and, from release 4.0 on, the three-lane
derivative ``dser3``. Each release is named by its commit. Its verdict lines
come from ``make signoff SIGNOFF_ARGS=--record`` and then ``signoff run
signoff/NAME.toml --release``, both on a clean checkout of that commit, for
each grade (``GRADE=1ghz`` and ``signoff/dser_1ghz.toml`` for the 1 GHz
grade).

At release 3.2 ``make signoff`` signed off the patched layout under
``signoff/dser_eco.toml`` and ``signoff/dser_1ghz_eco.toml``, the release bars
ran on those configurations, and the two grades ran one after the other. From
release 4.0 on, ``make signoff LEVEL=NAME`` signs off each level's own final
layout, and the three levels (``dser``, ``dser_1ghz`` and ``dser3``) run one
after the other on one checkout.

The releases are listed below with their verdicts and the runs that record
them.

=======  ===========  =======  ==========  ==========================  ========================  ===========
Release  Level        Commit   Date        make signoff                Release bars              Record
=======  ===========  =======  ==========  ==========================  ========================  ===========
1.0      850 MHz      2eb8156  2026-12-23  SIGNOFF PASS dser: 28       SIGNOFF PASS dser: 29     runs 17, 18
                                           passed; 7 of 7 own checks   passed
1.1      850 MHz      56cac79  2026-12-23  SIGNOFF PASS dser: 28       SIGNOFF PASS dser: 29     run 23
                                           passed; 7 of 7 own checks   passed
2.0      850 MHz      45cfb5e  2026-12-24  SIGNOFF PASS dser: 28       SIGNOFF PASS dser: 29     run 30
                                           passed; 7 of 7 own checks   passed
2.0      1 GHz        45cfb5e  2026-12-24  SIGNOFF OPEN dser_1ghz: 24  SIGNOFF FAIL dser_1ghz:   run 31
                                           passed; open: bench,        25 passed; failed:
                                           coverage, mutants,          bench, coverage,
                                           gatesim; 6 of 7 own checks  mutants, gatesim (no
                                           (bound-checks failed)       item may be open under
                                                                       the release bars)
2.1      850 MHz      7133607  2026-12-24  SIGNOFF PASS dser: 29       SIGNOFF PASS dser: 30     run 32
                                           passed; 7 of 7 own checks   passed
2.1      1 GHz        7133607  2026-12-24  SIGNOFF PASS dser_1ghz: 29  SIGNOFF PASS dser_1ghz:   run 33
                                           passed; 7 of 7 own checks   30 passed
3.0      850 MHz      b2da6b4  2026-12-24  SIGNOFF FAIL dser: 28       not run to its end        run 35
                                           passed; failed:
                                           electrical; 7 of 7 own
                                           checks (not a release;
                                           mended in e1c9f13)
3.0      1 GHz        e1c9f13  2026-12-24  SIGNOFF PASS dser_1ghz: 29  SIGNOFF PASS dser_1ghz:   run 36
                                           passed; 7 of 7 own checks   30 passed
3.0      850 MHz      e1c9f13  2026-12-24  SIGNOFF PASS dser: 29       SIGNOFF PASS dser: 30     run 37
                                           passed; 7 of 7 own checks   passed
3.1      1 GHz        e4d6c31  2026-12-24  SIGNOFF FAIL dser_1ghz: 28  not run                   run 41
                                           passed; failed: crossings;
                                           8 of 8 own checks (not a
                                           release; mended in
                                           1875822)
3.1      1 GHz        1875822  2026-12-24  SIGNOFF PASS dser_1ghz: 29  SIGNOFF PASS dser_1ghz:   run 42
                                           passed; 8 of 8 own checks   30 passed
3.1      850 MHz      1875822  2026-12-24  SIGNOFF PASS dser: 29       SIGNOFF PASS dser: 30     run 43
                                           passed; 8 of 8 own checks   passed
3.2      850 MHz      f5ce9b5  2026-12-25  SIGNOFF PASS dser_eco: 30   SIGNOFF PASS dser_eco:    run 47
                                           passed; 12 of 12 own        31 passed
                                           checks
3.2      1 GHz        f5ce9b5  2026-12-25  SIGNOFF PASS                SIGNOFF PASS              run 48
                                           dser_1ghz_eco: 30 passed;   dser_1ghz_eco: 31 passed
                                           12 of 12 own checks
4.0      850 MHz      9fd019b  2026-12-25  SIGNOFF PASS dser: 29       SIGNOFF PASS dser: 30     run 54
                                           passed; 9 of 9 own checks   passed
4.0      1 GHz        9fd019b  2026-12-25  SIGNOFF PASS dser_1ghz: 29  SIGNOFF PASS dser_1ghz:   run 55
                                           passed; 9 of 9 own checks   30 passed
4.0      three lanes  9fd019b  2026-12-25  SIGNOFF PASS dser3: 29      SIGNOFF PASS dser3: 30    run 56
                                           passed; 9 of 9 own checks   passed
4.1      850 MHz      37a20cb  2026-12-25  SIGNOFF PASS dser: 29       SIGNOFF PASS dser: 30     run 65
                                           passed; 9 of 9 own checks   passed
4.1      1 GHz        37a20cb  2026-12-25  SIGNOFF PASS dser_1ghz: 29  SIGNOFF PASS dser_1ghz:   run 66
                                           passed; 9 of 9 own checks   30 passed
4.1      three lanes  37a20cb  2026-12-25  SIGNOFF PASS dser3: 29      SIGNOFF PASS dser3: 30    run 67
                                           passed; 9 of 9 own checks   passed
=======  ===========  =======  ==========  ==========================  ========================  ===========

The 1 GHz grade was not signed off at release 2.0, since only SIGNOFF PASS is,
and it is signed off from release 2.1 on. A tag ``v1.0`` was set on the
machine of that run but is not part of the repository, so the commit is the
release's name. The hand-off views are described in Dunbarton-DSER Integration
Notes, section 8, and section 9 for the 1 GHz grade and ``dser3``. The memory
test is described in Dunbarton-DSER Memory Test, and the pin order is listed
in ``doc/pin_order.txt`` and, for ``dser3``, ``doc/pin_order_dser3.txt``.

2 Release 4.1
=============

Release 4.1 is commit 37a20cb. It changes no RTL, layout or bench against
release 4.0, and every final DEF of it has the digest of release 4.0, so
every sign-off figure repeats (runs 65 to 67). It holds the following
changes:

- The three-lane level has a trial patch, the digest of its final layout and
  an ECO configuration with its locked limits, benches, a frozen table and
  the goals of the two-lane rounds, and its round passes ``make eco-signoff``
  (section 7.3).
- The locked limits of ``dser3`` carry its outline bound, at most 56,178.1
  um2, which its own configuration held at release 4.0.
- ``make window-power`` runs at every level, and the window of each 4.0
  layout is measured (Dunbarton-DSER Power, section 6, run 64).
- ``make eco-readback`` reads back the timing models of a patched layout, and
  the views of every trial round pass it and the abstract check.
- The test command runs its steps in five lanes side by side. Its 50 steps
  took 7.7 minutes on an idle machine (commit 0857180) and 14 minutes beside
  a sign-off run (run 64), against 25 minutes for the 49 steps of release 4.0
  one after the other.

The verdicts of the release runs, each on one clean checkout of 37a20cb, are
listed below.

=========== ================================ ============================== ===================================
Level       ``make signoff``                 Release bars                   ``make eco-signoff``
=========== ================================ ============================== ===================================
dser        SIGNOFF PASS dser: 29 passed;    SIGNOFF PASS dser: 30 passed   SIGNOFF PASS dser_eco: 30 passed;
            9 of 9 own checks                                               12 of 12 own checks
dser_1ghz   SIGNOFF PASS dser_1ghz: 29       SIGNOFF PASS dser_1ghz: 30     SIGNOFF PASS dser_1ghz_eco: 30
            passed; 9 of 9 own checks        passed                         passed; 12 of 12 own checks
dser3       SIGNOFF PASS dser3: 29 passed;   SIGNOFF PASS dser3: 30 passed  SIGNOFF PASS dser3_eco: 30 passed;
            9 of 9 own checks                                               12 of 12 own checks
=========== ================================ ============================== ===================================

3 Release 4.0
=============

3.1 Changes
-----------

Release 4.0 is commit 9fd019b. It builds and signs off three levels from one
RTL (runs 54, 55 and 56), and ``signoff/pending`` is empty. It holds the
following changes against release 3.2:

- ``CTRL[2]`` ``enum_kind``, which release 3.2 added by metal on the
  release 3.1 masks, is part of ``rtl/``. The specification, Interface,
  integration notes and model describe it in their main text.
- The RTL takes ``DECODE_LANES`` of 2 or 3 from the level's design file (the
  macro ``DSER_DECODE_LANES``), and any other count stops elaboration. With
  three lanes the window holds three beats and one ahead, and the aligner
  forms the second field's end a stage ahead, so that the recurrence stays
  two chained lookups. Lane 2 has its own table copy (``u_descriptor_l2w0``,
  ``u_descriptor_l2w1``), each bank queue of the arena takes three writes a
  cycle in six entries, and the memory test covers 18 macros.
- With two lanes the synthesized netlist of the 4.0 RTL is proven equal to
  the RTL of release 3.2 (``make equiv-release``, against that commit's RTL
  with its enum patch, taken from the repository's history). Both designs
  have the same 12,074 registers under the same names, so no register needed
  a stand-in. The check was seen to fail on the release 3.1 netlist, which
  lacks the bit. It ended there without a proof rather than with a
  counterexample.
- Both two-lane grades are laid out again from the 4.0 RTL on the frozen
  outline, pins and pin order, with the spares placed again. Their setup
  margin at sign-off is above that of release 3.1 at both grades
  (section 3.2). ``eco/`` holds the final DEF digests of these layouts and a
  trial patch for each, and the trial round passes ``make eco-signoff`` at
  both grades (runs 53 and 57, section 7.2).
- The derivative ``dser3`` (three lanes, 850 MHz, 18 macros) has its RTL
  freeze, its own outline and a full layout (section 4).

The 20 ps of setup that the 1 GHz layout lost when the spares came in (release
3.1) was traced in run 49. It was a draw of the routing stage's repair among
about a hundred near-critical endpoints, mostly the ``wr_ready`` paths into
the drain's output registers, on whose shared trunk the routing stage's hold
repair placed two to four buffers (57 to 116 ps). In two pairs of layouts
built from one database with and without the spares, the spares cost 13.0 ps
in one and gained 15.2 ps in the other. Four placement seeds gave +18.7 ps
with the spares and +16.0 ps without on average, so the spares themselves cost
nothing measurable.

3.2 Setup and hold against release 3.2
--------------------------------------

The release asks at least the setup margin of release 3.1, +33.3 ps at 850 MHz
(run 43) and +27.1 ps at 1 GHz (run 42), both on commit 1875822. The setup and
hold of the two-lane grades at sign-off are listed below for release 3.2 (runs
47 and 48, commit f5ce9b5, on the patched release 3.1 layouts) and release 4.0
(runs 54 and 55, commit 9fd019b).

==========================  ===========  ===========  ===========  ===========
Figure                      850 MHz      850 MHz      1 GHz        1 GHz
                            3.2, run 47  4.0, run 54  3.2, run 48  4.0, run 55
==========================  ===========  ===========  ===========  ===========
Setup at SS                 +29.9 ps     +51.6 ps     +11.1 ps     +36.9 ps
Hold at FF                  +7.5 ps      +10.6 ps     +10.9 ps     +11.3 ps
Power, workload run at TT   68.20 mW     68.25 mW     72.32 mW     71.69 mW
==========================  ===========  ===========  ===========  ===========

The worst setup path of release 4.0 runs from ``wr_ready`` to
``u_drain.wr_data[37]`` at 850 MHz and to ``u_drain.wr_addr[23]`` at 1 GHz.
The margin came from aiming the routed repair 30 ps past the target in both
grades and the global-route repair 20 ps past it at 850 MHz (run 52). The
release 3.2 layouts stay buildable from commit f5ce9b5, whose ``make signoff``
runs the metal-only round with the gate patches. From release 4.0 on ``make
signoff`` signs off the level's own final layout.

3.3 Layout pictures
-------------------

The layout pictures below were drawn from the final layouts of run 53, whose
final DEF digests equal those of runs 54 to 56. The spare and trial round
pictures of sections 6 and 7.2 were drawn from the same layouts rebuilt in run
57 (commit 9fd019b).

.. figure:: layout.png
   :width: 640

   Routed layout of the 850 MHz grade, release 4.0 (run 53, digest of run 54).

.. figure:: layout_1ghz.png
   :width: 640

   Routed layout of the 1 GHz grade, release 4.0 (run 53, digest of run 55).

.. figure:: layout3.png
   :width: 640

   Routed layout of ``dser3``, release 4.0 (run 53, digest of run 56).

4 Three-lane derivative
=======================

4.1 Freeze and outline
----------------------

The RTL freeze of ``dser3`` is the RTL of commit 45333c3, and ``rtl/`` has
changed since only in comments. Its first synthesis had 79,852 cells and
14,384 registers (run 60), against the plan's estimate of 72,000 and the
locked ceiling of 144,000. The third lane and its window add about 16,000
cells to the 63,773 of the two-lane netlist of the same RTL.

The outline was set once from that netlist at 53% starting utilization
(11,085.9 um2 of cells, 13,372.8 um2 of macros) and does not grow. It is an L
in a 299.808 x 187.380 um box whose upper right 119.934 x 84.240 um is the
scheduler's, with 46,074.8 um2 of L. The box area is bounded as a goal on
``die_area_um2`` (at most 56,178.1 um2). At release 4.0 the goal stood in
``signoff/dser3.toml``, and it now stands in the level's locked limits, so
that it is checked once. The floorplan, its review and the answers to the
findings R1 to R7 are given in Dunbarton-DSER Three-Lane Floorplan, whose
section 9 shows the placement picture. The routed layout is shown in section
3.3 and the spare clusters in section 6.

4.2 Figures beside the 850 MHz grade
------------------------------------

The release figures of ``dser3`` are listed below beside those of the 850 MHz
two-lane grade of the same release, both on commit 9fd019b.

====================================  ====================================  ============================
Figure                                ``dser3``, run 56                     ``dser``, run 54
====================================  ====================================  ============================
Cells, synthesized and placed         79,834, 92,164                        63,757, 72,533
Setup at SS, worst path               +72.4 ps, type table read             +51.6 ps, ``wr_ready`` into
                                      (``u_type_table.u_macro/rd_out[8]``)  ``u_drain.wr_data[37]``
                                      into
                                      ``u_decoder.alloc_pointer[11]``, an
                                      estimate on the macro's typical view
Hold at FF, worst path                +6.8 ps, ``scan_in[31]`` into an      +10.6 ps, ``in_data[173]``
                                      arena queue register                  into
                                      (``u_arena.queue_data[526]``) in      ``u_ingress.port_data[173]``
                                      scan shift
Worst port path at SS                 +113.7 ps, ``rst_n`` to ``wr_valid``  +92.5 ps, ``rst_n`` to
                                                                            ``wr_valid``
Field rate per lane                   0.970 (2.909 fields a cycle, 3        1.000 (2 lanes)
                                      lanes; every 64-field message in 22
                                      cycles)
String bytes a cycle                  32.0                                  32.0
Memory test                           2,563 cycles, 19 runs on the routed   2,563 cycles, 17 runs on the
                                      netlist, a fault in each of the 18    routed netlist, 16 macros
                                      macros
Static drop, VDD and VSS              1.51%, 1.59%                          0.41%, 0.60%
Starting utilization, spares counted  53.50%                                53.71%
Scan chains                           32 of 449 to 450 flops, each in one   32 of 377 to 378 flops
                                      leg
Port registers off the mean arrival   20.6 ps                               13.1 ps
SLVT share                            2.4%                                  1.0%
Spare clusters, reach                 90, 17.0 um                           74, 16.2 um
Coverage, mutants                     100.0%, 99.9%; 29 of 30, 19 of 20     99.9%, 99.7%; 28 of 30, 19
                                                                            of 20
Power, workload run at TT             77.39 mW                              68.25 mW
====================================  ====================================  ============================

4.3 Power difference by group
-----------------------------

The workload power of ``dser3`` is 9.14 mW above that of the 850 MHz grade.
The difference by power group, as the sign-off reports the groups (they
overlap), is listed below for run 56 and run 54, both on commit 9fd019b.
``dser3`` has no power target.

================  ==========  ==========  ==========
Group (mW)        ``dser3``   ``dser``    Difference
                  run 56      run 54
================  ==========  ==========  ==========
total             77.39       68.25       +9.14
internal          17.71       15.63       +2.08
switching         5.31        4.54        +0.77
leakage           2.37        2.09        +0.29
clock             5.20        4.49        +0.71
sequential        12.49       10.83       +1.66
combinational     1.88        1.46        +0.42
macro             57.81       51.46       +6.35
================  ==========  ==========  ==========

The macro group's difference is mostly the specification's 3 mW for each of
the two more 256x64 macros, and the rest follows the third lane, its window
and the larger arena queues.

5 Power by release
==================

The sign-off power of the workload run at TT is given below by group for each
release of the two-lane grades: before the macro clock gates (release 2.0),
with them (release 3.0), with the spare cells and the skid change (release
3.1) and on the 4.0 layouts. The metal-only change of release 3.2 left the
totals at 68.20 and 72.32 mW (runs 47 and 48, commit f5ce9b5). The macro group
holds the specification's fixed 46 mW for the 16 macros. The 850 MHz figures
are listed below.

==============  ===========  ===========  ===========  ===========
Group (mW)      Release 2.0  Release 3.0  Release 3.1  Release 4.0
                run 30       run 37       run 43       run 54
                45cfb5e      e1c9f13      1875822      9fd019b
==============  ===========  ===========  ===========  ===========
total           101.68       68.43        68.20        68.25
internal        49.03        15.84        15.60        15.63
switching       4.56         4.49         4.51         4.54
leakage         2.09         2.10         2.09         2.09
clock           4.70         4.81         4.46         4.49
sequential      10.67        10.68        10.83        10.83
combinational   1.47         1.47         1.46         1.46
macro           84.84        51.45        51.46        51.46
==============  ===========  ===========  ===========  ===========

The 1 GHz figures are listed below.

==============  ===========  ===========  ===========  ===========
Group (mW)      Release 2.0  Release 3.0  Release 3.1  Release 4.0
                run 31       run 36       run 42       run 55
                45cfb5e      e1c9f13      1875822      9fd019b
==============  ===========  ===========  ===========  ===========
total           111.19       71.71        72.32        71.69
internal        57.75        18.33        18.88        18.27
switching       5.32         5.21         5.31         5.29
leakage         2.13         2.16         2.12         2.13
clock           5.57         5.53         5.98         5.31
sequential      12.55        12.54        12.75        12.74
combinational   1.73         1.76         1.71         1.74
macro           91.34        51.88        51.88        51.90
==============  ===========  ===========  ===========  ===========

6 Spare cells
=============

Each two-lane layout holds 74 clusters of spare cells, 62 on a staggered grid
of 27.5 um and 12 more in the densest logic. ``dser3`` holds 90, 75 on the
grid and 15 more. Every cluster holds the cells below, all RVT, with its
inputs tied low and its outputs open. The spare flops are clocked by the
``clk`` tree and are not on the scan chains until a patch stitches one in
(Dunbarton-DSER ECO Plan, section 6). The figures come from the spare check of
``make signoff`` in the release 4.0 runs 54 (850 MHz), 55 (1 GHz) and 56
(``dser3``), commit 9fd019b.

============  ==================  ============  ================  ==============
Kind          Cell                Per cluster   Two-lane layout   ``dser3``
============  ==================  ============  ================  ==============
inv           INVx2               2             148               180
buf           BUFx2               2             148               180
nand2         NAND2x1             2             148               180
nor2          NOR2x1              2             148               180
ao22          AO22x1              1             74                90
oa22          OA22x2              1             74                90
xor2          XOR2x1              1             74                90
flop          SDFHx1              2             148               180
icg           ICGx1               1             74                90
tielo, tiehi  TIELOx1, TIEHIx1    1 each        74 each           90 each
============  ==================  ============  ================  ==============

The spare figures of each level are listed below.

====================  ==============  ================  ================  ================
Figure                Plan            850 MHz           1 GHz             ``dser3``
                                      run 54            run 55            run 56
====================  ==============  ================  ================  ================
Spare and tie cells   1 to 3% of      1,184 (1.63%)     1,184 (1.61%)     1,440 (1.56%)
                      placed cells
Largest reach         a spare of      16.2 um (icg);    16.5 um (xor2);   17.0 um (icg);
                      each kind       inv 16.0, buf     inv 15.9, buf     inv 16.2, buf
                      within 20 um    15.9, nand2       15.9, nand2       16.0, nand2
                      of a logic      15.8, nor2 15.8,  15.9, nor2 16.0,  16.6, nor2 15.8,
                      cell            ao22 15.9, oa22   ao22 15.9, oa22   ao22 16.6, oa22
                                      16.1, xor2 16.0,  16.2, flop 16.2,  16.3, xor2 16.5,
                                      flop 16.0         icg 16.3          flop 16.9
Spare area                            158.6 um2         158.6 um2         192.9 um2
Starting utilization  53% +- 1,       53.71%            53.65%            53.50%
                      spares counted
====================  ==============  ================  ================  ================

The spare clusters of the three final layouts are shown below, drawn by ``make
spares-picture`` from the layouts rebuilt in run 57.

.. figure:: spares.png
   :width: 640

   Spare clusters of the 850 MHz grade, release 4.0 (layout of run 54, drawn
   in run 57).

.. figure:: spares_1ghz.png
   :width: 640

   Spare clusters of the 1 GHz grade, release 4.0 (layout of run 55, drawn in
   run 57).

.. figure:: spares3.png
   :width: 640

   Spare clusters of ``dser3``, release 4.0 (layout of run 56, drawn in run
   57).

7 Metal-only rounds
===================

7.1 Procedure
-------------

``make eco`` is the metal-only round (Dunbarton-DSER Integration Notes,
section 10). It starts from the grade's final layout and refuses a layout
whose final DEF has another digest than the one recorded in ``eco/``. It
applies a patch that names spares and connections, reroutes only the nets that
the patch touches and writes the database, DEF, netlist, parasitics and GDS.
``make eco-signoff`` runs the sign-off chain under the grade's ECO
configuration, whose frozen check starts from the base final DEF.

``make eco-trial`` writes a grade's trial patch, a spare inverter pair in
series on a net with ample slack, and the digest of its final DEF. Both were
committed in ``eco/`` whenever a new final layout became the base, up to the
5.0 layouts of commit 1bfa6c8 (run 71). The layouts of the register access
repairs (run 75) have no trial round, and the rounds in ``eco/`` run from a
checkout of 1bfa6c8.

7.2 Trial round of release 4.0
------------------------------

The digests in ``eco/`` are those of the 4.0 layouts (``093dc41b...`` at 850
MHz, ``e8868e4b...`` at 1 GHz), which the release runs 54 and 55 rebuilt
exactly. The trial round on them is listed below, run 57 on commit 9fd019b at
850 MHz and run 53 on commit e7c0fd4 at 1 GHz.

======================  ============================  ============================
Figure                  850 MHz, run 57               1 GHz, run 53
======================  ============================  ============================
Verdict                 SIGNOFF PASS dser_eco: 30     SIGNOFF PASS dser_1ghz_eco:
                        passed; 12 of 12 own checks   29 passed (lock not
                                                      applicable outside the
                                                      repository); 12 of 12 own
                                                      checks
Base layout             final DEF digest of run 54,   final DEF digest of the run
                        ``093dc41b...``               55 layout, ``e8868e4b...``
Spares in use           ``spare_34_inv_0``,           ``spare_08_inv_0``,
                        ``spare_34_inv_1``            ``spare_08_inv_1``
Nets touched            4 (goal at most 14)           4
Cells changed (goal 0)  added, removed, resized,      added, removed, resized,
                        moved: 0, 0, 0, 0             moved: 0, 0, 0, 0
Trial net slack         setup at SS and hold at FF    setup at SS and hold at FF
                        (layout tool) +615.1 ps,      (layout tool) +441.1 ps,
                        +60.2 ps                      +57.2 ps
Block setup and hold    +51.6 ps, +10.6 ps after the  +36.9 ps, +11.3 ps after the
                        round                         round
Reach after the round   largest distance to an        largest distance to an
                        unused spare 18.8 um (inv),   unused spare 25.3 um (inv),
                        within the plan               listed beyond the plan's 20
                                                      um
Mask layers changed     (``make eco-masks``, run 57)  (``make eco-masks``, run 57)
                        M2, M3, V1, V2 (4 of 51);     M2 to M4, V1 to V3 (6 of
                        base layers, cells and        51); base layers, cells and
                        placements unchanged          placements unchanged
======================  ============================  ============================

The pictures of the trial round below show the spares used and the nets that
the round touched, drawn by ``make eco-picture`` on the 4.0 layouts rebuilt in
run 57.

.. figure:: eco_trial.png
   :width: 640

   Trial round of the 850 MHz grade on the release 4.0 layout (run 57).

.. figure:: eco_trial_1ghz.png
   :width: 640

   Trial round of the 1 GHz grade on the release 4.0 layout (drawn in run 57,
   round signed off in run 53).

7.3 Trial rounds of release 4.1
-------------------------------

The release 4.1 checkout ran every trial round under the lock with ``make
eco-signoff SIGNOFF_ARGS=--record``, and then ``make eco-masks``,
``eco-masks-bad``, ``eco-views`` and ``eco-readback`` (runs 65 to 67,
commit 37a20cb). The rounds are listed below.

======================  ================  ================  ================
Figure                  850 MHz, run 65   1 GHz, run 66     dser3, run 67
======================  ================  ================  ================
Verdict, 30 passed      SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Own checks              12 of 12          12 of 12          12 of 12
Base final DEF          ``093dc41b...``   ``e8868e4b...``   ``98efea84...``
Trial net, cluster      ``_036757_``, 34  ``_036580_``, 08  ``_046504_``, 48
Cells changed           0                 0                 0
Nets rerouted           4                 4                 4
Net setup at SS, after  +615.1 ps         +441.1 ps         +588.0 ps
Net hold at FF, after   +60.2 ps          +57.2 ps          +114.7 ps
Block setup, hold       +51.6, +10.6 ps   +36.9, +11.3 ps   +72.4, +6.8 ps
Reach after the round   18.8 um           25.3 um           27.6 um
Mask layers changed     M2, M3, V1, V2    M2 to M4,         M2, M3, V1, V2
                                          V1 to V3
Patched views           abstract check    abstract check    abstract check
                        and read-back     and read-back     and read-back
                        pass              pass              pass
======================  ================  ================  ================

The net slack comes from the layout tool on the round's extraction and the
block slack from the sign-off command. The reach is the largest distance from
a logic cell to an unused spare inverter, which exceeds the plan's 20 um at 1
GHz and in ``dser3`` because the round takes both inverters of a cluster. The
spare check lists it and passes, since only the base layout is held to the
reach. ``make eco-masks-bad`` failed the copy with one moved active shape at
every level. The 1 GHz round is now signed off under the lock on a clean
checkout, where run 53 ran it outside the repository.

.. figure:: eco_trial3.png
   :width: 640

   Trial round of ``dser3`` on its release 4.0 layout (drawn in run 64 from
   the patched DEF that run 67 rebuilt exactly).

7.4 Change of release 3.2
-------------------------

Release 3.2 made the change below by metal only, with its RTL and gate patches
in ``eco/`` of commit f5ce9b5. From release 4.0 on the change is part of
``rtl/`` and the patches have left the tree. The RTL change was
``eco/enum_kind_rtl.patch``, which ``make eco-rtl`` of that commit applies to
a copy of ``rtl/``. It adds the register ``ctrl_enum_kind`` beside
``ctrl_enable`` in ``reg_file``, loaded by the same ``CTRL`` writes and read
back at ``CTRL`` bit 2, and ORs ``enum_kind && kind == 6`` into the wire type
0 term of each lane's kind check in ``field_decoder``. The specification,
Interface, integration notes, memory test sequence, reference model and case
generator describe the bit, and the ten locked case sets regenerate unchanged.
``make eco-synth`` synthesizes the copy with the release's script and
settings, and that netlist is the reference of the ECO configurations'
equivalence check.

The gate patches are ``eco/enum_kind_850mhz.patch`` and
``eco/enum_kind_1ghz.patch``, planned in Dunbarton-DSER ECO Plan, section 10,
and drawn in the figures below. Each builds the register on a spare flop of
the ``clk`` tree, stitched into scan chain 15 of the upper leg between two
neighbours (chain 15 grows from 377 to 378 flops), the read-back, and the kind
6 term in the kind check of both lanes, next to the check. At 850 MHz the term
also enters the frame push select of lane 0, where synthesis had folded the
old kinds (run 45). At 1 GHz three patches of the lane 0 check alone missed
setup at the round's own timing (-19.8, -21.1 and -28.6 ps), and the fourth
adds a fanout split of the presence update on two spare buffers (+0.9 ps at
the round's timing, +11.1 ps at sign-off).

.. figure:: eco_enum.png
   :width: 640

   Gate patch of release 3.2 at 850 MHz on the release 3.1 layout, recorded
   with run 47 (commit f5ce9b5).

.. figure:: eco_enum_1ghz.png
   :width: 640

   Gate patch of release 3.2 at 1 GHz on the release 3.1 layout, recorded with
   run 48 (commit f5ce9b5).

The figures of the round are listed below, run 47 at 850 MHz and run 48 at 1
GHz, both on commit f5ce9b5.

====================  =============================  =============================
Figure                850 MHz, run 47                1 GHz, run 48
====================  =============================  =============================
Spares in use         22: flop 1, inv 4, nand2 9,    21: flop 1, inv 1, buf 2,
                      nor2 3, ao22 3, oa22 2         nand2 9, nor2 4, ao22 1, oa22
                                                     3
Spares left           of each kind: inv 144, buf     of each kind: inv 147, buf
                      148, nand2 139, nor2 145,      146, nand2 139, nor2 144,
                      ao22 71, oa22 72, xor2 74,     ao22 73, oa22 71, xor2 74,
                      flop 147, icg 74               flop 147, icg 74
Reach beyond 20 um    reach to an unused spare       reach to an unused spare
                      beyond the plan's 20 um        beyond the plan's 20 um
                      (listed, not failed): nand2    (listed, not failed): nand2
                      29.5, ao22 26.7, inv 26.6,     27.8, oa22 27.6, ao22 26.2,
                      oa22 23.8 um                   buf 20.5 um
Cells changed         added, removed, resized,       added, removed, resized,
                      moved (goal 0): 0, 0, 0, 0     moved (goal 0): 0, 0, 0, 0
Nets rerouted         60 (goal at most 64)           58 (goal at most 63)
Frozen items          base layers, pins, pin order,  base layers, pins, pin order,
                      outline: 0 changes each        outline: 0 changes each
Mask layers redrawn   M2 to M7 and V1 to V6 (12 of   M2 to M7 and V1 to V6 (12 of
                      51 layers); wells, diffusion,  51 layers); wells, diffusion,
                      gate, local interconnect, V0,  gate, local interconnect, V0,
                      M1 and every cell and          M1 and every cell and
                      placement unchanged            placement unchanged
Block setup at SS     before and after: +33.3 ps     before and after: +27.1 ps
                      (run 43), +29.9 ps             (run 42), +11.1 ps
Block hold at FF      before and after: +7.5 ps,     before and after: +10.9 ps,
                      +7.5 ps                        +10.9 ps
====================  =============================  =============================

The slack through every net that the patches cut, load or add was taken with
``make eco-margin`` before and after the round, in func, mbist and shift,
setup at SS and hold at FF (the corners of the specification's timing
targets). The full tables are in the records of runs 47 and 48. These figures
come from the layout tool on the extracted wires of each stage, which ran 10
to 18 ps below the sign-off's block slack. The binding points are listed
below.

========  ========================================  ==================  ==================
Grade     Point                                     Setup at SS         Hold at FF
                                                    before to after     before to after
========  ========================================  ==================  ==================
850 MHz   lane 0 kind check (``_052517_``, then     +92.3 to +33.5 ps   +101.2 to +130.3
          ``kind_ok_n_lane0``)                                          ps
850 MHz   lane 1 kind check (``_046306_``, then     +92.4 to +12.0 ps   +70.4 to +112.4 ps
          ``kind_ok_lane1``)
850 MHz   lane 0 push select (``_052317_``, then    +122.5 to +61.4 ps  +159.8 to +149.8
          ``lane0_push_kind``)                                          ps
850 MHz   scan link into the new flop               +210.2 to +211.3    +39.1 to +38.6 ps
          (``_004471_``)                            ps
1 GHz     lane 0 kind check (``_043073_``, then     +37.7 to +1.0 ps    +93.6 to +141.0 ps
          ``kind_ok_n_lane0``)
1 GHz     presence update fanout (``net8797``)      +34.1 to +1.0 ps    +147.9 to +147.6
                                                                        ps
1 GHz     lane 1 kind check input (``_048928_``,    +107.7 to +31.6 ps  +96.5 to +137.2 ps
          then ``lane1_kind_check_b``)
1 GHz     scan link into the new flop               +223.1 to +223.3    +24.5 to +24.2 ps
          (``_004473_``)                            ps
========  ========================================  ==================  ==================

The new function's test is ``tb/dser_enum_tb.sv``, an extra bench of the same
top written from the specification. It drives kinds 6 and 7 on every wire type
with the bit set and clear, the read-back, ``rst_n`` and ``reg_rst_n``, the
refused write and the start write, changes between and inside messages, a stop
with 0x4 while enum messages are queued and the restart with 0x5, and enum
fields at full rate (2.000 fields a cycle, as uint fields). It passes on the
changed RTL (CI), on the synthesized netlist and on both patched routed
netlists (``make signoff``), and fails on the released RTL. The locked bench
passes unchanged on the changed RTL and on the patched netlists.

The sign-off's mutant draw placed no mutant in the new logic, so the release
bars judge it through the locked bench alone, which does not set the bit. Of
16 mutants planted by hand in the new logic (reset, load and refusal terms,
read-back, the kind compare and its lanes and wire types), the new bench
catches all 16 and the locked bench 3. The enum reset removed, the load by a
start or a refused write, both read-back faults, the stop with 0x0 keeping the
bit, the two-bit kind compare, the compare against kind 2, each lane alone and
kind 6 accepted on wire types 1, 2 or 5 are caught only by the new bench.

8 Known weaknesses
==================

The weaknesses of release 4.1 that do not bear on the block's use at the
chip level are listed below. Those that do are listed in the README.

**Three-lane lane check** (``dser3``). The assertion run covers decode steps
only. Positions set after a LEN start, a skip or a string copy end are covered
by the benches' results.

**Read-back bench cycle bounds** (all). Measured on the RTL per level, so a
legitimate change of pop timing will need them measured again.

**Router markers at the notch pins** (two-lane). The router reports 324
markers of its own at the 162 notch pins, because it blocks the area outside
an L-shaped die on every layer and each notch pin ends on that boundary. With
the die set to its box the same check reports none (run 14). Sign-off routing
and DRC pass, and the pins stay on their edges.

**Pin order check** (``dser_1ghz``). The check of release 4.0 (commit 9fd019b)
also compared the listing's comment line and so failed on the 1 GHz listing
although every pin line was equal (run 57). Commit 9cc109d compares the pin
lines only.

**Bound assertions** (all). Run only in the project's own assertion run, among
them the rule behind the two-cycle path of the memory test select, because the
sign-off bench may not reach inside the design.

**Metastable register crossing** (all). Not simulated. Its structure is held
by the sign-off crossings check, and the reset and request cases by
test=reset_reg and test=reset_core.

**Power classes of the plan** (all). Not taken: holding the address and write
data of idle macros, and clock gates on idle register banks (Dunbarton-DSER
Power, sections 3 and 5).

**Cell count** (all). About 63,800 at synthesis in the two-lane grades against
the plan's 50,000 (inside the locked ceiling of 100,000), and 79,834 in
``dser3`` against 72,000, mostly the written-word map and the arena bank
queues.

**Checks on candidate layouts** (all). The first release runs of releases 3.0
and 3.1 each failed on a check that the trial layouts had not run (runs 35 and
41). Before release 4.0 every check ran on the candidate layouts (run 53), and
before release 4.1 the three-lane round ran on its layout (run 64).