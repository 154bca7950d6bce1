.. ----------------------------------------------------------------------------
.. 38_skid_enables.rst  Drain skid data loaded without wr_ready
.. ----------------------------------------------------------------------------

Run 38: drain skid data loaded without wr_ready
===============================================

1 Cause
-------

Release 3.0 left the 850 MHz grade at +13.0 ps of setup at sign-off (run 37)
on the write stream's ready input. In the drain, ``output_free`` (``wr_valid``
low or ``wr_ready`` high) steered the load enables of both the output
register and the skid register, each 321 bits of data, mask, address and
last flag, so one input pin reached about 580 enables. With the hold buffers
that the input needs, the path of run 34 was::

    wr_ready (in)                          916.5
    port_in1178/Y (BUFx6f_ASAP7_75t_SL)    942.5
    hold10930/Y (BUFx2_ASAP7_75t_R)        978.0
    hold10500/Y (BUFx2_ASAP7_75t_R)       1086.9
    rebuffer6642/Y (BUFx4_ASAP7_75t_R)    1183.8  fanout 25
    u_drain.skid_data[235]$_DFFE_PP_/D    1326.9  slack +19.7

2 Fix
-----

The skid data, mask, address and last flag now load on every emit while
``wr_valid`` is high, whether or not the fabric takes the beat in that cycle.
Only the skid valid bit still looks at ``wr_ready``. The skid is read only
while its valid bit is set, which happens only on an emit with the output
held, so the beat that it holds is the same as before. An emit with
``wr_valid`` low goes straight to the output register, which is why the skid
does not load then. The port behaviour is unchanged cycle by cycle, and
``emit`` and the select between skid and beat (``skid_valid``) were already
registered state only.

The output register keeps ``wr_ready`` on its enables. It must hold its beat
while ``wr_valid`` is high and ``wr_ready`` low, and it must take the next
beat in the cycle in which the current one is taken, or the stream loses a
cycle a beat. Both follow from the same registered state, so every output
flop depends on ``wr_ready``. Removing that would need a register on
``wr_ready`` with a third buffer entry, or pins driven through a multiplexer,
and either changes the interface timing.

The new netlist moved the 1 GHz placement, and its clock tree stage stopped
because the second byte buffer bank had no register leaf within the 80 um
feed reach of its macro clock gate (the nearest lay 80.6 um away). Such a
gate is now fed from its nearest leaf, with a note in the log. Every 850 MHz
gate still finds a leaf in reach, and the 850 MHz final DEF was rebuilt with
the changed stage and came out identical (SHA-256 ``edd0079109f3...``).

3 Results
---------

The bench, coverage and mutants of both configurations, the bound
assertions, the macro duty count and the four-state run on the RTL passed.
Equivalence of the placed netlist passed in both grades. The figures of the
sign-off command's slack and power checks are listed below against release
3.0. Setup is at SS and hold at FF, in func and mbist.

======================== ============ ============ ============ ============
Figure                   850 MHz      850 MHz      1 GHz        1 GHz
                         run 37       run 38       run 36       run 38
======================== ============ ============ ============ ============
Cells at synthesis       63,575       62,780       63,414       63,666
Setup slack              +13.0 ps     +61.0 ps     +40.7 ps     +30.1 ps
Worst ``wr_ready`` path  +13.0 ps     +98.0 ps     not listed   +65.0 ps
Hold slack               +10.4 ps     +4.5 ps      +9.1 ps      +5.8 ps
Power, workload at TT    68.43 mW     68.22 mW     71.71 mW     not run
Lines, branches covered  99.9, 99.7%  99.9, 99.7%  99.9, 99.7%  99.9, 99.7%
Mutants caught           28/30, 19/20 28/30, 19/20 28/30, 19/20 28/30, 19/20
======================== ============ ============ ============ ============

At 850 MHz the ``wr_ready`` paths now end at the output register and are no
longer among the worst. The layout tool times the worst of them at +79.2 ps,
without hold buffers::

    wr_ready (in)                          934.5
    port_in1156/Y (BUFx3_ASAP7_75t_SL)     956.8
    remap8195/Y (OR2x6_ASAP7_75t_SL)       986.0
    rebuffer6625/Y (BUFx4f_ASAP7_75t_L)   1136.4  fanout 23
    u_drain.wr_data[57]$_DFFE_PP_/D       1277.2  slack +79.2

The worst setup paths of both grades are logic paths of the drain's ring
arithmetic and the type table address, which the change does not touch.
At sign-off they are::

    850 MHz  u_reg_file.dest_size[0]  to u_drain.emit_offset[30]    +61.0 ps
    850 MHz  u_arena.message_take[0]  to u_drain.ring_space[26]     +64.4 ps
    1 GHz    u_drain.ring_offset[0]   to u_drain.ring_offset[30]    +30.1 ps
    1 GHz    u_ingress.window0_last   to u_type_table addr_in[5]    +30.7 ps

The 1 GHz grade lost 10.6 ps of setup against run 36 on the ring offset's
modulo add (26 gates, about 800 ps of logic) in a new placement, and both
grades lost 4 to 6 ps of hold on ingress inputs into their port and skid
registers (``in_data[254]`` to ``u_ingress.skid_data[254]`` at 850 MHz).
The layout tool's own extraction gives +12.1 ps of hold on those layouts, so
the hold repair's 10 ps margin is partly spent in the sign-off extraction.

4 Not run
---------

Only the checks named above were run. The full sign-off, the release bars
and the project's checks on the final netlists (scan shift, four-state,
memory test, floorplan, SLVT share and port register clocks) were not run on
these layouts, and neither were the electrical, clock, DRC, LVS and drop
checks. The power of the 1 GHz layout was not measured.
