============================
Dunbarton-DSER Design Review
============================

1 Scope
=======

The block plan was reviewed before design work, together with the requirements
that it answers and the locked sign-off limits. The review worked concrete
cases through the plan, recomputed its budgets and recorded only faults that
could be shown with a failing case. Findings R1 to R17 come from the first
review of the plan. Findings S1 to S5 come from a second review of the plan
and are settled in Dunbarton-DSER Block Specification and Dunbarton-DSER
Interface.

The last column names the testbench run (``test=NAME``), the check or the
run record that covers each finding, and does not record its result. The
run records are kept in ``runs/``.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix or
the reason for none, and the covering run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A string whose first word is not a multiple of 4 writes banks 2 to 5,
       then 6, 7, 0 and 1. No half-row is then ever free, and the earlier
       message drains nothing during the copy. Back-to-back 1 KB strings
       settle near 16 bytes a cycle. Two slot writes a cycle leave a given
       half-row free in about a fifth of cycles, and scalar traffic backs up
       to about 1.6 fields a cycle.
     - serious
     - The drain reads each bank in any cycle that decode leaves it free, into
       a one-row staging register, and sends a half-row once its four words
       are in. Slot and presence writes pass through a queue for each bank,
       built with four entries because two slot writes to one bank in two
       cycles running stalled a lane with fewer.
     - test=workload, rates with the drain running. test=strings, a string
       whose first word is in bank 2.
   * - R2
     - With a 12 KB message held in the arena for ring space, a 6 KB message
       ran into its words and was ended as an overflow error.
     - serious
     - The allocator stalls the decoder, back to ``in_ready``, while undrained
       messages hold the space. Only a single region over the whole arena is
       an error (code 6).
     - test=backpressure, ``wr_ready`` low for 2,500 cycles with no message
       lost. test=errors, a region over 16 KB.
   * - R3
     - The start, end, byte count and type of a beat had no storage beside the
       256-bit buffer rows. One-beat messages back to back needed 1,920 bits
       that no memory held, and the decoder had no source for the root type.
     - serious
     - A message queue in flops holds the root type, end beat and last byte
       count of 16 messages, and ``in_ready`` is low while it is full.
     - test=backpressure, one-beat messages back to back and short last beats.
   * - R4
     - The throughput figures had no definition. The second lane stops at each
       frame end, which gives a 5-field message 1.67 fields a cycle, and LEN
       overhead puts a 100-byte string at 14 to 25 bytes a cycle. Counting
       from the first to the last decode gave a 2-field message zero cycles.
     - serious
     - Both figures are counted inclusively inside message bodies and inside
       strings, over a back-to-back workload larger than twice the arena with
       the drain running. Stalls inside count. Gaps between messages and LEN
       overhead are separate figures. The goals are unchanged.
     - test=workload, its figure lines.
   * - R5
     - With three lanes, three 15-byte fields from byte 31 reach byte 76, past
       the window. The recurrence needs three chained steps, and six
       descriptor banks need about 173 um of the 160 um upper leg.
     - serious
     - Two lanes are built. Three are taken only with a new window, floorplan
       and review, which the three-lane derivative has (section 9). A cell
       count far from the estimate corrects the planned size instead.
     - run 01 (first synthesis, 62,670 cells with two lanes). floorplan
       check.
   * - R6
     - The core raised its acknowledge and read data, and ``rst_n`` cleared
       both before ``reg_clk`` had taken the data, so ``reg_ack`` pulsed with
       ``reg_rdata`` of 0. With other timing the pulse was shorter than a
       ``reg_clk`` period and the request was served twice.
     - serious
     - Both sides of the crossing are reset only by ``reg_rst_n``, and
       ``rst_n`` only keeps the core from serving a request.
     - test=reset_core, ``rst_n`` in each cycle of a read and a write, each
       access served once and a served read returned with its data.
       test=reset_min.
   * - R7
     - The memory test controller was clock-gated by its run bit, which is
       itself reset. Its registers therefore got no edge during reset. A test
       select that powered up at 1 left all macros on the test path in func
       mode, and in four-state simulation the SRAM inputs and then ``wr_data``
       were unknown.
     - serious
     - The synchronized reset is ORed into each clock-gate enable.
     - four-state reset simulation with no control output unknown.
       test=reset_min from a random start. Netlist runs from random and
       all-ones starts in the sign-off's gate simulation (run 12).
   * - R8
     - A finished message waiting for ring space was overwritten by March C-
       and drained as zeros with a good completion. Table writes during the
       test were acknowledged and lost.
     - serious
     - The test starts only with ingress held off and the buffer, arena and
       completion queue empty. While it runs, table accesses, ``CTRL`` writes
       and a second start are refused with a status bit.
     - test=mbist, a start with a message waiting and refused accesses during
       the test.
   * - R9
     - An ``in_start`` inside a message made the new, good message be
       discarded too. An errored message left its written-word bits set, so
       the next message there drained stale words. The last word of a string
       carried the bytes after it. The pipelined reset left ``in_ready``,
       ``wr_valid`` and ``done_valid`` live for some cycles after ``rst_n``
       fell.
     - serious
     - The new ``in_start`` ends the old message with error 12 and starts the
       new one. Release clears the map bits. String tail bytes are written as
       zero. The port handshakes are gated by the asynchronously asserted
       reset.
     - test=errors, one case each, with a good message after each error.
       test=strings, tail bytes. test=reset_core, ports in the first cycle of
       reset.
   * - R10
     - The 90 ps allowed for a flop was optimistic for SDFH at the SS corner,
       which overstated the logic time of a stage and of the write stream.
     - minor
     - The stage and port budgets use the corrected flop time (Dunbarton-DSER
       Block Specification, section 10).
     - runs 07 and 12, stage and port slack.
   * - R11
     - The plan named the write stream as the densest edge, but the ingress
       edge is denser.
     - minor
     - Corrected. The ingress pins use M4 and M6.
     - floorplan check, pin sides.
   * - R12
     - A pop needed the parent's hash seed before its next field could be
       hashed, and the parent's presence read-back could come before the
       queued push write of the same word.
     - minor
     - The frame entry holds the seed, the read-back of a word still queued
       for writing waits until that write is made, and pops at one offset are
       taken one after another.
     - test=nested, and the read-back bench (test=chains).
   * - R13
     - Port registers include the scan chain heads and tails, which would have
       been spread over both legs.
     - minor
     - Each chain begins and ends next to its bottom-edge pins, on the port
       branch of the clock tree.
     - floorplan check (chain ends by their pins), runs 08 and 12 (port
       registers within 12 ps of the mean arrival).
   * - R14
     - Arena writes cross 105 to 260 um, not the 170 um assumed.
     - minor
     - The writes are registered near the decoder and again beside each bank
       pair.
     - runs 07 and 12, arena write paths.
   * - R15
     - The locked limits named the register port by a pattern that also
       matched ``reg_clk`` and ``reg_rst_n``, and set no ceiling on crossing
       bounds.
     - minor
     - The handshake and data ports are named one by one, and the crossing
       bound is capped at one core period.
     - early sign-off on the placed design (sdc check), run 12.
   * - R16
     - A hold false path between the two clocks in shift would have removed
       the hold check across the lockup latch.
     - minor
     - The two clocks are timed together in shift.
     - run 08 (hold in shift repaired), run 12 (hold in every mode).
   * - R17
     - The locked cell ceiling is twice the estimate, so a netlist well above
       the planned size would still pass the size check.
     - minor
     - Not changed. Synthesis settings alone move the count by about half. The
       planned size is held by the cell count of the first synthesis and by
       the outline, which is set from the measured area at RTL freeze.
     - run 01 (first cell count). The outline frozen at RTL freeze
       (Dunbarton-DSER Block Specification, section 9.1.1).
   * - S1
     - A nested or string length that runs past ``in_end`` hangs the decoder
       or consumes the next message.
     - serious
     - Each field, skip and copy is also bounded by the message end once it is
       known, and an ``in_end`` before an open frame or field ends is error 4
       (Dunbarton-DSER Block Specification, section 5).
     - test=errors, lengths past the message end and cut fields.
   * - S2
     - Ingress beats are accepted and lost while the memory test runs.
     - serious
     - ``in_ready`` is low while ``CTRL.enable`` is clear, and the test starts
       only with the skid buffer, byte buffer and message queue empty
       (Dunbarton-DSER Interface, sections 2.1 and 3.1).
     - test=mbist, a beat held at ingress during the test.
   * - S3
     - ``reg_rst_n`` asserting asynchronously into the crossing flops of the
       running core can corrupt a write.
     - serious
     - The core side synchronizes both the assertion and the release of
       ``reg_rst_n`` through two ``clk`` flops, and the held address and data
       are not reset, so a write completes whole or not at all (Dunbarton-DSER
       Block Specification, section 6.2).
     - test=reset_reg, a table write cut by ``reg_rst_n`` in each cycle.
       test=reset_min, both resets in each cycle of a register transfer.
   * - S4
     - The destination ring state after ``rst_n`` alone is undefined, and a
       held space return corrupts it.
     - serious
     - ``rst_n`` clears ``CTRL.enable``, the destination base and the ring
       state. Space returns are refused until ``DEST_BASE`` is written again,
       and the scheduler must be done with the old objects first
       (Dunbarton-DSER Block Specification, section 6.1).
     - test=reset_core, a space return refused after ``rst_n``.
   * - S5
     - Tags of six to ten bytes break the 15-byte bound on a field.
     - serious
     - Error 3 for a tag over 5 bytes or with a value of 2^32 or more, flagged
       in the precomputed lengths (Dunbarton-DSER Block Specification, section
       5).
     - test=errors, a six-byte tag and a tag value of 2^32.

