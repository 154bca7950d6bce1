.. ----------------------------------------------------------------------------
.. 76_layouts_repairs_final.rst  Layouts of the repaired RTL, final exception
.. ----------------------------------------------------------------------------

Run 76: layouts of the repaired RTL with the lane 2 gates in the exception
===========================================================================

The exception of run 75 missed the gate enables of the lane 2 descriptor
wrappers, which stand under ``g_lane2``. Commit e8530c8 names them as
``*u_descriptor_l*``. With three lanes the exception then has 1,726 sinks
and 18 gate enables, and with two lanes the same 1,574 sinks and 16 gate
enables as in run 75, read on the final layouts with the layout tool.

One clean checkout of e8530c8, beside the locked files, ran ``make signoff
LEVEL=NAME SIGNOFF_ARGS=--record`` for ``dser3`` and ``dser`` side by side,
then for ``dser_1ghz``, each with 8 threads and an empty home folder.

    SIGNOFF PASS dser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed
    SIGNOFF PASS dser3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF PASS from the command, 9 of 9 own checks passed

The two-lane levels repeat run 75 exactly: the same synthesized netlists and
final DEF digests (``809e9ba6...`` at 850 MHz, ``fd6275f1...`` at 1 GHz) and
the same figures. The three-lane level was built again from a new netlist
(71,020 cells against 71,341), and its figures follow.

=============================  ===================  ===================
Figure, ``dser3``              run 76               run 75
=============================  ===================  ===================
setup at SS                    +81.8 ps             +84.4 ps
hold at FF                     +9.5 ps              +12.2 ps
workload power at TT           68.37 mW             68.49 mW
static IR drop, VDD and VSS    1.61%, 1.36%         1.60%, 1.36%
port registers off the mean    20.4 ps              16.6 ps
worst port path                +129.6 ps            +119.6 ps
SLVT share                     4.3%                 3.5%
cells placed                   82,729               83,104
scan chains                    443 to 445           440 to 448
spare reach                    16.2 um              16.6 um
mutants, all and control       29 of 30, 20 of 20   29 of 30, 20 of 20
=============================  ===================  ===================

``make area-classes LEVEL=dser3`` on the new netlist gave 10,464.7 um2
(10,489.0 in run 75, 10,398.6 at the 5.0 freeze), still 487.7 um2 over its
target. The mbist timing report reads the select's paths below on the final
layouts (layout tool on its own extraction).

=========  ======================  ======================  ============================
Level      Macros, setup at SS     Macros, hold at FF      Controller gate, SS and FF
=========  ======================  ======================  ============================
dser       +963.3 ps               +73.2 ps                +614.6 ps, +191.5 ps
dser_1ghz  +791.8 ps               +57.4 ps                +221.8 ps, +277.6 ps
dser3      +1,275.4 ps             +56.8 ps                +460.5 ps, +258.4 ps
=========  ======================  ======================  ============================

``make views liberty-readback abstract-check`` wrote the hand-off views of
each level from the same checkout: abstract check PASS and Liberty read-back
PASS on 10 arcs at SS and FF at each level. Each mbist SDC carries the
two-cycle paths into the gate enables of all 16 or 18 SRAM wrappers and none
into ``u_mbist.u_clock_gate``. The three-lane pin order still equals
``doc/pin_order_dser3.txt``.

``scripts/access_sim.sh`` on each routed netlist (zero-delay cells) passed
all four runs of the register access bench: ``reg_reset_hold`` at 119, 44
and 119 points and ``double_reset`` at 2,146, 714 and 2,146 points (850 MHz,
1 GHz, three lanes), with no failure.

Not run: the release bars (``--release``), the power of the sustained-rate
window and a metal-only round on these layouts.
