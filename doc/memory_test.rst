============================
Dunbarton-DSER Memory Test
============================

1 Design
========

The memory test controller (``u_mbist``) runs March C- on all SRAM macros at
once, at the core clock. The block holds 16 macros with two decode lanes and
18 with three, where lane 2 adds its own copy of the descriptor table in two
more 256x64 macros. The test is started and read through the register port,
in the system and in production test alike, with ``test_mode`` and
``scan_en`` at 0. Each SRAM wrapper holds a multiplexer in front of its
macro's enable, write enable, address and write data. The controller's
select (``u_mbist.running``) switches every multiplexer to the test side for
the length of the test. The controller drives one address, one operation and
one data bit to every macro, compares the read data of each macro and keeps
a sticky fail bit for each.

2 Algorithm
===========

2.1 March elements
------------------

The test runs the six elements listed below, one operation a cycle. Each read
expects the value of the last write to that word.

======== ============ ============== ================
Element  Order        Operations     Cycles
======== ============ ============== ================
1        up           w0             256
2        up           r0, w1         512
3        up           r1, w0         512
4        down         r0, w1         512
5        down         r1, w0         512
6        down         r0             256
======== ============ ============== ================

Both operations of an element are made at one address before the address
moves on. Up runs from address 0 to 255 and down from 255 to 0.

2.2 Address order and data background
-------------------------------------

All macros share one address sequence over 0 to 255. A macro is enabled only
at the addresses below its depth, and it takes the low bits of the address.
The smaller macros are therefore tested at the start of each up element and
at the end of each down element, and are idle in between. The test data is
one bit, copied to every bit of the word, so the data background is solid:
each written word is all zeros or all ones. The macro shapes and their
counts at each lane count are listed below.

============ ================= ============= ============= ======= ============ ==========
Shape        Macro             Words x bits  Addresses     Bits    Operations   Macros,
                                                                                2 / 3 lanes
============ ================= ============= ============= ======= ============ ==========
64x256       fakeram7_64x256   64 x 256      0 to 63       [5:0]   640          2 / 2
128x64       fakeram7_128x64   128 x 64      0 to 127      [6:0]   1,280        1 / 1
256x64       fakeram_256x64    256 x 64      0 to 255      [7:0]   2,560        12 / 14
32x46        fakeram_32x46     32 x 46       0 to 31       [4:0]   320          1 / 1
all                                                                             16 / 18
============ ================= ============= ============= ======= ============ ==========

2.3 Compare
-----------

An operation is registered in the controller, taken by the macro at the next
edge of ``clk``, and its read data is compared at the edge after that. A read
word mismatches when any of its bits differs from the expected all-zeros or
all-ones word. A mismatch sets the macro's fail bit, which stays set until
the next start. The data that a macro returns in a write cycle is not
compared.

3 Result bits
=============

The fail bits in ``MBIST_FAIL`` map to the macro instances as listed below.
The field is [15:0] with two lanes and [17:0] with three. The two lane 2
descriptor macros take bits 16 and 17, so every other macro keeps its bit at
both lane counts.

====== ====================== ================= ===============================
Bit    Instance               Macro             Use
====== ====================== ================= ===============================
0      u_buffer_bank0         fakeram7_64x256   byte buffer, even beats
1      u_buffer_bank1         fakeram7_64x256   byte buffer, odd beats
2      u_type_table           fakeram7_128x64   type table
3      u_descriptor_l0w0      fakeram_256x64    descriptors, lane 0, way 0
4      u_descriptor_l0w1      fakeram_256x64    descriptors, lane 0, way 1
5      u_descriptor_l1w0      fakeram_256x64    descriptors, lane 1, way 0
6      u_descriptor_l1w1      fakeram_256x64    descriptors, lane 1, way 1
7      u_frame_ram            fakeram_32x46     frame stack
8      u_arena_bank0          fakeram_256x64    arena bank 0
9      u_arena_bank1          fakeram_256x64    arena bank 1
10     u_arena_bank2          fakeram_256x64    arena bank 2
11     u_arena_bank3          fakeram_256x64    arena bank 3
12     u_arena_bank4          fakeram_256x64    arena bank 4
13     u_arena_bank5          fakeram_256x64    arena bank 5
14     u_arena_bank6          fakeram_256x64    arena bank 6
15     u_arena_bank7          fakeram_256x64    arena bank 7
16     u_descriptor_l2w0      fakeram_256x64    descriptors, lane 2, way 0
17     u_descriptor_l2w1      fakeram_256x64    descriptors, lane 2, way 1
====== ====================== ================= ===============================