3 Review of the implementation
==============================

The landed design was read again after its first full pass, from the RTL,
the constraints and the layout scripts, without running anything. The
findings F1 to F5 are listed below in the same form as section 2, with the
test, assertion or run that was added for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - The port buffers and the scan enable tree were built by the ECO on the
       routed database. Run 11 added 242 port buffers there and repaired the
       ``scan_en`` slew there, after placement, hold repair, the clock tree
       and routing had been done without them.
     - serious
     - Every port whose net reaches logic gets its buffer before global
       placement, and each scan input when the chains are stitched. Placement
       repair runs with ``scan_en`` and ``test_mode`` free, so their trees and
       the reset trees are built there. The ECO repairs only the last misses
       on extracted wires and reports what it changed.
     - Runs 14 and 17 (718 port buffers before placement; in run 17 the
       final ECO changed no cell, while the shift hold repair on the routed
       database added 1,096 hold buffers, listed as a weakness). Run 17,
       slack and electrical.
   * - F2
     - The memory test select (``u_mbist.running``) drives the multiplexers in
       front of all 16 macros and had no timed path in any mode: the mode
       files hold it by case analysis and the layout constraints made it a
       false path. A slow select at the start of a test would block the
       first March write to a macro and report a false fail.
     - serious
     - No macro is enabled on either side of its multiplexer at the first
       edge after the select changes, so the layout times the select as a
       two-cycle path (setup 2, hold 1). The rule is stated in Dunbarton-DSER
       Block Specification, section 7.
     - Select checker bound into every SRAM wrapper, in the assertion run
       over every bench run (38 changes in test=mbist, 2 in test=tables).
       test=mbist on the routed netlist (run 20).
   * - F3
     - The router left 324 markers at the 162 pins on the notch edges (runs
       03, 09 and 11), which the chip level reads in the routed database,
       although the sign-off routing check passed.
     - minor
     - Not fixed. The router blocks the area outside a polygon die on every
       layer, and each notch pin ends on that boundary. A check-only pass gave
       324 markers with the L-shaped die and none with its bounding box, so the
       object is the router's model of the outline and not a blockage of the
       flow. The pins stay on their edges, and the item is listed as open.
     - Run 14, the router's check-only passes. The sign-off routing check
       passes.
   * - F4
     - The cell count (63,030 at freeze against the estimate of 50,000) was
       explained by the written-word map and the bank queues, but nothing
       gave the reason that fixes the lane count.
     - minor
     - Each lane reads its own 512-entry descriptor copy in two 256x64
       macros, so only two lanes keep the specified 16 macros. Stated in
       Dunbarton-DSER Block Specification, section 1.
     - Run 01 (first synthesis).
   * - F5
     - Three mutants survived and were argued unreachable without a test.
     - minor
     - A directed case was tried for each, and none reaches the ports under
       legal use. Each survivor has an equivalence argument from a design
       invariant, and the invariant is asserted in every run (Testbench,
       section 6).
     - Answer, position and ring base checkers in the assertion run, each
       seen failing on a broken copy of the RTL.

