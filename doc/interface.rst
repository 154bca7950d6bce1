=========================
Dunbarton-DSER Interface
=========================

1 Ports
=======

The block has five interfaces. Each port is registered at the block edge, and
each ready input feeds a two-entry skid buffer. Byte ``k`` of a 256-bit bus is
bits ``8k+7`` to ``8k``. The edges are those of the L outline described in
Dunbarton-DSER Block Specification, section 9. The ports, handshakes and
results are the same at both lane counts (``DECODE_LANES`` 2 or 3), and
section 3.4 lists what the lane count changes.

1.1 Ingress
-----------

The ingress port takes message beats from the DMA engine. Its ports are listed
below.

========== ===== ====== ====== ====== ================================================
Port       Dir   Width  Clock  Edge   Meaning
========== ===== ====== ====== ====== ================================================
in_valid   in    1      clk    left   beat valid
in_ready   out   1      clk    left   block takes the beat
in_data    in    256    clk    left   beat bytes, byte 0 in ``in_data[7:0]``
in_bytes   in    6      clk    left   number of valid low bytes, 1 to 32
in_start   in    1      clk    left   first beat of a message
in_end     in    1      clk    left   last beat of a message
in_type    in    7      clk    left   root type, read on beats with ``in_start``
========== ===== ====== ====== ====== ================================================

1.2 Write stream
----------------

The write stream carries the drained objects to the memory fabric. Its ports
are listed below. They are on the right edge of the lower leg.

========== ===== ====== ====== ====== ================================================
Port       Dir   Width  Clock  Edge   Meaning
========== ===== ====== ====== ====== ================================================
wr_valid   out   1      clk    right  beat valid
wr_ready   in    1      clk    right  fabric takes the beat
wr_addr    out   32     clk    right  byte address, 32-byte aligned
wr_data    out   256    clk    right  beat bytes
wr_mask    out   32     clk    right  byte enables, bit ``k`` for byte ``k``
========== ===== ====== ====== ====== ================================================

1.3 Completion
--------------

The completion port reports each message to the RPC scheduler. Its ports are
listed below. They are on the horizontal edge of the notch.

============ ===== ====== ====== ====== ==============================================
Port         Dir   Width  Clock  Edge   Meaning
============ ===== ====== ====== ====== ==============================================
done_valid   out   1      clk    notch  completion valid
done_ready   in    1      clk    notch  scheduler takes the completion
done_seq     out   16     clk    notch  message sequence number
done_offset  out   32     clk    notch  ring offset of the message
done_length  out   16     clk    notch  bytes of object data written
done_type    out   7      clk    notch  root type
done_status  out   4      clk    notch  0 for a good message, else the error code
============ ===== ====== ====== ====== ==============================================

1.4 Register port
-----------------

The register port connects to the RPC scheduler. Its ports are listed below.
They are on the vertical edge of the notch.

============ ===== ====== ========= ====== ===========================================
Port         Dir   Width  Clock     Edge   Meaning
============ ===== ====== ========= ====== ===========================================
reg_clk      in    1      none      notch  register port clock, 200 MHz
reg_rst_n    in    1      async     notch  register port reset, active low
reg_req      in    1      reg_clk   notch  request
reg_write    in    1      reg_clk   notch  1 for a write, 0 for a read
reg_addr     in    16     reg_clk   notch  register word address
reg_wdata    in    32     reg_clk   notch  write data
reg_ack      out   1      reg_clk   notch  acknowledge, one cycle
reg_rdata    out   32     reg_clk   notch  read data
============ ===== ====== ========= ====== ===========================================

1.5 Clock, reset and test
-------------------------

The core clock, core reset and test ports are listed below. They are on the
bottom edge.

