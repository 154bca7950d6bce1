.. ----------------------------------------------------------------------------
.. 72_register_access_repairs.rst  Register access and exception repairs
.. ----------------------------------------------------------------------------

Run 72: register access across resets, DEST_SIZE alone and the select exception
================================================================================

Four faults of the RTL of commit 1bfa6c8 were repaired in 5b2b85a (three
RTL faults and their bench) and e7228f8 (the memory test select exception).
The new register access bench (``tb/dser_access_tb.sv``) was run on the RTL
of 1bfa6c8 from a second checkout and on the repaired RTL, at 850 MHz and
1 GHz and at both lane counts, with ``scripts/access_sim.sh``.

1. Register request waiting through rst_n
-----------------------------------------

A register request that waited through ``rst_n`` could be served in the
first core cycle after the reset pipeline released, while ``arena_empty``
still held its reset value of 0. Every unit leaves reset on the same edge,
and the writer computes ``arena_empty`` first at the edge after, so
``STATUS`` read 0x0B and the refusal rules (``ring_locked``,
``start_allowed``) refused ``DEST_SIZE`` and ``DEST_BASE`` writes and a
memory test start.

    ERROR 618.970 ns [core_reset_wait] STATUS read with rst_n at cycle 1: STATUS read 0000000b, expected 0000000f
    ERROR 3468.970 ns [core_reset_wait] DEST_SIZE write with rst_n at cycle 0, ERROR: register 0003 read 00000002, expected 00000000
    core_reset_wait: 44 cases, 22 failed

``arena_empty`` now resets to 1, the value of an empty arena. The other status
and refusal inputs of the register file were read for the same lag:
``decoder_idle`` and ``ingress_empty`` reset to 1, ``completion_empty`` is
combinational, and the memory test, ring and counter inputs reset to the
values that they compute from the reset state, so none of them lags.

2. Space return held through reg_rst_n
--------------------------------------

The core side of the crossing cleared its issued and acknowledge state on
the synchronized ``reg_rst_n``, so it forgot a request that it had already
served, and the request held on the port was served a second time. With the
ring at 1 MiB and 600 KiB handed out, a ``DEST_RETURN`` of 1,024 bytes held
through a 4-cycle ``reg_rst_n`` at each ``clk`` edge up to the taking of
``reg_ack`` (four phases of the two clocks) took effect twice at 80 of 114
points.

    ERROR 56198.970 ns [reg_reset_hold] held DEST_RETURN write, phase 0.147 ns, reg_rst_n at clk edge 9: space 442368 became 444416, expected 443392
    held DEST_RETURN write: 4 phases, 114 sweep points (25 to 30 a phase), 80 failed, taken effect 0 times at 0, once at 34, twice at 80

The crossing now has a delivery phase. The request stays raised through the
``reg_ack`` cycle, and at the edge that ends ``reg_ack``, where the requester
takes it, the register side raises ``delivered`` if ``reg_reset_n`` is high.
``reg_ack`` reaches the port only while ``reg_reset_n`` is high, so the
register side and the requester agree on delivery. The core side synchronizes
``delivered`` and keeps a served request as undelivered until it sees it,
through a port reset. A request is taken into the core-side copies and
compared with the request before it, and in the next cycle one equal to a
served and undelivered request is acknowledged without a second service.
The copies load only when a request is taken and never during ``reg_rst_n``.

The first version raised ``delivered`` whenever ``reg_ack`` ended. The port's
reset register follows ``reg_reset_n`` one edge late, so with the reset
asserted while ``reg_ack`` was high the requester saw no acknowledge while
the core side saw a delivery, and the held return was added twice at 17 of
119 points (850 MHz) and 5 of 39 (1 GHz). Reading ``reg_reset_n`` at that
edge closed them.