4 Review of release 1.0
=======================

Release 1.0 was read again as a block hand-off, from the constraints, the
layout scripts and the run records of its closing run. The findings G1 to G3
are listed below in the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The memory test select was timed as a two-cycle path in synthesis and
       layout, but the sign-off mode files, and the hand-off SDC views written
       from them, held it by case analysis (0 in func, 1 in mbist). Neither
       sign-off nor a chip team timing the views ever timed the select, which
       switches at speed when a test starts and ends.
     - serious
     - The mbist constraints leave the select free and give its paths into
       the macro pins the layout's rule (setup 2, hold 1), resting on the
       rule of Dunbarton-DSER Block Specification, section 7, and on the
       select assertion. Its other paths keep one cycle, in the layout too.
       Func keeps the case analysis.
     - Run 23, mbist timing at sign-off and the select's paths in the mbist
       timing report of the final layout. The mbist SDC view. Select checker
       in the assertion run.
   * - G2
     - The shift hold repair on the routed database inserted 1,096 hold
       buffers and resized 146 cells in run 17, so shift hold was first
       repaired after detailed routing, as an ECO on routed wires.
     - minor
     - The route stage times scan shift beside the merged modes at FF and
       repairs hold there at the ECOs' 12 ps margin, and the ECOs on
       extracted wires repair only the ends under their margin, without the
       routed repair's padding of ends that meet it narrowly.
     - Runs 22 and 23, hold buffers by stage.
   * - G3
     - The README named release 1.0 by a tag that the landed repository does
       not hold, so the release could not be found from it.
     - minor
     - The README keeps a releases table that names each release by its
       commit, with its date, both verdict lines and its run record.
     - README, section Releases.


5 Review of release 2.0
=======================

Release 2.0 was read again as a hand-off of both speed grades, from the run
records of its closing runs and the sign-off bench. The finding H1 is listed
below in the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - Test ``reset_reg`` at a core period of 1.000 ns failed first at
       20,321.370 ns with "reg_ack live in register port reset", on the RTL
       and on both gate-level netlists of the 1 GHz grade, and so did the
       coverage run, the mutant run and the assertion run that replay it. The
       test drops ``reg_rst_n`` a whole number of core periods after a
       register access, which at 1.000 ns falls on a falling ``reg_clk``
       edge. The bench's checker on that edge read ``reg_ack`` in the same
       time step as the test's drive, before the asynchronous clear of the
       port reset had acted. The same run passed at 1.001, 1.02, 1.1 and
       1.176 ns.
     - serious
     - The sign-off bench was mended: when the checker sees ``reg_rst_n``
       low at a falling ``reg_clk`` edge, it reads ``reg_ack`` 0.05 ns later,
       the settling time that the checks at a reset's assertion already
       allow (Testbench, section 1). The test drops the reset at the same
       times as before. The block and the layouts are unchanged.
     - The bench at 1.000 ns (1 GHz grade) and at 1.176 ns (850 MHz grade),
       in every sign-off run of release 2.1. The planted fault
       ``reg_ack_in_reset``, which raises ``reg_ack`` one ``reg_clk`` edge
       into a port reset and must fail the bench, in the faults check of
       both grades.

6 Review of the macro clock gates
=================================