Each instance name is that of the SRAM wrapper in ``dser``. The two lane 2
wrappers stand in the generate block ``g_lane2``, so their full names are
``g_lane2.u_descriptor_l2w0`` and ``g_lane2.u_descriptor_l2w1``. The macro
itself is ``u_macro`` inside the wrapper, and in the netlists the names are
joined as the escaped name ``\u_arena_bank0.u_macro``, for example.

4 Running the test
==================

4.1 Registers
-------------

The test uses the registers listed below. Their full fields and access rules
are given in Dunbarton-DSER Interface, sections 3.1 and 3.2.

============= ======== ======== ================= ==============================
Register      Address  Bits     Field             Use
============= ======== ======== ================= ==============================
CTRL          0x0001   [0]      enable            written 0 to hold ingress off
CTRL          0x0001   [1]      mbist_start       written 1 to start, reads 0
CTRL          0x0001   [2]      enum_kind         written as it stands
STATUS        0x0002   [3:0]    idle and empty    all set before a start
STATUS        0x0002   [4]      mbist_running     test runs
STATUS        0x0002   [5]      mbist_done        test finished
STATUS        0x0002   [6]      mbist_pass        finished with no fail bit set
ERROR         0x0003   [0]      access_refused    start or access refused, RW1C
MBIST_FAIL    0x0004   [17:0]   fail              fail bit of each macro, [15:0]
                                                    with two lanes
MBIST_CYCLES  0x0005   [15:0]   cycles            ``clk`` cycles, start to done
============= ======== ======== ================= ==============================

4.2 Sequence
------------

A test is run by the register accesses below. Each access is one request on
the register port, answered by one ``reg_ack`` (Dunbarton-DSER Interface,
section 2.2).

1. Stop the DMA engine at a message boundary and write ``CTRL`` with
   0x0000_0000, or with 0x0000_0004 while kind 6 is decoded as an enum, so
   that ``CTRL.enum_kind`` keeps its value.
2. Read ``STATUS`` until bits 0 to 3 are all set. The decoder is then idle and
   ingress, arena and completion queue are empty.
3. Write ``ERROR`` with 0x0000_0001 to clear an earlier refusal.
4. Write ``CTRL`` with 0x0000_0002 to start the test.
5. Read ``ERROR``. Bit 0 set means that the start was refused and no test
   runs.
6. Read ``STATUS`` until bit 5 (``mbist_done``) is set and bit 4 is clear.
   The test takes about 3 us at 850 MHz and 2.6 us at 1 GHz.
7. Read ``STATUS`` bit 6 for pass, ``MBIST_FAIL`` for the failing macros and
   ``MBIST_CYCLES`` for the length.
8. Load the tables again (Dunbarton-DSER Integration Notes, section 6.2), then
   write ``CTRL`` with 0x0000_0001, or 0x0000_0005 while kind 6 is decoded as
   an enum. The start write of step 4 leaves bit 2 as it was.

Pass is set exactly when ``MBIST_FAIL`` reads 0. ``mbist_pass`` and
``MBIST_FAIL`` are valid once ``mbist_done`` is set, and they hold until the
next start or ``rst_n``. During the test ``MBIST_FAIL`` shows the fail bits
found so far.

4.3 Start conditions
--------------------

A write of ``CTRL`` with bit 1 set starts the test only when all of the
following hold:

* bit 0 of the written value is 0,
* ``CTRL.enable`` is clear,
* ``STATUS`` bits 0 to 3 are all set,
* no test runs (``STATUS`` bit 4 clear).

Otherwise the write is acknowledged, ``ERROR`` bit 0 is set and nothing else
changes, ``CTRL.enable`` included. A message that waits in the arena for ring
space, or a completion that the scheduler has not taken, therefore makes the
start refused. It must be drained first, so that the test overwrites no
message.

