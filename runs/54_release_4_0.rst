.. ----------------------------------------------------------------------------
.. 54_release_4_0.rst  Release 4.0 runs of the three levels
.. ----------------------------------------------------------------------------

Runs 54 to 57: release 4.0
==========================

1 Runs
------

Release 4.0 is commit 9fd019b. One clean checkout of it, beside the locked
files and with an empty home folder, ran ``make signoff LEVEL=NAME
SIGNOFF_ARGS=--record`` on 8 threads for ``dser`` (run 54), ``dser_1ghz``
(run 55) and ``dser3`` (run 56), one after the other, and then ``signoff run
signoff/NAME.toml --release`` on each: the two-lane levels side by side at 7
jobs, then ``dser3`` at 8. Each ``make signoff`` rebuilt its level from the
RTL to GDS, ran the sign-off command and the 9 own checks.

A second clean checkout of the same commit (run 57) rebuilt the three
layouts and wrote their hand-off views, the spare pictures and the layout
tool's memory test select timing, and ran the metal-only trial round at both
two-lane grades: ``make eco-signoff LEVEL=dser SIGNOFF_ARGS=--record`` with
the sign-off command at 4 jobs, and the round alone at 1 GHz, whose sign-off
passed on the same layout in run 53.

======================= ================== ================== ==================
Run                     ``dser`` (54)      ``dser_1ghz`` (55) ``dser3`` (56)
======================= ================== ================== ==================
``make signoff``, time  29.7 min           31.3 min           43.4 min
largest process         7.6 GB             8.3 GB             12.3 GB
release bars, time      30.4 min, 7.6 GB       31.0 min, 8.9 GB       41.2 min, 12.9 GB
final DEF digest        ``093dc41b...``    ``e8868e4b...``    ``98efea84...``
======================= ================== ================== ==================

The two-lane digests are those that ``eco/`` records from run 52, and the
``dser3`` digest is that of run 53, so every layout repeats from a clean
checkout; the second checkout of run 57 rebuilt the same three files.

2 Verdicts
----------

The last lines of each run were::

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    SIGNOFF PASS dser3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 850 MHz trial round (run 57) ended::

    SIGNOFF PASS dser_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    make eco-signoff: SIGNOFF PASS from the command, 12 of 12 own checks passed

Under the release bars the mutant check counts the specification's bench
alone, without the project's extra benches. The two-lane levels keep 28 of
30 and 19 of 20 there, and ``dser3`` drops from 19 to 18 of 20 control
mutants, because mutant 108 survives::

    note: survivor 108 (control): rtl/arena_writer.sv:305: 'queue_row[b][e] == pr_word[10:3]' stuck at 1, in the logic of u_arena.pr_queued

The read-back bench (``tb/dser_readback_tb.sv``) catches it in ``make
signoff``, but the three-lane bench copy may differ from the locked bench
only in its three allowed lines, so no case of the copy can reach it. The
bar is 14 of 20. A probe of the release bars on the run 53 layout of
``dser3`` (the same final DEF), run beside run 54 on a checkout apart from
the locked files, gave the same survivors and ``SIGNOFF PASS dser3: 29
passed`` with the lock check not applicable.

The check lines of the ``dser3`` release bars were, in part::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        14 of 14 items passed, 70 s
    PASS  coverage     8 of 8 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  slack        66 of 66 items passed, 784 s
    PASS  power        4 of 4 items passed, 1140 s
    PASS  gatesim      20 of 20 items passed, 1427 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 2109 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

3 Figures
---------

The main figures are listed below, with those of release 3.2 (runs 47 and
48, the patched release 3.1 layouts) for the two-lane grades. Setup is at SS
and hold at FF, in every mode; drop is static, per rail.