The clock gate on each macro changes the clock plan of Dunbarton-DSER Block
Specification, section 10.1, so it was read again from the RTL, the
constraints and the layout scripts, and worked through the first trial
layouts of run 34. The findings J1 and J2 are listed below in the same form
as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - J1
     - The wrapper's clock gate is the kit's smallest (``ICGx1``), which
       took the place of a four-times leaf buffer at each macro clock pin.
       In the first 1 GHz trial it gave the pin a slew of 290 ps and 225 ps
       of delay, and setup after the clock tree fell to -81 ps on the reads
       of the descriptor banks.
     - serious
     - The layout swaps each macro's gate for the kit's strongest
       (``ICGx8DC``) when it places the gate beside the clock pin. The RTL
       keeps the wrapper of every clock gate.
     - Run 34, the 1 GHz trials. The macro gate table of the clock report
       (``make clocks``) in every run.
   * - J2
     - Fed from the register leaf nearest to it, the gate of the first byte
       buffer bank put its macro 48 ps ahead of the registers that launch
       into its pins, while the other macros stood within 20 ps of theirs.
     - minor
     - The gate is fed from the leaf, within 80 um, whose registers are
       clocked closest to the mean arrival at the macro's own registers,
       counting 0.3 ps for each um of feed wire.
     - Run 34. The macro gate table of the clock report.

7 Review of release 3.0 as a hand-off
=====================================

Release 3.0 was read again as a block that a chip team takes to tape-out,
from its layout, its clock and scan reports and the sign-off figures of runs
36 and 37. The findings K1 to K3 are listed below in the same form as
section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - Neither grade's layout holds a spare cell. A fix found after the
       masks are made could then only be made on every layer, base layers
       included.
     - serious
     - Spare clusters are placed over the standard-cell area of both legs
       after global placement and kept through the flow, as Dunbarton-DSER
       ECO Plan describes. A scripted metal-only round takes spares into
       use and reroutes only the nets that it touches.
     - The spare check (``make final-spares-check``) in every sign-off run.
       Run 40, runs 42 and 43 (release 3.1), and run 44, the trial round
       under the frozen check.
   * - K2
     - In the 850 MHz grade setup fell from +44.0 ps (run 30) to +13.0 ps
       (run 37). The worst path is the ``wr_ready`` input, through two hold
       buffers and a fanout of 25, into ``u_drain.skid_data[235]``. The term
       ``output_free = !wr_valid || wr_ready`` steered the load enables of
       the 256-bit output and skid registers, so one port input drove about
       580 enables.
     - minor
     - The skid register loads from registered state alone, and only its
       valid bit reads ``wr_ready``. The output register still holds while
       the port stalls, so its enables keep ``wr_ready``.
     - Run 38. Runs 42 and 43.
   * - K3
     - Shift hold between scan neighbours behind two different clock gates
       of the aligner was still repaired on the routed database, with 21
       buffers in run 37 and 4 in run 36.
     - minor
     - The chains take the registers of each clock gate together, in one
       leg and within 10 flops of balance. The routed shift ECO stays in
       place as the catch. No synchronizer's first stage may drive the
       lockup latch, which the new order at first allowed at 1 GHz (run 41).
     - Run 39. Runs 41, 42 and 43.

8 Review of the change of release 3.2
=====================================

The change of release 3.2 (``CTRL[2]`` ``enum_kind``, which lets descriptor
kind 6 decode as an enum, made by metal only on the release 3.1 layouts) was
reviewed from the requirements, the plan of the change and the project as
released at release 3.1, by one reviewer who had no part in that plan. The
findings E1 to E8 are listed below in the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The faults check could not pass under the ECO configurations. The
       fault of the ``reg_ack`` reset checker (``reg_ack_in_reset``) is
       planted in ``rtl/dser.sv``, while the ECO configurations read the
       changed copy of the RTL, so the bench would run a copy without the
       fault and pass.
     - serious
     - The fault entry of each ECO configuration makes the changed copy
       again with ``make eco-rtl`` after the fault is planted in ``rtl/``,
       so the copy carries the fault.
     - The faults check of ``signoff/dser_eco.toml`` and
       ``signoff/dser_1ghz_eco.toml``.
   * - E2
     - A stop with ``CTRL`` = 0 clears ``enum_kind`` while the messages
       already accepted are still decoded, so every enum field in them gives
       error 7. The table load procedure's restart with ``CTRL`` = 1 then
       leaves enum decoding off.
     - serious
     - Every ``CTRL`` write that loads ``enable`` carries bit 2 as it stands
       (stop with 0x4, start with 0x5). Dunbarton-DSER Interface, section 5,
       gives what a stop with 0x0 does to the messages already accepted, and
       the table load procedure (Dunbarton-DSER Integration Notes, section
       6.2)
       carries the bit.
     - ``tb/dser_enum_tb.sv``, a stop with 0x4 while enum messages are
       queued and the restart with 0x5. The Interface and the table load
       procedure.
   * - E3
     - The bad cases of the metal-only round need the final layout, which CI
       does not build. Asking for them in CI would either break the
       20-minute aim of a CI run or skip a step.
     - serious
     - The bad cases stay in ``make signoff``.
     - ``make signoff`` of release 3.2, which runs the round's bad cases.
   * - E4
     - The release 3.1 testbench runs only its own named tests and writes
       ``CTRL`` with 0 and 1 alone, so no new case set could set the bit.
       The release bars count no extra bench.
     - minor
     - The bit is tested by an extra bench of the same top
       (``dser_enum_tb``). A mutant in the new logic that only this bench
       catches is listed.
     - Mutants under both ECO configurations, with and without the release
       bars (``--release``). The mutants that only the new bench catches are
       listed in the README.
   * - E5
     - Kind 7 with the bit set was not in the test list. An RTL change that
       tells kind 6 by two of its three bits, and so also takes kind 7 as an
       enum, would pass every test and both equivalence checks, since these
       compare with the changed RTL.
     - minor
     - Kind 7 is sent on each wire type with the bit set and must give
       error 7.
     - ``tb/dser_enum_tb.sv``, kind 7 on wire types 0, 1, 2 and 5 with the
       bit set.
   * - E6
     - ``ID`` cannot carry a revision, because the release 3.1 testbench
       checks it as a whole word.
     - minor
     - ``ID`` is unchanged. Software tells release 3.2 apart by writing
       ``CTRL[2]`` and reading it back, since release 3.1 reads the bit as 0
       (Dunbarton-DSER Integration Notes, section 11.2).
     - ``tb/dser_enum_tb.sv``, the read-back of ``CTRL``.
   * - E7
     - The spare check holds every logic cell within 20 um of a spare of
       each kind. On the patched layout this fails as soon as the only cell
       of a kind in a cluster is taken into use.
     - minor
     - After the round, the reach of each kind is reported and every reach
       beyond the 20 um of Dunbarton-DSER ECO Plan, section 4, is listed. The
       base layout is still held to 20 um.
     - The spare check on the patched layout, which reports the reach per
       kind and lists what exceeds 20 um. The spare check of the base
       layout in every sign-off run.
   * - E8
     - The assertion run and the four-state simulation of the RTL read
       ``rtl/`` and the base design description, so under the ECO
       configurations they would pass on the released RTL.
     - minor
     - Under the ECO configurations both read the changed copy
       (``build/eco_rtl/rtl``) and its design description.
     - ``make signoff`` of release 3.2.