============ ===== ====== ================ ====== ===================================
Port         Dir   Width  Clock            Edge   Meaning
============ ===== ====== ================ ====== ===================================
clk          in    1      none             bottom core clock, 850 MHz or 1 GHz
rst_n        in    1      async            bottom core reset, active low
scan_in      in    32     shift clocks     bottom scan chain inputs
scan_out     out   32     shift clocks     bottom scan chain outputs
scan_en      in    1      static in func   bottom scan enable and clock-gate test
                                                  enable
test_mode    in    1      static           bottom test mode, bypasses the reset
                                                  synchronizers
============ ===== ====== ================ ====== ===================================

The chains are stitched by the flow. In the RTL ``scan_in`` is unread and
``scan_out`` is 0. The modes are set as given in Dunbarton-DSER Block
Specification, section 7.

2 Handshakes
============

2.1 Valid and ready
-------------------

A beat or completion is transferred on a rising edge of ``clk`` at which both
valid and ready are high. Once the block raises ``wr_valid`` or
``done_valid``, it holds the signal and its data until the transfer. The
ingress side may drop ``in_valid`` at any time. The block may drop
``in_ready`` without a transfer, and ``in_ready`` does not depend on
``in_valid`` in the same cycle. ``wr_ready`` and ``done_ready`` may change in
any cycle.

The completion fields ``done_status``, ``done_type``, ``done_length`` and
``done_offset`` are defined only while ``done_valid`` is high. From release 5.0 they are not reset and may be unknown in simulation
before the first completion, so a receiver or an X check must qualify them
with ``done_valid``. The write stream's data, address and mask are 0 after
reset, as before.

On the ingress port, ``in_bytes`` counts the valid low bytes of the beat and
the bytes above them are ignored. Only the beat with ``in_end`` may be short.
``in_type`` is read only on beats with ``in_start``. ``in_ready`` is low while
``CTRL.enable`` is clear and while the message queue or the byte buffer is
full.

Apart from the refusal rules of section 3.1, ``CTRL.enable`` acts on
``in_ready`` alone. Clearing it stops ingress from taking further beats, and
the beats already taken, those in the skid buffer included, are written to the
byte buffer, decoded, drained and reported as usual.

2.2 Register handshake
----------------------

``reg_req`` is sampled on ``reg_clk``. The requester holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable while ``reg_req`` is high. The block
answers each request with one ``reg_ack`` pulse of one ``reg_clk`` cycle. For
a read, ``reg_rdata`` holds the data in that cycle, and at other times its
value is not defined. The requester takes ``reg_ack`` at the rising
edge of ``reg_clk`` that ends the pulse, and drops ``reg_req``, or presents a
new request, in the cycle after it. A ``reg_req`` that is high in the cycle
after ``reg_ack`` is a new request.

Requests are served one at a time and in order. Each takes effect in the core
before it is acknowledged, so a request sees the effect of all requests
acknowledged before it.

2.3 Ports in reset
------------------

``in_ready``, ``wr_valid`` and ``done_valid`` are low from the first moment of
``rst_n`` until the core is out of reset. ``reg_ack`` is low from the first
moment of ``reg_rst_n`` until the register port is out of reset. While its
domain is in reset, the block ignores ``in_valid``, ``wr_ready``,
``done_ready`` and ``reg_req``. The effect of each reset is given in
Dunbarton-DSER Block Specification, section 6.

3 Registers
===========

3.1 Access rules
----------------