============================== ============== ============== ============== ============== ==============
Figure                         ``dser`` 3.2   ``dser`` 4.0   1 GHz 3.2      1 GHz 4.0      ``dser3`` 4.0
============================== ============== ============== ============== ============== ==============
synthesized cells              63,492         63,757         62,963         62,968         79,834
placed cells                   71,715         72,533         73,477         73,369         92,164
setup                          +29.9 ps       +51.6 ps       +11.1 ps       +36.9 ps       +72.4 ps
hold                           +7.5 ps        +10.6 ps       +10.9 ps       +11.3 ps       +6.8 ps
scan shift setup               +1,403.2 ps    +1,492.6 ps    +1,543.3 ps    +1,453.3 ps    +1,540.0 ps
power, workload run at TT      68.20 mW       68.25 mW       72.32 mW       71.69 mW       77.39 mW
drop, VDD and VSS              0.45%, 0.60%   0.41%, 0.60%   0.50%, 0.60%   0.64%, 0.60%   1.51%, 1.59%
start utilization              53.55%         53.71%         53.81%         53.65%         53.50%
SLVT share                     1.0%           1.0%           4.5%           5.2%           2.4%
port registers off the mean    12.3 ps        13.1 ps        14.2 ps        15.8 ps        20.6 ps
spare reach                    16.5 um        16.2 um        16.5 um        16.5 um        17.0 um
field rate per lane            1.000          1.000          1.000          1.000          0.970
mutants, all and control       28/30, 19/20   28/30, 19/20   28/30, 19/20   28/30, 19/20   29/30, 19/20
============================== ============== ============== ============== ============== ==============

The worst setup paths at SS are ``wr_ready`` into ``u_drain.wr_data[37]``
(850 MHz) and into ``u_drain.wr_addr[23]`` (1 GHz), and in ``dser3`` a type
table read into ``u_decoder.alloc_pointer[11]``, an estimate on the macro's
typical view. The worst hold paths at FF are ``in_data[173]`` into
``u_ingress.port_data[173]`` (850 MHz), a scan link between two skid
registers of the drain (1 GHz) and ``scan_in[31]`` into an arena queue
register in scan shift (``dser3``). The memory test select into the macros
(two-cycle path, layout tool, run 57) has +1,031.8 / +62.8 ps setup and hold
at 850 MHz, +878.2 / +39.5 ps at 1 GHz and +1,059.3 / +46.2 ps in ``dser3``.

4 Views and trial rounds (run 57)
---------------------------------

``make views`` wrote the GDS, the L-shaped LEF, Liberty at SS and FF (each
corner in a session of its own, from constraints without the driving cell),
the netlist, SPEF and SDC by mode of each level, and the abstract check
passed on each. ``make liberty-readback`` passed 10 of 10 arcs at SS and FF
on every level. The mean ``clk`` arrival that the views give is listed
below.

============== ============ ============ ============
Corner         ``dser``     1 GHz        ``dser3``
============== ============ ============ ============
SS             248.6 ps     260.0 ps     268.0 ps
FF             149.4 ps     156.9 ps     160.1 ps
============== ============ ============ ============

``make pin-order-check`` passed at 850 MHz and in ``dser3`` (825 pins each)
and failed at 1 GHz on the listing's comment line alone, which names the
stage's folder; every pin line is equal. Commit 9cc109d compares the pin lines
only.

The trial rounds each put two spare inverters in series on a net with ample
slack and rerouted 4 nets, with no cell added, removed, resized or moved::

    850 MHz  spare_34_inv_0, _1  slack through the nets: setup SS 615.1, hold FF 60.2 ps
    1 GHz    spare_08_inv_0, _1  slack through the nets: setup SS 441.1, hold FF 57.2 ps

``make eco-masks`` ended ``masks: base layers, cells and placements
unchanged: PASS`` at both grades, with M2, M3, V1 and V2 changed at 850 MHz
and M2 to M4 and V1 to V3 at 1 GHz. After the 850 MHz round the nearest
unused inverter is 18.8 um away; after the 1 GHz round it was 25.3 um (run
53), which the spare check lists beyond the plan's 20 um.

5 Not run
---------

The power of the sustained-rate window, the hand-off views of the patched
trial layouts and a second sign-off of the 1 GHz trial round were not run.