The gate patch plan of each grade (Dunbarton-DSER ECO Plan, section 10, with
the two patch files) was then reviewed by one reviewer who had no part in it
and was given only the requirements and that plan. The reviewer worked the
Boolean function of every lane patch, the register and the read-back over all
kinds, wire types and bit values and found no error in them. The findings
P1 to P6 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The spare check holds every spare input tied and every output open,
       and every logic cell within 20 um of a spare of each kind. On a
       patched layout the 22 (850 MHz) and 21 (1 GHz) spares in use break
       the first rule, and a cluster whose NAND2 pair is used leaves its
       neighbourhood beyond 20 um of a NAND2.
     - serious
     - The spare check of a patched layout takes the spares in use from the
       patch, holds every other spare tied and open, and reports the reach
       of each kind over the unused spares, listing what exceeds 20 um
       (finding E7).
     - The spare check of ``make signoff`` of release 3.2, and its bad case
       ``make spares-check-eco-bad``.
   * - P2
     - The plan named the wrong clusters and kinds as used up. At 850 MHz the
       AO22 of clusters 43, 44 and 45, the OA22 of 43 and 53, the NAND2 pair
       of 28, 43, 44 and 65 and the inverters of 44 are used up, at 1 GHz the
       AO22 of 45, the OA22 of 44, 50 and 52, the NAND2 pair of 28, 44, 50
       and 64 and the buffers of 28. No cluster loses its last flop.
     - minor
     - The plan lists these kinds (ECO Plan, section 10.3).
     - The spare check of the patched layouts, which reports the reach of
       each kind.
   * - P3
     - Closure of the 1 GHz lane 0 check was shown only at the round's own
       timing (+0.9 ps), which differs from the sign-off's by several ps,
       so setup at SS could be missed.
     - serious
     - The ECO configuration was run on the patched 1 GHz layout before the
       release: setup +11.1 ps, hold +10.9 ps, with every layout, timing and
       logic check passing (run 45).
     - Run 45 and the sign-off of release 3.2.
   * - P4
     - At 850 MHz the lane 1 term fed kind bit 1, the lane's latest bit
       (92.4 ps of margin), through three cells, and bit 2 (106.6 ps)
       straight into the AO22.
     - minor
     - The two bits are exchanged, which keeps the function. Setup through
       the lane 1 check at the round's timing rose from +10.5 ps to
       +12.0 ps.
     - The slack through the patched nets before and after (run 45) and
       the sign-off of release 3.2.
   * - P5
     - The comments of the 1 GHz lane 0 patch described the third attempt
       (a separate gate for the binding load), which missed setup, while the
       statements are the fourth. An edit to match the comments would have
       built the failing patch.
     - minor
     - The comments describe the patch as built.
     - Reading of ``eco/enum_kind_1ghz.patch``.
   * - P6
     - Every scan flop passes its ``QN`` on, so the new flop turns chain 15
       from an odd to an even number of inversions and moves every bit below
       it one shift later. The plan gave only the new order, and section 6
       still said that a used spare flop is not scanned.
     - minor
     - The plan states the inversion and the later shift (section 10.4),
       section 6 describes the stitch, and the scan shift simulation reads
       the order traced from the patched netlist, which sets the expected
       values of each chain.
     - The scan order trace and the scan shift simulation of ``make
       signoff`` of release 3.2.

The reviewer also named what the plan leaves to other checks: equivalence of
the patched netlists with the changed RTL (the kind of don't-care that the
850 MHz push select showed could sit elsewhere), the bench on the patched
netlists, hold on the new paths, and DRC and LVS of the rerouted nets. These
are covered by the equivalence, RTL, gate-level, hold, DRC and LVS checks of
the sign-off runs of release 3.2.

9 Review of release 4.0
=======================