The register addresses and reset values are listed in Dunbarton-DSER Block
Specification, section 4. Writes to read-only registers are ignored. Addresses
that hold no register read 0 and ignore writes, and such an access is
acknowledged and not refused. A refused access is acknowledged, a refused
write is dropped, a refused read returns 0 and an ``ERROR`` bit is set. The
refusals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Access
     - Refused when
     - Sets
   * - Table access (lo read or lo write of ``TYPE`` or ``DESC``)
     - ``CTRL.enable`` is set, the decoder is not idle, ingress is not
       empty, or a memory test runs
     - ERROR[0]
   * - ``CTRL`` write
     - a memory test runs
     - ERROR[0]
   * - ``CTRL`` write with bit 1 set (memory test start)
     - any start condition below is not met
     - ERROR[0]
   * - ``DEST_BASE`` or ``DEST_SIZE`` write
     - ``CTRL.enable`` is set or the arena is not empty
     - ERROR[1]
   * - ``DEST_SIZE`` write
     - the value is not a valid ring size (Dunbarton-DSER Block Specification,
       section 3.10)
     - ERROR[1]
   * - ``DEST_RETURN`` write
     - the ring is unset (no ``DEST_BASE`` write since ``rst_n`` or since the
       last served ``DEST_SIZE`` write), or the space would exceed
       ``DEST_SIZE``
     - ERROR[1]

A memory test start is accepted only when the written bit 0 is 0,
``CTRL.enable`` is clear, ``STATUS`` bits 0 to 3 are all set and bit 4 is
clear. A refused start changes nothing else, ``CTRL.enable`` and
``CTRL.enum_kind`` included, and an accepted start leaves both bits as they
are.

``CTRL.enable`` and ``CTRL.enum_kind`` are loaded by exactly the same writes,
which are the ``CTRL`` writes with bit 1 clear that are not refused. A refused
``CTRL`` write and a memory test start load neither. Because a stop or start
of ingress also loads ``CTRL.enum_kind``, software writes bit 2 as it stands
with every such write. While kind 6 is in use, ingress is stopped with 0x4 and
started with 0x5.

3.2 Fields
----------

The fields of each register are listed below. Bits that are not listed read 0
and ignore writes.

================== ======== ================== ======= ================================================
Register           Bits     Field              Access  Meaning
================== ======== ================== ======= ================================================
ID                 [31:4]   code               RO      block code
ID                 [3:0]    lanes              RO      ``DECODE_LANES``, 2 or 3
CTRL               [0]      enable             RW      1 lets ingress take beats. ``CTRL.enable``
                                                       is set only while the ring is set. A good
                                                       message taken with the ring unset waits in
                                                       the arena, and ``DEST_BASE`` is refused,
                                                       until ``rst_n``.
CTRL               [1]      mbist_start        W       1 starts the memory test, reads 0
CTRL               [2]      enum_kind          RW      1 decodes descriptor kind 6 as kind 0
                                                       (Dunbarton-DSER Block Specification,
                                                       section 3.4)
STATUS             [0]      decoder_idle       RO      decoder holds no message
STATUS             [1]      ingress_empty      RO      skid buffer, byte buffer and message queue
                                                       empty
STATUS             [2]      arena_empty        RO      no message in the arena. After an errored
                                                       message's completion it sets only once that
                                                       message's words are cleared, one arena row a
                                                       cycle in cycles that decode leaves free.
STATUS             [3]      completion_empty   RO      completion queue empty
STATUS             [4]      mbist_running      RO      memory test runs
STATUS             [5]      mbist_done         RO      memory test finished
STATUS             [6]      mbist_pass         RO      finished with no fail bit set
STATUS             [7]      ring_set           RO      ``DEST_BASE`` written since ``rst_n`` and
                                                       since the last served ``DEST_SIZE`` write
ERROR              [0]      access_refused     RW1C    a table access, ``CTRL`` write or test start
                                                       was refused
ERROR              [1]      ring_refused       RW1C    a ``DEST_`` write was refused
MBIST_FAIL         [15:0]   fail               RO      sticky fail bit of each macro, cleared at
                                                       the start, [17:0] with three lanes
MBIST_CYCLES       [15:0]   cycles             RO      ``clk`` cycles of the last test, start to done,
                                                       bits [31:16] read 0