4.4 Requests during a test
--------------------------

While the test runs, the requests that could change or read a macro, or let
traffic in, are refused. A refused access is acknowledged, a refused write
is dropped, a refused read returns 0 and ``ERROR`` bit 0 is set. The outcome
of each kind of request is listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request during the test
     - Outcome
   * - Lo read or lo write of ``TYPE`` or ``DESC`` (table access)
     - refused, ``ERROR`` bit 0
   * - Hi read or hi write of ``TYPE`` or ``DESC``
     - served on the staging register, no macro access
   * - ``CTRL`` write, with or without bit 1 (second start)
     - refused, ``ERROR`` bit 0, ``CTRL.enable`` stays clear
   * - ``CTRL`` read
     - served
   * - ``STATUS``, ``MBIST_FAIL`` or ``MBIST_CYCLES`` read
     - served
   * - ``ERROR`` read or write
     - served
   * - ``DEST_``, ``PERF_`` and other registers
     - served under their own rules
   * - Beat offered on ingress
     - not taken, ``in_ready`` stays low

Ingress is held because ``CTRL.enable`` is clear and cannot be set while the
test runs, so ``in_ready`` stays low and an offered beat waits with its
``in_valid`` until ingress is enabled again. No beat is taken and none is
lost. The write stream and the completion port stay idle, because the arena
and the completion queue were empty at the start. The outcomes are also
given in Dunbarton-DSER Interface, section 5.

4.5 After the test
------------------

The test leaves the contents of every macro undefined, so the type and
descriptor tables must be loaded again before ``CTRL.enable`` is set. The
byte buffer, arena and frame stack need no loading. ``rst_n`` during a test
ends it. The select returns to the functional side, and ``STATUS`` then shows
neither running nor done. ``reg_rst_n`` alone does not affect a test that
runs, although a request open at that moment is abandoned (Dunbarton-DSER
Block Specification, section 6).

5 Length
========

The six elements make 2,560 operations, one a cycle. The controller takes
one more cycle after the start to issue the first operation and two after
the last to compare its read and set done. ``MBIST_CYCLES`` counts from the
edge that takes the start to the one that sets done. With three lanes the
two more macros take the same address sequence in parallel, so the length
does not change. The limit of the specification is 8,000 cycles for all
macros. At 850 MHz the test takes 2,563 x 1.176 ns = 3.01 us, and at 1 GHz
2.56 us. The length does not depend on the fail bits, and the register
polling adds no cycles to the count.

The lengths measured at release 4.0 (commit 9fd019b) are listed below. On
the RTL, the ``mbist`` run of the sign-off bench runs the test once with good
models and then once with a fault in each macro in turn. On the routed
netlist, ``make mbist-gate`` of ``make signoff`` does the same in one run per
test. Every test gave exactly its expected fail bits.

============ ======================= ============= ================ ===========
Level        Design                  MBIST_CYCLES  Tests, good and  Run
                                                   faulted
============ ======================= ============= ================ ===========
dser         RTL                     2,563         1 and 16         run 54
dser         routed netlist          2,563         1 and 16         run 54
dser_1ghz    RTL                     2,563         1 and 16         run 55
dser_1ghz    routed netlist          2,563         1 and 16         run 55
dser3        RTL                     2,563         1 and 18         run 56
dser3        routed netlist          2,563         1 and 18         run 56
============ ======================= ============= ================ ===========

The same length was measured on the RTL and on the synthesized, placed and
routed netlists of release 1.0 (run 20, on the netlists of run 12).

6 Clocking and timing
=====================

6.1 Clocks and modes
--------------------

The controller and every macro run on ``clk``. Each macro is clocked through
its own clock gate, which passes an edge in the cycles in which the macro's
chip enable after the test multiplexer is high. In mbist the test's enables
open the gates, so each March operation clocks its macro at speed through the
gate exactly as traffic does, and a macro that the test is not operating
gets no edge. The gates are leaves of the register tree beside the macro
clock pins.
The register port runs on ``reg_clk`` at 200 MHz, asynchronous to ``clk``,
and the test needs nothing from it between the start and the reads of the
result. The test is timed in mbist mode, set as listed below.