Release 4.0 takes ``CTRL[2]`` ``enum_kind`` into the RTL, lays both two-lane
grades out again and adds the three-lane derivative ``dser3``. Its plan was
reviewed, together with the requirements, the locked limits of ``dser3`` and
the project as released at release 3.2, by one reviewer who had no part in
that plan. The plan was fixed before the design work. The findings D1 to D5
are listed below in the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - Two of the 18 macros could not report a fault. ``MBIST_FAIL`` was
       [15:0], the locked test list sweeps macros 0 to 15 and masks [15:0],
       and the fault order of the macro models gave the lane 2 descriptor
       macros no index. A stuck bit in ``u_descriptor_l2w1`` would only
       clear ``STATUS.mbist_pass``, and the mbist run of a bench copy that
       changed only ``ID`` would pass without faulting either macro.
     - serious
     - With three lanes ``MBIST_FAIL`` is [17:0], bits 16 and 17 for
       ``u_descriptor_l2w0`` and ``u_descriptor_l2w1`` (Dunbarton-DSER
       Block Specification, section 8), and the fault order of the macro
       models takes both. The ``dser3`` bench is a copy of the locked top
       and test list that differs from them only in ``ID``, the sweep's
       macro count (18) and the fail masks.
     - test=mbist of the ``dser3`` bench, with a fault in each of the 18
       macros, on the RTL (bench check) and on the synthesized and routed
       netlists (gatesim check, run 63); the memory test bench on the RTL
       and the synthesized netlist, 19 runs; ``make copy-check`` and
       ``make copy-check-bad`` in CI.
   * - D2
     - The upper leg could not hold the macro row that the plan counted. A
       descriptor pair with its 14 um pin channel is 47.44 um wide, not
       about 39 um, so byte buffer bank 1, three pairs and the type table
       need about 198 um of the leg's 176 um, and two rows of banks need
       86 um of its 83 um height.
     - serious
     - Two pairs and the type table stand on the top edge, the third pair
       under the first and the decoder east of it (Dunbarton-DSER Block
       Specification, section 9.4). The aligner's area and the route of the
       window past the third pair are checked on a placement before the
       outline is set.
     - the floorplan review of ``dser3`` below (R1 to R7), and its first
       placements (runs 61 and 62, ``make LEVEL=dser3 floorplan-review``).
   * - D3
     - Three workload fields average about 24 bytes, not 20, and 5 of the
       1,056 three-field cycles of the workload take 33 bytes. After a
       one-beat advance the position can therefore lie past byte 31, which
       the window rule of the plan did not allow for.
     - minor
     - The position may run to byte 63 of the 96-byte window, and a lane
       whose field would end past byte 95 waits for the next cycle
       (Dunbarton-DSER Block Specification, section 2.2).
     - test=workload of ``dser3``, 3,072 fields over 1,056 cycles, every
       64-field message in 22 cycles (bench check); the window bench
       (``tb/dser_window_tb.sv``), whose directed run has three 11-byte
       fields from byte 31, and its random run at both lane counts.
   * - D4
     - While the drain catches up after a record message, the arena banks
       are busy in about 87.5% of cycles, not 75%. In the shuffled scalar
       messages three slot writes fall on one bank in 5 cycles, while the
       writer takes at most two writes for a bank in a cycle.
     - minor
     - The write steering and the bank queue depth are set from a bank
       conflict count over the workload with the drain running.
     - the bank conflict count (``scripts/bank_conflicts.py``: no hold
       cycle at six entries, 6 at four); the field rate goal of ``dser3`` in
       test=workload (0.970 a lane, so no hold cycle) and test=backpressure
       of ``dser3`` (bench check).
   * - D5
     - The plan called the enum bench locked, and its kind cases sit only
       in lanes 0 and 1.
     - minor
     - The enum bench stays the project's own. It reads the lane count
       from ``ID`` and places its kind cases in every lane.
     - the enum bench's three runs with three lanes (CI and the
       configuration of ``dser3``), kind 6 rejected and accepted in lane 2.

The floorplan of ``dser3`` (Dunbarton-DSER Three-Lane Floorplan, run 61) was
reviewed before its first layout by one reviewer who had no part in it and
was given only the requirements and that floorplan with its placement
picture. The findings R1 to R7 are listed below. Figures marked as read from
the picture were counted from its pixels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The distance from each descriptor channel to the decoder was taken to
       a box that also covered lane 2's pair, which gave 1.0 um for lane 0.
       The nearest decoder register was about 37 um from lane 0's channel
       (picture), against the plan's 20 um.
     - serious
     - The distance is measured to the nearest decoder register and to the
       registers that the read data reaches. Lane 0 has 25.5 um, over the
       plan's 20 um, with +29.7 ps on its read data. A 12 um band of rows
       between lanes 0 and 2 was tried and taken back, since every figure
       grew worse (lane 1 read data -18.4 ps).
     - runs 62 and 63; listed as open in the README.
   * - R2
     - Seventeen chains of about 450 flops cannot fit above the notch's
       line, where about 20% of the cell area stands.
     - serious
     - The legs are the two rectangles of the L, which share the corner
       square, as in the two-lane block, and the floorplan check holds
       every flop of a chain inside its leg. No change.
     - floorplan check of ``dser3``, chains and legs.
   * - R3
     - The aligner's remaining area was counted after a third of its
       registers had left its zone.
     - minor
     - The aligner's own cells and the cells it shares are counted against
       the zone: 69.7% of its rows at most. No region was added.
     - run 62, Three-Lane Floorplan section 4.
   * - R4
     - The route of the window past the third pair was not shown, and the
       full M7 cells of the global route under the pair were not traced.
     - minor
     - The route is judged at two cuts, with the nets and tracks across
       each (63.3% and 33.1% of the tracks), and the band's full cells
       against the die's.
     - run 62, Three-Lane Floorplan section 5.
   * - R5
     - ``rst_n`` to ``wr_valid`` was accepted at -46.7 ps at placement.
     - minor
     - It lies within the 5% of the period to which placement is held, and
       has +80.1 ps after the tree. ``rst_n`` stays on the bottom edge,
       where the specification places it.
     - run 62; slack check of ``dser3`` (run 63).
   * - R6
     - The placed hold figure had no source.
     - minor
     - It is read with ideal clocks at placement, and +10.0 ps after the
       tree is given beside it.
     - run 62.
   * - R7
     - The starting utilization is 53.50% with the spares, which the outline
       derivation leaves out.
     - minor
     - The outline is set from the netlist's cells and macros, as for the
       two-lane block, whose spares also came after the floorplan (53.55%).
       53.50% is within 53% +- 1. No change.
     - floorplan check of ``dser3``, starting utilization.

