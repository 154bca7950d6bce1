.. ----------------------------------------------------------------------------
.. 34_macro_gates.rst  Clock gates on the macro clocks
.. ----------------------------------------------------------------------------

Run 34: clock gates on the macro clocks
=======================================

The macro views charge each macro's clock pin on every edge, enabled or not,
and in the workload run the macros are enabled in 8.7% of the cycles
(Dunbarton-DSER Power, section 2). Each SRAM wrapper now clocks its macro
through a clock gate of the kit, enabled by the macro's chip enable after the
memory test multiplexer. The gate's test enable joins ``scan_en`` at scan
insertion like that of every other gate, and its enable joins the memory test
select's two-cycle sinks, which the select assertion covers because both
sides of the multiplexer are idle at the first edge after the select changes.

The layout places each gate beside its macro's clock pin before global
placement and puts it back there after. The gate then takes the place of the
leaf buffer that the clock tree stage gave each macro: it leaves the clock net
while the tree is built and is fed afterwards from the input net of a
register leaf. The trials at 1 GHz are listed below, each from the stage
that changed, with figures from the layout tool's estimates.

============================== ========= ========= ======================== ======================
Trial                          Setup at  Hold at   Macro clock pins at SS   Worst macro against
                               the tree  the tree  after the tree           its registers
============================== ========= ========= ======================== ======================
Release 2.0 (run 31)           +16.0 ps  +10.0 ps  294.5 to 318.3 ps        about +35 ps
A: ``ICGx1``, nearest leaf     -81.0 ps  +10.0 ps  up to 455.7 ps           slew 290 ps
B: ``ICGx8DC``, nearest leaf   +31.2 ps  +9.9 ps   222.2 to 294.0 ps        -56.1 ps (byte bank 0)
C: as B, leaf by arrival       +25.7 ps  +9.5 ps   269.2 to 290.5 ps        +20.9 ps (byte bank 1)
============================== ========= ========= ======================== ======================

In trial A the RTL's gate, the kit's smallest, drove the macro clock pin and
its stub with a slew of 290 ps and 225 ps of delay, and the reads of the
descriptor banks missed by 81 ps::

    clkbuf_4_5__f_clk/Y (BUFx12_ASAP7_75t_L)                         227.3
    u_descriptor_l0w0.u_clock_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)  452.3  slew 386.8
    u_descriptor_l0w0.u_macro/clk (fakeram_256x64)                   455.7  slew 290.2
    u_decoder.end_limit[0]$_SDFF_PP1_/D                             -81.0 ps

The layout therefore swaps each macro's gate for the kit's strongest,
``ICGx8DC_ASAP7_75t_L`` (finding J1 of Dunbarton-DSER Design Review,
section 6). In trial B the gate of the first byte buffer bank, fed from its
nearest leaf, put the macro 48 ps ahead of the registers that launch into its
pins and 56 ps ahead of those that capture its reads. Trial C feeds each gate
from the leaf within 80 um whose output, with 0.3 ps for each um of feed
wire, lies closest to the mean arrival at the macro's own registers (J2).
The feed wires run to 77 um, at the descriptor banks, whose registers stand
far from their pins.

Trial C was taken and routed in both grades. The clock report's macro gate
table gives, for the final layouts on their extracted parasitics, the arrival
at each gate and its macro against the registers at the macro's pins, and the
gate's enable checks. Its summary rows are listed below against the release
2.0 layouts (the same script on runs 30 and 31).

========================= ================ ================ ================ ================
Clock at SS, final        850 MHz, run 30  850 MHz, run 34  1 GHz, run 31    1 GHz, run 34
========================= ================ ================ ================ ================
Registers, mean           249.0 ps         253.8 ps         259.9 ps         269.9 ps
Macro clock pins          274.3 to 294.0   247.6 to 267.5   286.3 to 297.9   259.1 to 284.9
Macros, mean              281.0 ps         259.1 ps         292.9 ps         271.1 ps
Macro skew                19.7 ps          19.9 ps          11.6 ps          25.7 ps
Worst macro off the mean  44.9 ps          13.8 ps          38.0 ps          15.0 ps
========================= ================ ================ ================ ================

The gates' enable checks at the final layouts, in the layout tool's timing,
are listed below. Setup is at SS and hold at FF, with the grade's
uncertainty.

======== ======== ======================= =======================
Grade    Mode     Worst enable setup      Worst enable hold
======== ======== ======================= =======================
850 MHz  func     +91.9 ps                +95.1 ps
850 MHz  mbist    +89.0 ps                +89.0 ps
1 GHz    func     +113.9 ps               +92.1 ps
1 GHz    mbist    +113.4 ps               +74.2 ps
======== ======== ======================= =======================

The sign-off command's checks were run on these layouts before the release
runs, as groups of ``--only``. At 1 GHz every check of the configuration
passed in those groups: slack at +40.7 ps setup and +9.1 ps hold, power at
71.7 mW, and the bench, coverage, mutants, faults, gate-level runs,
equivalence, electrical, clocks, DRC, LVS and drop among the rest. At 850 MHz
only slack (+14.8 ps setup, +10.4 ps hold) and power (68.4 mW) were run, and
the electrical check was not. The first release run of the grade then failed
it on the scan enable tree (run 35, in the record of runs 35 to 37). At 850 MHz the
placement misses by 8.1 ps on the estimates (run 30: +38.7 ps), because the
gates' enables are timed there against ideal clocks. After the tree the worst
setup is +59.0 ps (run 30: +34.8 ps), and after routing +19.7 ps in the layout
tool (run 30: +37.2 ps), on the port path from ``wr_ready`` to the drain's
skid data, through the two hold buffers that hold on that input needs::

    wr_ready (in)                          916.5
    port_in1178/Y (BUFx6f_ASAP7_75t_SL)    942.5
    hold10930/Y (BUFx2_ASAP7_75t_R)        978.0
    hold10500/Y (BUFx2_ASAP7_75t_R)       1086.9
    rebuffer6642/Y (BUFx4_ASAP7_75t_R)    1183.8  fanout 25
    u_drain.skid_data[235]$_DFFE_PP_/D    1326.9  slack +19.7

No macro is on that path. The release runs give the sign-off figures of
these layouts: run 36 for the 1 GHz grade, whose final DEF is this run's,
and run 37 for the 850 MHz grade, whose final stage also repairs the scan
enable tree.