An independent review of the repaired crossing then broke it (Design
Review, finding R11). A ``STATUS`` read served and given up at a first
``reg_rst_n`` left its undelivered record, and a different request taken in
the cycle in which a second ``reg_rst_n`` reached the core side loaded the
copies but was dropped before its issue. Held through the second reset, it
equalled the copies and the record, and was acknowledged without service.

    ERROR ... CTRL write after a given-up STATUS read, first reg_rst_n at reg_clk edge 6 with reg_ack high, second request at phase 0.070 ns, second reg_rst_n 14.421 ns after it, CTRL: register 0001 read 00000000, expected 00000004
    double_reset: 2136 points, 71 failed, given-up write taken at 288 of 539

In 693e919 the core side takes no request while in reset, and a taken request
that differs from the copies ends the record whether or not it is issued.
The same commit sets ``delivered`` one edge after the end of ``reg_ack`` from
the reset register, since the sign-off crossings check failed the first
version's flop, which read the reset synchronizer's output as data (run 73).
The ``double_reset`` run then passed at 2,170 points at 850 MHz (two and
three lanes) and 714 at 1 GHz.

The requester's part is in Interface section 5 and Block Specification
section 6.2. It holds the request open at the assertion, or presents it
again unchanged as its first request, and the request then takes effect
exactly once. A request given up may or may not have taken effect, so a
write whose second service would differ from the first is never given up.
The locked bench gives up its open request at ``reg_rst_n`` and presents a
different one next, which is served, as before.

3. DEST_SIZE written alone
--------------------------

The drain formed each beat address from the base held at the last
``DEST_BASE`` write and an offset wrapped by one subtraction of the current
size, and neither the offset nor the space changed with the size. After 150
messages of 320 bytes (offset 0xBB80) and a ``DEST_SIZE`` write of 0x8020
alone, the next message went past the ring's end.

    ERROR 28538.970 ns [size_alone] STATUS 0000008f after DEST_SIZE alone, ring_set must be 0
    ERROR 28578.970 ns [size_alone] space after DEST_SIZE alone: register 000a read 00014480, expected 00000000
    ERROR 28797.012 ns [size_alone] write beat to 0040bb80 outside the ring 00400000 to 00408020

A served ``DEST_SIZE`` write now leaves the ring unset, with the space at 0,
until the next ``DEST_BASE`` write, which sets the offset to 0 and the space
to the new size (Block Specification, section 3.10).

4. Memory test select exception
-------------------------------

The two-cycle exception of the memory test select took its sinks from
``*.u_clock_gate.u_cell/ENA``, which also matched the controller's own gate
``u_mbist.u_clock_gate``. After the start pulse only ``running`` holds that
gate open, so its enable must settle in one period. The mbist and merged
constraints now name the macros' gates by their SRAM wrappers. The timing of
the controller's gate enable on the new layouts is in run 73.

Results
-------

The bench runs on each RTL are listed below (850 MHz, two lanes; 1 GHz and
three lanes gave the same outcome).

====================  =============================  ===========================
Run                   RTL before the repair          Repaired RTL (693e919)
====================  =============================  ===========================
``core_reset_wait``   22 of 44 cases failed          44 cases, 0 failed
``reg_reset_hold``    80 of 114 points twice         119 points, each once
``size_alone``        beats to 0x0040_BB80           3,700 beats, 0 outside
``double_reset``      71 of 2,136 points (5b2b85a)   2,170 points, 0 failed
====================  =============================  ===========================

The first three failed on the RTL of 1bfa6c8. On the repaired RTL of
693e919 the locked bench (14 of 14 items), the lockstep against release 4.0
with the same three repairs applied to its copy (23 of 23 runs of 7 benches,
1,920,502 cycles, no mismatch), the four-state run and the access bench at
both grades and lane counts passed. The bound checks, memory test runs,
release bench, coverage and mutants passed on 5b2b85a and again within
run 75. ``make access-sim-bad`` puts the old ``arena_empty`` reset back and
fails, as it must.

Not covered: an identical write presented again, as a new request, after a
completed one and a ``reg_rst_n`` that asserts in the same ``reg_clk`` cycle
is not run. The access bench runs on the RTL only, not on a netlist.
