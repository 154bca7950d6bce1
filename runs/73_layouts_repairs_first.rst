.. ----------------------------------------------------------------------------
.. 73_layouts_repairs_first.rst  First layouts of the repaired RTL
.. ----------------------------------------------------------------------------

Run 73: first layouts of the repaired RTL
=========================================

A clean checkout of commit eb1da8c (the three RTL repairs of run 72 and the
select exception) ran ``make signoff LEVEL=NAME SIGNOFF_ARGS=--record`` for
``dser`` and ``dser3`` side by side. Both failed, and neither was taken.

    SIGNOFF FAIL dser (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF FAIL from the command, 8 of 9 own checks passed, failed: final-floorplan-check
    SIGNOFF FAIL dser3 (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff: SIGNOFF FAIL from the command, 9 of 9 own checks passed

Crossings
---------

    reg_rst_n to u_reg_port.delivered: stage 1 of 2 (u_reg_port.delivered) must feed one flip-flop of its own clock and nothing else, and feeds u_reg_port.delivered, u_reg_port.request, u_reg_port.u_delivered_sync.first

The delivery flop read ``reg_reset_n``, the output of the register port's
reset synchronizer, as data. The raw ``reg_rst_n`` reaches that output through
the synchronizer's asynchronous clear, so the check took ``delivered`` for the
first stage of a reset synchronizer with other loads. In 693e919 the flop
that marks the end of ``reg_ack`` sets ``delivered`` one edge later, and the
reset register, which follows ``reg_reset_n`` one edge late, then decides as
before. The raw reset reaches the crossing only through the reset register.

Macro facing, two lanes
-----------------------

    macros R0 or MY facing logic       15 of 16                     u_descriptor_l0w1.u_macro pins west, logic east MISS

Of the cells level with lane 0 way 1, 42 lay east of it and 9 west. 41 of
them were repair buffers (``rebuffer*``) that drive the table write data of
all four descriptor banks and the type table from around x 135 um. The
crossing's core-side copies now also feed the compare with the port's
registers, which stand by the register port, and the copies drive that write
data, so its tree started further east than before. The 1 GHz grade met the
same fault earlier and gives each macro on such a net a buffer of its own in
its pin channel. c292ee0 does so at 850 MHz too, for both levels.

Figures
-------

The figures of the two layouts are listed below, beside the first 5.0 layouts
(run 70, commit 0ef5a80).

========================  ===================  ===================
Figure                    ``dser``             ``dser3``
========================  ===================  ===================
setup at SS               +50.8 ps (+61.4)     +40.2 ps (+71.3)
hold at FF                +6.1 ps (+9.8)       +11.8 ps (+11.6)
workload power at TT      61.39 mW (62.20)     68.65 mW (69.90)
cells synthesized         55,297               70,828
port register clocks      12.4 ps              10.2 ps
========================  ===================  ===================

The worst setup path of ``dser3`` is ``wr_ready`` into the drain's output
register (``u_drain.wr_data[193]``), the class of near-critical endpoints of
runs 49 and 52, which each layout draws anew.

The select's own path into the controller's clock gate enable in mbist, read
by the mbist timing report on the ``dser`` layout, now ends on the next edge
at 1,176 ps, one period, with +649.2 ps (layout tool).