10 Review of release 5.0
========================

Release 5.0 takes standard-cell area out of the same function at every level
and gives each level a smaller outline (Dunbarton-DSER Block Specification,
section 14). The block plan's review of release 5.0 gave the findings A1 to
A5. Before any RTL changed, the specification's area section, with the
measured classes of run 68, was reviewed by one reviewer who had no part in it
and was given only the requirements and that section. Its findings P1 to P11
follow A5. Both are listed in the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - An output slice for ``wr_ready`` with one pointer register only moves
       the fanout. The 324-load tree then starts at the pointer's
       clock-to-output and ends at the pin, against the same 640 ps output
       budget, which costs an estimated 30 to 60 ps.
     - serious
     - The pointer is replicated, each copy driving at most 40 port bits,
       and ``wr_ready`` loads only the copies and the valid bits. The port
       multiplexer is budgeted in the write stream's 410 ps, and the port
       register arrival check covers the entry registers. The slice is
       taken only with a measured gain.
     - the worst port paths of both two-lane grades and of ``dser3`` at
       sign-off; the port register arrival check.
   * - A2
     - The chain split can break when queue depth changes, since the queues
       sit in the lower leg and one entry fewer a bank moves about 584 flops
       out of it.
     - serious
     - The queue depths stay 4 and 6 (section 14.3 of the specification),
       and the chain split is set again with the flop counts of the 5.0
       netlists, with flops near the leg boundary assigned by placement
       region where needed.
     - the scan target check of each level.
   * - A3
     - A row-serial clear of the written-word map would leak an errored
       message's bytes if its words could be allocated again before the
       clear had passed them.
     - serious
     - The release pointer, which bounds the allocator, moves past an
       errored message only when its walk has finished, so no released word
       is allocated before its map bit is clear. The structure is kept.
     - the release bench (``dser_release_tb``), runs ``whole_arena`` and
       ``busy_bank``: an errored message over the whole arena is followed
       with no idle cycle by a message whose unwritten slots lie on its
       words; ``make release-sim-bad`` moves the release to the walk's start
       and fails with 1,422 unwritten words drained with stale data (1,430
       with three lanes).
   * - A4
     - The whole-run power figure is diluted by the table loads over the
       200 MHz register port, so a saving from bank gating shows mostly
       where the block is busy.
     - minor
     - 5.0 is compared with 4.0 on the sign-off workload figure and on the
       power of the sustained-rate window.
     - the sign-off power and window power of each level beside release
       4.0 (run 64: 92.1, 100.2 and 109.6 mW).
   * - A5
     - "Smaller than the 4.0 box" alone is met by a 1.2% cut of the cells.
     - minor
     - The boxes at the area target are given (about 270.4 x 169.0 um and
       293.2 x 183.3 um), the cell targets are a floor, and every measured
       class that keeps the other targets is taken.
     - the die area goal of each level at its 5.0 RTL freeze.
   * - P1
     - The classes taken cannot reach -10%. The enables' measured bound
       (-539.3 and -842.8 um2) and every reset gate (52.2 and 63.7) give at
       most -6.7% and -8.2%, and with two lanes even every hold multiplexer
       and reset gate together (836.6) stay below the 877.3 needed.
     - serious
     - The reset and enable classes are measured together in one synthesis
       of the changed RTL, since removing a reset frees a bank for a gate,
       which the inferred-gating bound did not count. A target that still
       misses after three well-founded attempts stays open with its best
       figure, as the release rules say.
     - ``make area-classes`` at each commit of the RTL classes.
   * - P2
     - "Qualified by a valid" also matches registers merged into their own
       value (an OR-accumulated mask, a partial varint carried across
       beats) or reduced before qualification (a priority scan over a
       terminator mask), which would then carry X into a header or
       ``wr_mask`` while ``wr_valid`` is high.
     - serious
     - A register loses its reset only where every bit is fully loaded
       before any read, on every path after reset. Accumulators keep their
       reset, and a reduction is qualified byte by byte before it reduces.
     - the four-state runs on the RTL and the netlists, which fail on X at a
       control output; the lockstep run below, which compares data outputs
       while their valid is high.
   * - P3
     - A register without reset in a clock gate's enable cone puts X on the
       gated clock in a four-state run at gate level, which corrupts a bank
       that keeps its reset.
     - serious
     - Gate enables read only registers that keep their reset, or inputs
       qualified by one.
     - the four-state runs on the synthesized and placed netlists.
   * - P4
     - An enable that drove a hold multiplexer's select loses the gate's
       branch delay as an enable, and the queue entries' enables come from
       the decoder's write slots, late in the cycle. At 1 GHz this may cost
       the +27.1 ps goal.
     - serious
     - A bank is gated only where its enable is not within about 60 ps of
       the clock in the synthesis estimate at 1 GHz and with three lanes;
       others keep their multiplexers.
     - the synthesis estimates before and after the gates; the clock gating
       checks of the sign-off timing at each level.
   * - P5
     - The slice's saving was partly inside the enables' bound, its
       acceptance named only the two-lane grades, and its 410 ps budget
       leaves less at 1 GHz.
     - serious
     - The slice is measured against the gated baseline, and its port paths
       are judged at all three levels against each level's own port
       budget.
     - the worst write stream port path of each level at sign-off.
   * - P6
     - Nothing replaces sequential equivalence with release 4.0. A gate
       enable that misses a load term, or a register read before it is
       written that RTL X-optimism hides, could pass benches that only score
       transactions.
     - serious
     - A lockstep run simulates the release 4.0 RTL and the new RTL side by
       side on the bench's stimulus, comparing control outputs every cycle
       and data outputs while their valid is high.
     - ``make lockstep`` at both lane counts (18 runs of 5 benches, every
       port compared against the release 4.0 RTL), and ``make lockstep-bad``,
       a completion one cycle late, which every bench passes and the
       lockstep fails.
   * - P7
     - Data outputs that may be unknown while their valid is low change what
       the chip may see, and register read data was in neither list.
     - minor
     - The interface and integration notes state which outputs may be
       unknown while their valid is low. Register read data and everything
       in the ``reg_clk`` domain keep their reset.
     - the four-state runs; the interface notes.
   * - P8
     - About 150 gated branches was not held by any check, and more
       branches make skew and hold at the ports harder.
     - minor
     - ``make area-classes`` counts the clock gates of the netlist and fails
       above 150. Area after routing and hold buffers are recorded per
       layout.
     - ``make area-classes``; the run records of the 5.0 layouts.
   * - P9
     - The plan did not require the new gates' test enables to follow
       ``scan_en``.
     - minor
     - Every gate is the ``clock_gate`` wrapper, whose test enable scan
       insertion joins to ``scan_en``. The chains are set again from the
       5.0 netlists.
     - the scan shift runs through every chain and the chain balance check.
   * - P10
     - The 1 GHz netlist's area and the 4.0 window power had no figures in
       the plan.
     - minor
     - Both are measured: the 1 GHz netlist in run 68, and the 4.0 window
       power in run 64.
     - run 68; run 64.
   * - P11
     - The reset class claimed hold multiplexer area that the enables class
       also counts.
     - minor
     - The two classes are committed one after the other and each commit
       gives the saving it adds at synthesis.
     - the RTL commits' area figures.