======== ======================== ========== ======== ==========================
Mode     Clocks                   test_mode  scan_en  Select (u_mbist.running)
======== ======================== ========== ======== ==========================
func     clk 1.176 ns,            0          0        0, multiplexers on the
         reg_clk 5.0 ns                               functional side
mbist    clk 1.176 ns,            0          0        1, multiplexers on the
         reg_clk 5.0 ns                               test side
======== ======================== ========== ======== ==========================

The func constraints hold the select at 0 by case analysis, set on the QN
output of its flop (1 on QN), which is its only output. The mbist constraints
leave it free and time it as in section 6.2, so the test's start and end are
timed as well as its operations. The modes are defined in Dunbarton-DSER Block
Specification, section 7, and the clocks in section 10.1. In func the
controller is clock-gated. Its clock gate opens only for the start pulse,
while the test runs and during reset, so the controller is static and the
select holds every multiplexer on the functional side.

6.2 Select as a two-cycle path
------------------------------

Synthesis and layout close func and mbist in one pass, with the select left
free so that both sides of every multiplexer are timed at speed. The mbist
constraints of sign-off and of the hand-off views leave it free in the same
way. The path from the select register ``u_mbist.running`` through the
multiplexers to the macro pins and to the enables of the macros' clock gates
is timed as a two-cycle path (setup two cycles, hold at its usual edge). A
gate's enable is the macro's chip enable after the multiplexer, so the rule
below covers it with the macro pins. Its other paths, into the controller and the
register file, keep one cycle. Among them is the enable of the controller's own
clock gate, which ``running`` alone holds open after the start pulse, so the
constraints name the macros' gates by their SRAM wrappers. This holds because every macro enable is idle on both sides of the
multiplexers in the cycle in which the select changes and in the cycle
after, that is, at the edge that launches the change and at the next edge.
No macro takes an operation while the multiplexer outputs settle.

At the start the controller registers its first macro enable one cycle after
the select rises, and the functional side is idle because ingress, decoder
and table port are idle. At the end the select falls three cycles after the
last operation was issued, and no table access or traffic can reach a macro
before the next two edges. A testbench assertion holds the rule on the RTL
on both sides of each multiplexer. The memory test runs of section 7 check it
on the RTL too, and on a netlist at the enable pins of the macros.

The slack of the select's paths on the final layouts of run 76 (commit
e8530c8), from the layout tool on its own extraction, is listed below: the
two-cycle paths into the macro pins and their gates, and the one-cycle path
into the controller's own gate enable. The setup slack of the whole block in
mbist mode comes from the sign-off command. All rest on the macros' typical
views, so they are estimates.

============ ============ ========== ============ ========== =============
Level        Macros,      Macros,    Controller   Controller Block in
             setup at SS  hold at FF gate, setup  gate, hold mbist, setup
                                     at SS        at FF      (sign-off)
============ ============ ========== ============ ========== =============
dser         +963.3 ps    +73.2 ps   +614.6 ps    +191.5 ps  +74.3 ps
dser_1ghz    +791.8 ps    +57.4 ps   +221.8 ps    +277.6 ps  +27.1 ps
dser3        +1,275.4 ps  +56.8 ps   +460.5 ps    +258.4 ps  +81.8 ps
============ ============ ========== ============ ========== =============

7 Simulation
============

The macro models take two plusargs for fault injection. ``+sram_fault=NAME``
inverts bit 0 of every read of each macro whose instance path contains
``NAME`` (an instance name of section 3). ``+sram_fault_sweep_ns=T`` inverts
it for the macro with fail bit k while the time lies in [(k+1)T, (k+2)T), for
k from 0 to 15 with two lanes and to 17 with three. Its fault order is that of
the fail bits in section 3. A write cycle returns the old word, or its inverse
with ``+sram_write_inverted``. The test must pass either way, because it does
not compare the data of a write cycle (section 2.3).

``make mbist-gate`` runs the test as in section 4.2 on the routed netlist,
once with good models and once with a fault in each macro in turn (16 or 18
faulted runs), and passes only when each run gives exactly its own fail bit
(``MBIST_NETLIST`` names another netlist). ``make mbist-gate-bad`` runs it
on wrong expectations, which it must miss. The results of release 4.0 are
given in section 5.