DEST_BASE          [31:5]   base               RW      ring base address, bits [4:0] read 0
DEST_SIZE          [31:0]   size               RW      ring size in bytes
DEST_RETURN        [31:5]   return             W       bytes of space returned, bits [4:0] ignored
DEST_RETURN        [31:0]   space              R       current ring space in bytes
DEST_OFFSET        [31:0]   offset             RO      current ring write offset
MSG_COUNT          [15:0]   completions        RO      completions sent
MSG_COUNT          [31:16]  errored            RO      errored messages
PERF_SCALAR_FIELDS [31:0]   count              RO      scalar fields decoded in messages with status
                                                       0 and no LEN field, unknown fields included
PERF_SCALAR_CYCLES [31:0]   count              RO      for those messages, cycles from the first to
                                                       the last field decode, inclusive, summed
PERF_STRING_BYTES  [31:0]   count              RO      string bytes copied in good messages
PERF_STRING_CYCLES [31:0]   count              RO      cycles from the first to the last copy cycle
                                                       of each string, inclusive, summed
PERF_GAP_CYCLES    [31:0]   count              RO      cycles from the last decode of a message to
                                                       the first decode of the next, summed
PERF_LEN_CYCLES    [31:0]   count              RO      cycles from the decode of each LEN field to
                                                       the next decode or copy start, summed
PERF_MESSAGES      [31:0]   count              RO      messages decoded, errored ones included
PERF_CLEAR         [31:0]   any                W       a write clears all ``PERF_`` counters
================== ======== ================== ======= ================================================

The order of the ``MBIST_FAIL`` bits is given in Dunbarton-DSER Block
Specification, section 8. ``CTRL.enum_kind`` is 0 after ``rst_n``, is kept
through ``reg_rst_n`` alone and reads back as written.

3.3 Table entries
-----------------

Each 64-bit table entry takes two register addresses. Type entry ``i`` (0 to
127) is at ``0x1000 + 2i`` (lo, entry bits [31:0]) and ``0x1000 + 2i + 1``
(hi, bits [63:32]). Descriptor ``e = way * 256 + set`` (0 to 511) is at
``0x2000 + 2e`` and ``0x2000 + 2e + 1``. The entry formats are given in
Dunbarton-DSER Block Specification, sections 3.2 and 3.3.

One staging register serves all entries. A write to a hi address stores the
data in the staging register only. A write to a lo address writes the staging
register and the data together to the entry. A read of a lo address returns
the low half of the entry and loads its high half into the staging register. A
read of a hi address returns the staging register. So an entry is written hi
first, then lo, and read lo first, then hi. Only lo accesses are table
accesses in the sense of the refusal rules, and hi accesses are always served.
A refused lo read leaves the staging register as it is.
A descriptor write goes to the copy of every lane, and a read returns the copy
of lane 0.

3.4 Lane count
--------------

The lane count changes only the values listed below. Every other register,
field and rule is the same at both lane counts, ``CTRL.enum_kind`` included,
which acts on kind 6 in every lane.

=========================== ================== =========================
Item                        Two lanes          Three lanes
=========================== ================== =========================
``ID``                      0x4453_0002        0x4453_0003
``MBIST_FAIL`` field        [15:0], 16 macros  [17:0], 18 macros
Bits 16 and 17              read 0             ``u_descriptor_l2w0``,
                                               ``u_descriptor_l2w1``
Scalar fields a cycle       2                  3
=========================== ================== =========================

The field rate is that of sustained scalar traffic, defined in Dunbarton-DSER
Block Specification, section 13. The lane count changes no write beat and no
completion, neither their order nor their content. The cycle counts of the
``PERF_`` registers follow the rate.

4 Results
=========

4.1 Write beats
---------------

Each good message is written as a run of beats, one beat for each four words
of its region (Dunbarton-DSER Block Specification, sections 3.8 to 3.10). The
fields of beat ``i`` of a message are listed below.

========= ========================================================================
Port      Value
========= ========================================================================
wr_addr   ``DEST_BASE + ((offset + 32 * i) mod DEST_SIZE)``, where ``offset`` is
          the message's ring offset