11 Review of the register access repairs
========================================

The register crossing gained a delivery phase and a record of a served,
undelivered request, a served ``DEST_SIZE`` write now leaves the ring unset,
and ``arena_empty`` resets to 1 (Dunbarton-DSER Block Specification, sections
3.10 and 6.2, and Dunbarton-DSER Interface, section 5). The changed plan, with
the RTL of the crossing to work cases cycle by cycle, was reviewed by one
reviewer who had no part in it. The findings R11 to R13 are listed below in
the same form as section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11
     - A ``STATUS`` read is served and given up at a first ``reg_rst_n``. A
       different request (a ``CTRL`` write of 0x4) is taken after the reset,
       and a second ``reg_rst_n`` takes the core side in the cycle of its
       take, so it is never issued, while the copies load it. Held through
       the second reset, it then equals the copies and the record of the
       undelivered read, and is acknowledged without service (``CTRL`` reads
       0, or an ``ID`` read returns the ``STATUS`` data). 23 to 24 of 200
       delays of the second reset failed at either grade.
     - serious
     - The core side takes no request while it is in reset, and a different
       request ends the record of the undelivered one when it is taken,
       whether or not a reset drops it before its issue.
     - the ``double_reset`` run of the register access bench.
   * - R12
     - The scheduler changes the ring while objects of the old ring are still
       held. The new ring starts at offset 0 with all its space free and the
       drain writes over them, and a late return for the old ring can add
       space to the new one.
     - minor
     - As after ``rst_n``, the ring is changed only once all its space has
       been returned, and no return for the old ring follows. The
       specification and the table loading notes say so. No logic can tell
       an old ring's return from a new one's.
     - the specification, section 3.10; the integration notes, section 6.2.
   * - R13
     - ``DEST_OFFSET`` after a served ``DEST_SIZE`` write was not stated. It
       keeps the old offset, which may lie beyond the new size.
     - minor
     - The specification states that the offset keeps its value until the
       ``DEST_BASE`` write, which sets it to 0. No beat is formed before that.
     - the ``size_alone`` run of the register access bench.

The review also worked these cases through and found them to hold: one reset
at every point of a handshake with the request held, two equal
``DEST_RETURN`` writes back to back with a reset at every 0.1 ns over 45 ns,
an access in service across ``reg_rst_n``, ``reg_clk`` stopped after
``reg_ack`` fell, ``rst_n`` alone and both resets, the ring left unset against
the drain and returns, and every status and refusal input of the register
file in the first nine core cycles after ``rst_n``.