wr_data   region words ``4i`` to ``4i+3``, word ``4i+j`` in
          ``wr_data[64j+63:64j]``, with words that no field wrote, and the
          words from ``N`` up, as zero
wr_mask   bits ``8j`` to ``8j+7`` set for each word ``4i+j`` below ``N``, all
          others clear
========= ========================================================================

The beats of a message are sent in order of ``i``, and messages in message
order. An errored message sends no beat.

4.2 Completions
---------------

Each message gives one completion, in message order. A good message's
completion is offered after its last beat has been accepted. The fields are
listed below.

============= ============================================ =======================
Port          Good message                                 Errored message
============= ============================================ =======================
done_seq      sequence number, 0 for the first message     as for a good message
              after ``rst_n``, counting all messages
              and wrapping at 16 bits
done_offset   ring offset of beat 0                        ring offset at which
                                                           the next message would
                                                           start
done_length   ``8 * N``                                    0
done_type     ``in_type`` of the start beat                as for a good message
done_status   0                                            error code
============= ============================================ =======================

The error codes and the rule that picks one code for a message are given in
Dunbarton-DSER Block Specification, section 5.

5 Where requests meet
=====================

The outcome of each case in which two requests can meet on one address or
resource is listed below. Where the order is free, any of the outcomes named
is correct.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Table access against decoding
     - A lo read or lo write is refused while ``CTRL.enable`` is set, the
       decoder is not idle or a message waits in ingress (section 3.1). A table therefore never changes
       under a message being decoded. A message accepted after a table write
       has been acknowledged is decoded with the new entry.
   * - ``CTRL.enable`` cleared inside a message
     - ``in_ready`` is low before the write is acknowledged, and the beats
       already accepted are decoded. The rest of the open message cannot enter
       until ``CTRL.enable`` is set again, so that message stays open and the
       decoder is not idle until then. Messages accepted whole are decoded and
       drained.
   * - ``CTRL.enum_kind`` changed while messages are queued or in decode
     - The write takes effect in the core before ``reg_ack`` is returned. A
       message whose first beat is accepted after that ``reg_ack`` is decoded
       wholly with the new value. For a message already queued or in decode at
       the write, the order is free. Each of its enum fields (kind 6 on wire
       type 0) is decoded with either the old or the new value, and once one
       of its fields has used the new value, every later field of it does.
       Such a message therefore either completes with its enum fields stored,
       or ends with error 7 at one of its enum fields, unless an earlier field
       decides its status. Fields of the other kinds decode alike with either
       value.
   * - Stop with ``CTRL`` = 0x0 while accepted messages are still decoded
     - The write clears ``CTRL.enum_kind`` together with ``CTRL.enable``.
       Messages accepted before the stop go on being decoded, and their enum
       fields that are decoded after the write see the bit clear and give
       error 7, with the free order of the row above. A stop with 0x4 leaves
       a set bit set, so those messages complete with their enum fields
       stored.
   * - Register access during ``rst_n``
     - A request that has not been served when ``rst_n`` asserts waits and is
       served once the core is out of reset, against the reset values. A
       request already served completes with its data. No request is served
       twice, and ``reg_ack`` is not affected by ``rst_n`` itself.
   * - Register access during ``reg_rst_n``
     - A request open at the assertion gets no acknowledge in the reset. The
       requester holds it on the port, unchanged, through the reset, or
       presents it again unchanged as its first request after the reset. It
       then takes effect exactly once and is acknowledged once after the
       reset, whether the core served it before the reset or not, and a read
       returns the data read at its service. A request given up at the reset
       may or may not have taken effect, so a requester never gives up a
       write whose second service would differ from the first (``DEST_RETURN``,
       ``ERROR``, ``PERF_CLEAR``, a ``CTRL`` write that starts the memory
       test). A write in service completes whole. Core registers, the staging
       register, tables and traffic are not affected.
   * - Register access during both resets
     - The core is reset as for ``rst_n``, and a request held or presented
       again is served against the reset values, as after ``rst_n``.
   * - Access in the first cycle after a reset ends
     - After ``reg_rst_n`` a request is taken once both sides of the crossing
       are out of reset, as in the row above. After ``rst_n`` a register
       request is served once the core is out of reset, and the ingress port
       takes nothing until ``CTRL.enable`` is written to 1. Kind 6 gives error
       7 until ``CTRL.enum_kind`` is written to 1.
   * - Decode writes against the drain on one bank
     - Decode writes win the bank and the drain reads it in a later free
       cycle. They never meet on one word, because the drain reads only
       finished messages and decode writes only the open region. Only the rate
       is affected, never the data.
   * - Memory test start against traffic
     - The start is accepted only with ingress, decoder, arena and completion
       queue all empty and idle (section 3.1). A message waiting in the arena
       for ring space, or a completion not yet taken, makes the start refused.
       During the test, table accesses, ``CTRL`` writes and a second start are
       refused. Other registers are served.
   * - Ingress during the memory test
     - ``in_ready`` is low because ``CTRL.enable`` is clear and cannot be set
       while the test runs. No beat is accepted, and none is lost.
   * - Ring space returned during a drain
     - The returned bytes are added to the space. A drain waiting for space
       starts in the first cycle in which the space covers its message. A
       return served in the cycle in which a drain starts and takes its space
       is added as well. Whether the refusal check sees the space before or
       after that drain's share is taken is free. While the ring is set, a
       return within the bytes handed out and not yet returned is never
       refused.
   * - ``DEST_BASE`` or ``DEST_SIZE`` write against traffic
     - Refused while ``CTRL.enable`` is set or the arena holds a message, so
       the ring changes only while ingress is stopped and the arena is empty.
   * - ``rst_n`` and the destination ring
     - ``rst_n`` clears ``CTRL.enable``, ``CTRL.enum_kind``, ``DEST_BASE``
       and the ring state. A ``DEST_RETURN`` write, including one held on the
       register port across the reset, is refused until ``DEST_BASE`` is
       written again. The scheduler must be done with the objects of the old
       ring before it writes ``DEST_BASE``.
   * - ``in_start`` inside a message
     - The open message ends with status 12 and the beat starts the new
       message, which is decoded normally. Error 12 takes precedence over any
       field error of the old message.
   * - A nested or string length that runs past ``in_end``
     - Each field, skip and copy is bounded by the message end once the
       ``in_end`` beat is received. The message ends with error 4 at that end,
       and the next message is not touched.
   * - ``in_end`` inside a field or an open nested message
     - The message ends with error 4, unless an ingress error, the error of
       an earlier field or a fault of the cut field whose bytes all came
       before ``in_end`` decides its status (Dunbarton-DSER Block
       Specification, section 5.1). A field number 0 in a tag received whole
       thus gives error 3 even when its value is cut.
   * - Tags over 5 bytes, or tag values of 2^32 or more
     - The field ends the message with error 3 when its first 5 tag bytes lie
       inside its frame and the message. A fault with a lower code whose bytes
       also lie inside decides instead, which is an invalid wire type (1) or,
       after a tag value of 2^32 or more, a varint over 10 bytes (2). A tag
       cut before its fifth byte gives error 4. The flag is set in the
       precomputed lengths, and no field taken by the decoder breaks the
       field length bound.
   * - Repeated field in one object
     - The slot holds the value of the last occurrence, and each string or
       nested occurrence takes new words (Dunbarton-DSER Block Specification,
       section 3.1).
   * - ``PERF_CLEAR`` against counting
     - An event counted in the cycle of the clear may be kept or lost. The
       order is free.
   * - ``ERROR`` clear against a new refusal
     - They cannot meet. Both are register accesses, which are served one at a
       time.
