==================================
Dunbarton-DSER Block Specification
==================================

1 Design
========

Dunbarton-DSER is a schema-driven deserializer for varint-tagged RPC messages.
It takes messages from a 256-bit byte stream, decodes their fields against a
type table and a descriptor table, and builds each message as objects in a 16
KB staging arena. Finished messages are written to memory as 256-bit beats on
a write stream and reported to the RPC scheduler on a completion port. A
register port loads the tables, sets up the destination ring and starts the
memory test. The RPC offload chip carries eight instances, one for each
receive queue group.

The block is flat, in ASAP7. The data path runs on the core clock ``clk``.
The register port runs on ``reg_clk`` at 200 MHz, asynchronous to ``clk`` and
at most at half its frequency (section 6.2).
The ports are listed in Dunbarton-DSER Interface, section 1.

The top parameter ``DECODE_LANES`` sets the number of decode lanes, and takes
2 or 3. Any other value stops elaboration. Each lane decodes one scalar field a
cycle and reads its own 512-entry copy of the descriptor table, held in two
256x64 macros. The block therefore holds 16 macros with two lanes and 18 with
three.
The window, the next-field recurrence and the memory test follow the lane
count (sections 2.2 and 8), and the decoded function is the same for both.
The top module is ``dser`` at every lane count, with the same ports, clocks,
resets and modes.

One RTL builds the three levels listed below. Each level's design description
sets the lane count through the macro ``DSER_DECODE_LANES``, because a
testbench may not override a parameter of the top.

=========== ======================== ====== =========== ======= =========================
Level       Configuration            Lanes  Core clock  Macros  Outline
=========== ======================== ====== =========== ======= =========================
dser        signoff/dser.toml        2      850 MHz     16      frozen (section 9.1.1)
dser_1ghz   signoff/dser_1ghz.toml   2      1 GHz       16      the same
dser3       signoff/dser3.toml       3      850 MHz     18      set at its RTL freeze
                                                                (section 9.4)
=========== ======================== ====== =========== ======= =========================

The 1 GHz level is described in Dunbarton-DSER 1 GHz Speed Grade. Unless a
section says otherwise, figures of this document are those of the 850 MHz
two-lane level.

The planned size was 50,000 cells with two lanes. The first synthesis gave
62,670 cells, and the netlist at RTL freeze 63,030. The difference is not in
the lanes. The written-word map (2,048 flops, one for each arena word) and the
four-entry queues in front of the eight arena banks account for most of it,
so the planned size was corrected and the design was not changed. The
three-lane estimate is 72,000 cells. If a first synthesis is far from its
estimate, the planned size is corrected and the logic is neither padded nor
cut.

1.1 Units
---------

The units are listed below in data-flow order with their instance names and
planned sizes with two lanes.

=================== ================ ============================================ =========
Module              Instance         Function                                     Cells
=================== ================ ============================================ =========
ingress_aligner     u_ingress        skid buffer, byte buffer control, message    8,500
                                     queue, terminator and wire-type marks,
                                     field lengths and field ends, window
field_decoder       u_decoder        next-field recurrence, one decode_lane       18,000
                                     copy a lane (u_lane0, u_lane1, and u_lane2
                                     with three lanes), LEN handling
descriptor_lookup   u_lookup         hash, two-way compare, type table read       3,000
frame_stack         u_frames         push, pop, top-of-stack registers            1,500
arena_writer        u_arena          bump allocator, bank write queues, string    11,000
                                     packing, presence words, written-word map
arena_drain         u_drain          bank reads, row staging, zero fill, byte     4,500
                                     mask, destination ring, write stream
completion_queue    u_completion     in-order reports                             1,000
reg_port, reg_file  u_reg_port,      register handshake, crossing, registers,     2,500
                    u_reg_file       table access
mbist_controller    u_mbist          March C- on all macros, fail bits            2,500
wrappers            u_reset_core,    SRAM test multiplexers, clock gates,         1,000
                    u_reset_reg      synchronizers, reset synchronizers
=================== ================ ============================================ =========

1.2 Memories
------------

The macros are listed below, 16 with two lanes and 18 with three. Each macro
has its pins on one vertical edge (M4) and a one-cycle read latency.

============== ====================================== ================= ======= =============
Group          Instances                              Macro             Count   Size (um)
============== ====================================== ================= ======= =============
byte buffer    u_buffer_bank0, u_buffer_bank1         fakeram7_64x256   2       33.25 x 46.8
type table     u_type_table                           fakeram7_128x64   1       16.72 x 21.6
descriptors    u_descriptor_l0w0, u_descriptor_l0w1,  fakeram_256x64    4 or 6  16.72 x 42.0
               u_descriptor_l1w0, u_descriptor_l1w1,
               and with three lanes
               u_descriptor_l2w0, u_descriptor_l2w1
frame stack    u_frame_ram                            fakeram_32x46     1       6.08 x 11.2
arena          u_arena_bank0 to u_arena_bank7         fakeram_256x64    8       16.72 x 42.0
============== ====================================== ================= ======= =============

The byte buffer holds 4 KB of beats, interleaved between the two banks by beat
parity. The descriptor banks hold one copy of the descriptor table for each
lane, one bank for each way, so ``u_descriptor_lKwW`` is way ``W`` of lane
``K``. Arena bank k holds bytes 8k to 8k+7 of each
64-byte arena row.

2 Normal operation
==================

2.1 Ingress
-----------

Beats are accepted on the ingress port into a two-entry skid buffer and
written to the byte buffer. The buffer banks take one read and one write per
cycle. A write skid entry moves a write off the parity of the current read and
serves as the bypass when the buffer is empty. The start, end, byte count and
root type of a beat do not fit the buffer rows, so a message queue in flops
holds the root type, the end beat and its byte count for up to 16 messages.
``in_ready`` is low while the queue or the buffer is full and while
``CTRL.enable`` is clear.

The aligner marks varint terminators and wire types. For each byte position
``q`` of the window it precomputes the length of a scalar field or LEN header
starting there, with a flag for a LEN field, an invalid wire type, a varint
over 10 bytes and an invalid tag. The end of that field, ``end[q] = q +
len[q]``, is the window position after its last byte. The window is two beats
(64 bytes) with two lanes and three beats (96 bytes) with three. One more beat
is held ahead, so that the lengths are ready when the window advances by one
beat.

2.2 Field decoding
------------------

The decoder keeps the position ``p`` of the next field in the window. Lane 0
decodes the field at ``p``, and lane ``k`` decodes the field after that of
lane ``k-1`` in the same cycle. A LEN field, a frame end or the message end
stops the lanes after it, which then decode nothing in that cycle. The frame
end is held relative to the window, so each lane's check is a compare against
a position. Tag extraction, value decoding (varint, zigzag, fixed32,
fixed64), hashing, descriptor reads and arena writes follow in later pipeline
stages and never feed back into the recurrence. The window advances by at most
one beat a cycle.

With two lanes the recurrence closes in one cycle as two lookups and two
adds. Lane 1 decodes at ``end[p]``, and the next position is
``end[end[p]]``. The position stays within the first beat, and because of the
field length bound (section 3.1) the next position is at most 61.

With three lanes the aligner also computes, one stage ahead and for every
position of the window, the end of the second field from there,
``end2[q] = end[end[q]]``. The lanes decode at ``p``, ``end[p]`` and
``end2[p]``, and the next position is ``end[end2[p]]``, so the recurrence
stays two chained lookups. Three fields can take more than a beat, so the
window rule is as follows:

* The position ``p`` may run to byte 63 of the window.
* A lane whose field would end past byte 95 (``end`` above 95) waits for the
  next cycle.

The next position is therefore at most 95 and, after a one-beat advance, at
most 63. Because a field is at most 15 bytes, the ``end`` of lanes 0 and 1 is
at most 93 from any allowed position, and only lane 2 can wait. Three fields of the
workload take about 24 bytes on average, and 5 of its 1,056 three-field
cycles take 33, so the position passes byte 31 after an advance in those
cycles and a wait is rare. For example, three 11-byte fields from byte 31 end
at byte 64, and the next cycle starts at byte 32 after the advance.

A LEN field's tag and length are decoded in the first cycle and the descriptor
is read in the second. In the third cycle the descriptor is compared and acted
on, and a nested type reads the type table. The next field is decoded in the
fourth cycle. A string is copied at 32 bytes a cycle from the window into
whole arena words.

2.3 Lookup and frames
---------------------

Each lane hashes the field number with the seed of the current frame's type
into a set index, reads both ways of that set from its own descriptor copy and
compares them (section 3.3). A hit gives the descriptor, and a miss marks an
unknown field, which is skipped. A nested message pushes a frame with its end
offset, object base, type and hash seed, and its object is allocated at the
push. At the frame end the frame pops in two cycles (frame stack and presence
word read, then the type table read for the parent's object size). Pops at one
offset are taken one after another.

The presence bits of the open frame are held in a register. They are written
whole to word 0 of the object when a child is pushed and when the frame pops,
and read back from word 0 when the child pops. A read-back of a word that is
still queued for writing waits until that write is made, and a queued write
of another word does not delay it.

2.4 Arena and drain
-------------------

The arena writer bump-allocates the objects and string copies of each message
in the arena ring (section 3.8). With two lanes it takes up to four word writes
a cycle, at most two to one bank, through a four-entry queue for each bank.
With three lanes, three slot writes and the presence update can come in one
cycle, and more often to one bank. Its write steering and queue depth are then
set from a count of bank conflicts over the workload with the drain running,
because a single hold cycle in a 64-field message misses the field rate goal
(section 13). The macros have no write mask, and each arena write is a whole
64-bit word. A written-word map with one flop for each arena word records the
words that fields wrote.

A message is drained only after it has finished, while later messages are
decoded. Decode writes win a bank over the drain. The drain reads each bank of
its next row in any cycle that leaves that bank free, into a one-row staging
register, and sends a beat of four words once they are all in. Words that no
field wrote are sent as zero, and the drain clears the map bits that it
passes. A string copy on banks 2 to 5 leaves banks 6, 7, 0 and 1 to the drain,
so copy and drain both run at 32 bytes a cycle.

The allocator stalls the decoder while undrained messages hold the words that
it needs. The stall backs up through the byte buffer to ``in_ready``. The
drain waits while a message would overrun ring space that the scheduler has
not yet returned (section 3.10). A completion is sent after the last beat of
its message is accepted, in message order. Up to five finished messages wait
for the drain. A sixth stays in the decoder, so ``decoder_idle`` is clear until
one drains.

2.5 Register port and tables
----------------------------

Register requests cross from ``reg_clk`` to ``clk`` through a four-phase level
handshake, with request and acknowledge each passed through a two-flop
synchronizer and the address and data held stable. A ``CTRL`` write loads
both ``CTRL.enable``, which starts and stops ingress, and ``CTRL.enum_kind``,
which selects how kind 6 is decoded (section 3.4). Tables are accessed only
while ingress is stopped and the decoder is idle (Dunbarton-DSER Interface,
section 3.1). A descriptor write goes to the copies of every lane.

3 Data formats
==============

3.1 Wire format
---------------

A field is a tag varint (``field_number << 3 | wire_type``) followed by its
value. The elements and their limits are listed below. The largest scalar
field and the largest LEN header are both 15 bytes.

============ ============================================ =======
Element      Form and limit                               Error
============ ============================================ =======
tag          at most 5 bytes, value below 2^32, field     3
             number not 0
wire type    0 varint, 1 fixed64, 2 LEN, 5 fixed32        1
             (3, 4, 6 and 7 are invalid)
varint       at most 10 bytes, bits above bit 63 dropped  2
fixed32      4 bytes, little-endian
fixed64      8 bytes, little-endian
LEN          length varint (at most 10 bytes), then that  2
             many payload bytes
============ ============================================ =======

Repeated occurrences of a field are decoded in order, and the slot value of
the last one stands. A string or nested message is copied or allocated again
for each occurrence.

3.2 Type entry
--------------

The type table holds 128 entries of 64 bits, indexed by the 7-bit type. The
fields are listed below. A type is valid when its valid bit is set and its
object size is not 0.

========= ============ ===============================================
Bits      Field        Meaning
========= ============ ===============================================
[63]      valid        entry in use
[62:19]   reserved     written as 0, read back as written
[18:8]    size         object size in words, 1 to 2,047
[7:0]     seed         hash seed of the type's descriptors
========= ============ ===============================================

3.3 Descriptor
--------------

The descriptor table holds 512 entries of 64 bits, two ways of 256 sets. Entry
``e = way * 256 + set``. The fields are listed below.

========= ============= ==============================================
Bits      Field         Meaning
========= ============= ==============================================
[63]      valid         entry in use
[62:56]   type          message type that owns the field
[55:27]   field         field number, 29 bits
[26:24]   kind          value kind (section 3.4)
[23:13]   slot          word index of the value inside the object
[12:7]    presence      presence bit number in word 0
[6:0]     nested        type of the child object (kind 5)
========= ============= ==============================================

The set index is computed from the field number ``fn`` and the seed of the
current frame's type::

    set = fn[7:0] ^ fn[15:8] ^ fn[23:16] ^ {3'b0, fn[28:24]} ^ seed

Both ways of the set are read. A way hits when it is valid, its type equals
the current type and its field number equals ``fn``. If both ways hit, way 0
is taken. If neither hits, the field is unknown and is skipped.

3.4 Kinds
---------

The kinds and the wire type that each accepts are listed below. Any other
pairing is error 7.

====== ================ ==================== =========================================
Kind   Name             Wire type            Slot value
====== ================ ==================== =========================================
0      uint             0                    decoded 64-bit value
1      sint             0                    zigzag decoded, ``(v >> 1) ^ -(v & 1)``
2      fixed32          5                    zero-extended to 64 bits
3      fixed64          1                    64-bit value
4      string, bytes    2                    ``offset << 32 | L`` of the copy
5      message          2                    ``offset << 32 | size`` of the child
6      enum             0 while              decoded 64-bit value, as kind 0
                        ``CTRL.enum_kind``
                        is set, else none
7      reserved         none                 always error 7
====== ================ ==================== =========================================

For kinds 4 and 5, ``offset`` is the byte offset from the region start of the
string copy or child object, ``L`` is the string length in bytes and ``size``
is the child object size in bytes. For a string of length 0 the offset is the
bump position.

Kind 6 holds the enum fields of a schema, which schema compilers map to that
kind. While ``CTRL.enum_kind`` is set, a kind 6 field is decoded and stored
exactly as kind 0, in whichever lane decodes it. The decoded 64-bit varint value is written to its slot
without zigzag decoding, and its presence bit is set. Wire types 1, 2 and 5
give error 7 on kind 6, as they do on kind 0. While the bit is clear, kind 6
gives error 7 on every wire type. Kind 7 is reserved and gives error 7 on
every wire type whatever the bit. A table read returns the kind as written.

The decoder reads ``CTRL.enum_kind`` in the compare stage of each field, so a
change of the bit while messages are queued or in decode takes effect between
two fields. The outcomes for those messages are given in Dunbarton-DSER
Interface, section 5.

3.5 Frame entry
---------------

The frame stack (one 32 x 46 macro) holds one entry for each level, with the
root at level 1. A frame entry holds the fields below. Their order inside the
word is not visible at any port.

============== ====== ================================================
Field          Bits   Meaning
============== ====== ================================================
end offset     16     byte offset of the frame end in the message
object base    11     arena word address of the frame's object
type           7      the frame's message type
seed           8      hash seed of that type
spare          4      unused
============== ====== ================================================

3.6 Object layout
-----------------

An object is a run of whole 64-bit words, as many as its type's size. Word 0
is the presence word, in which bit ``p`` is set when a field with presence bit
``p`` was decoded in that object. Word ``s`` holds the value of the field with
slot ``s``, for ``1 <= s < size``. A word holds its bytes little-endian, so
byte ``b`` of a word is bits ``8b+7`` to ``8b``, and region byte ``8w+b`` is
byte ``b`` of region word ``w``.

3.7 String copy
---------------

A string or bytes field of length ``L`` takes ``ceil(L/8)`` words at the bump
position, and none when ``L`` is 0. The string bytes fill the words in order
from byte 0 of the first word. Bytes of the last word beyond the string are
written as zero.

3.8 Arena and region layout
---------------------------

The arena is 2,048 words of 64 bits in eight banks, with bank = word address
mod 8 and row = word address / 8. It is used as a ring. Each message gets one
contiguous region of the ring, starting at a word address that is a multiple
of 4. Words are allocated in this order:

1. The root object, of the size given by the type entry of ``in_type``, at
   region word 0.
2. Then, in decode order, the copy of each string field and the object of
   each nested message field, each at the bump position when the field is
   decoded.

The region length ``N`` is the number of words allocated. A message whose
region would outgrow the arena ends with error 6. Words of the region that no
field wrote are sent as zero.

3.9 Drained beats
-----------------

A good message is drained as ``ceil(N/4)`` beats of 32 bytes in order. Beat
``i`` carries region words ``4i`` to ``4i+3``, with word ``4i+j`` in
``wr_data[64j+63:64j]``. The mask bits of the bytes of words below ``N`` are
set and all others are clear. The beat address is given in section 3.10.

3.10 Destination ring
---------------------

The destination ring is set by ``DEST_BASE`` (32-byte aligned) and
``DEST_SIZE`` (bytes, a multiple of 32, at least 32,768). The ring space is 0
until ``DEST_BASE`` is written. Writing ``DEST_BASE`` sets the write offset to
0 and the space to ``DEST_SIZE``. A served ``DEST_SIZE`` write leaves the ring
unset, with the space at 0, until the next ``DEST_BASE`` write, so returns are
refused and no message is drained in between. ``DEST_OFFSET`` keeps its old
value until that write. Because the new ring starts with its whole space free,
the scheduler changes the ring only once it has returned all space
(``DEST_RETURN`` reads ``DEST_SIZE``), and returns nothing for the old ring
after the change.

A good message needs ``B = 32 * ceil(N/4)`` bytes. Its drain starts only when
the space is at least ``B``, and the space is then reduced by ``B``. Beat
``i`` goes to::

    wr_addr = DEST_BASE + ((offset + 32 * i) mod DEST_SIZE)

After the message the offset advances by ``B``, modulo ``DEST_SIZE``. The
scheduler returns space by writing ``DEST_RETURN``, whose value (low 5 bits
ignored) is added to the space. A return is refused when the ring is unset or
when the sum would exceed ``DEST_SIZE``. An errored message writes nothing and
needs no space.

3.11 Completions
----------------

Each message gives one completion, in message order. A good message's
completion is offered after its last beat is accepted, with its ring offset
and a length of ``8 * N`` bytes. An errored message's completion carries the
ring offset at which the next message would start, a length of 0 and the error
code. The sequence number is 0 for the first message after ``rst_n`` and
counts all messages, errored ones included. The completion fields are listed
in Dunbarton-DSER Interface, section 4.2.

4 Register map
==============

Registers are 32 bits wide at word addresses on ``reg_addr``. The map is
listed below with the value of each register after ``rst_n``. The fields and
access rules are given in Dunbarton-DSER Interface, section 3.

================ ==================== ======= ============ ===============================
Address          Register             Access  Reset        Content
================ ==================== ======= ============ ===============================
0x0000           ID                   RO      0x4453_000L  block code, lane count L
0x0001           CTRL                 RW      0x0000_0000  enable, memory test start,
                                                           enum kind
0x0002           STATUS               RO      0x0000_000F  idle and empty flags, memory
                                                           test state, ring set
0x0003           ERROR                RW1C    0x0000_0000  refused accesses
0x0004           MBIST_FAIL           RO      0x0000_0000  fail bit of each macro
0x0005           MBIST_CYCLES         RO      0x0000_0000  length of the last memory test
0x0008           DEST_BASE            RW      0x0000_0000  ring base address
0x0009           DEST_SIZE            RW      0x0000_8000  ring size in bytes
0x000A           DEST_RETURN          W, R    0x0000_0000  space return, current space
0x000B           DEST_OFFSET          RO      0x0000_0000  ring write offset
0x000C           MSG_COUNT            RO      0x0000_0000  completions and errored messages
0x0010           PERF_SCALAR_FIELDS   RO      0x0000_0000  scalar fields decoded
0x0011           PERF_SCALAR_CYCLES   RO      0x0000_0000  cycles of scalar decoding
0x0012           PERF_STRING_BYTES    RO      0x0000_0000  string bytes copied
0x0013           PERF_STRING_CYCLES   RO      0x0000_0000  cycles of string copying
0x0014           PERF_GAP_CYCLES      RO      0x0000_0000  cycles between messages
0x0015           PERF_LEN_CYCLES      RO      0x0000_0000  cycles of LEN field overhead
0x0016           PERF_MESSAGES        RO      0x0000_0000  messages decoded
0x0017           PERF_CLEAR           W       none         clears 0x0010 to 0x0016
0x1000 to 0x10FF TYPE                 RW      kept         type entries, two words each
0x2000 to 0x23FF DESC                 RW      kept         descriptors, two words each
================ ==================== ======= ============ ===============================

Table contents are held in the SRAM macros and are undefined at power-up.
``ID`` reads 0x4453_0002 with two lanes and 0x4453_0003 with three.
``MBIST_FAIL`` has one bit for each macro, [15:0] with two lanes and [17:0]
with three (section 8). ``CTRL`` bit 2 (``enum_kind``) was added in release
3.2 by a metal-only change and has been part of the RTL since release 4.0.

5 Errors
========

A message ends with an error status when one of the causes below is seen. The
code is reported in ``done_status``.

====== ============ ======================================================
Code   Name         Cause
====== ============ ======================================================
0      ok           no error
1      wire_type    tag wire type 3, 4, 6 or 7
2      varint       a value or LEN length varint over 10 bytes
3      tag          tag over 5 bytes, tag value of 2^32 or more, or field
                    number 0
4      frame        a field, skip, string or nested message crosses its
                    frame end or the message end, or ``in_end`` comes
                    inside a field or an open nested message
5      depth        a push beyond the 32 levels of the frame stack
6      size         region over 2,048 words, the whole arena
7      kind         descriptor kind does not accept the wire type
                    (section 3.4), which includes kind 6 while
                    ``CTRL.enum_kind`` is clear and kind 7 always
8      slot         slot 0, or slot not below the object size
9      type         root or nested type whose type entry is not valid
10     length       message over 65,535 bytes
11     beat         a beat before ``in_end`` with ``in_bytes`` other than
                    32, or any beat with ``in_bytes`` of 0 or over 32
12     restart      ``in_start`` inside a message
====== ============ ======================================================

One status is reported for each message, chosen by these rules:

1. An ingress error (10, 11 or 12) takes precedence over all other errors.
2. Error 9 for the root type is found before any field.
3. Otherwise the status is that of the first field, in byte order, that has
   an error (section 5.1). The fields after it are not judged.
4. A nested field whose payload runs past the message end gives error 4 at
   that field, whatever the fields inside it hold.

Every field, skip and string copy is bounded by its frame end, and also by the
message end once the ``in_end`` beat has been received. A length that runs
past the message end therefore ends the message with error 4 and never
consumes the next message. The faults of section 5.1 are flagged in the
precomputed lengths, so that no field taken by the recurrence breaks the
length bound of section 3.1.

After an error the rest of the message up to ``in_end`` is discarded, its
arena space is released and its written-word map bits are cleared. A message
with error 10 or 11 is completed at the faulty beat. Its later beats up to
``in_end`` are dropped, and a beat with ``in_start`` starts the next message.
An ``in_start`` inside a message ends the old message with error 12, and the
beat starts the new message normally. A beat with ``in_start`` clear outside a
message is accepted and dropped. A beat with both ``in_start`` and ``in_end``
is a one-beat message.

5.1 Faults of one field
-----------------------

The end of a field is its frame end or the message end, whichever comes
first. The faults of a field are listed below with their codes and the bytes
that each one rests on.

=========================================== ==== ===================================
Fault                                       Code Bytes it rests on
=========================================== ==== ===================================
no terminator in the first 5 tag bytes      3    the first 5 tag bytes
5th tag byte over 0x0F                      3    the 5 tag bytes
field number 0                              3    the tag bytes
wire type 3, 4, 6 or 7                      1    the tag bytes, or the first 5 tag
                                                 bytes of a tag with no terminator
                                                 in them
value or LEN length varint over 10 bytes    2    the tag bytes and the first 10
                                                 value bytes
=========================================== ==== ===================================

A fault counts only when every byte that it rests on lies before the end of
the field. The status of the field is the lowest code among its counted
faults. A field with no counted fault is error 4 when its tag and value, or
its tag, LEN length and payload, run past its end. Otherwise the field has no
error of its own, and its descriptor is looked up. A field with several faults
of its descriptor or its push gives the first of 7, 8, 5, 9 and 6, in that
order.

Some fields and their status are listed below.

=============================================================== ======
Field                                                           Status
=============================================================== ======
tag with no terminator in 5 bytes and wire type 3, all before   1
the end
field number 0 and a value varint over 10 bytes, all before     2
the end
field number 0, tag before the end and value cut by the end     3
5th tag byte over 0x0F, tag before the end and value cut by     3
the end
tag of 2 to 5 bytes with wire type 3, cut by the end            4
=============================================================== ======

6 Resets
========

Each reset asserts asynchronously and is released through a two-flop reset
synchronizer (``reset_sync``). All other registers have a synchronous reset
from the synchronized reset, which is distributed through a pipeline of
registers and ORed into the enable of each register group's clock gate, so
that gated groups are clocked while in reset. The macros' clock gates follow
their chip enables alone, since a macro holds no reset state. ``in_ready``, ``wr_valid``, ``done_valid`` and
``reg_ack`` are gated by the asynchronously asserted reset of their domain, so
no port accepts or offers a transfer from the first moment of reset. With
``test_mode`` set, the synchronizers are bypassed by the reset pins.

The resets and their minimum lengths are listed below. The clock of each
domain must run during its reset, and ``clk`` must also run during
``reg_rst_n``.

=========== ========================= ================= ============================
Reset       Domain                    Minimum length    Length covers
=========== ========================= ================= ============================
rst_n       core (clk)                16 clk cycles     synchronizer, reset pipeline,
                                                        clock-gated groups
reg_rst_n   register port crossing,   4 reg_clk cycles  reg_clk synchronizer, the two
            both sides                                  clk flops of the core side and
                                                        a table access in service
                                                        (section 6.2)
=========== ========================= ================= ============================

6.1 rst_n alone
---------------

``rst_n`` clears all core state: the skid and byte buffers, the message queue,
the decoder, the frames, the arena map and pointers, the completion queue, the
counters, the memory test state and the registers (``CTRL.enable`` and
``CTRL.enum_kind`` clear, ``DEST_BASE`` 0 with the ring unset, ``DEST_SIZE``
and ``ERROR`` at their reset values). Table contents are kept. Messages in
flight are lost without a completion, and an offered beat or completion is
withdrawn. Beats already accepted stay written.

The register crossing is not reset by ``rst_n``. A register request is not
served while the core is in reset. It waits and is served once the core is out
of reset. A request already served before ``rst_n`` asserted is acknowledged
with its data.

After ``rst_n`` the ring is unset, so ``DEST_RETURN`` writes are refused until
``DEST_BASE`` is written again. A space return held across the reset is
therefore refused and cannot corrupt the new ring. Before ``DEST_BASE`` is
written again, the scheduler must have finished with the objects of the old
ring, because the new ring starts at offset 0 with its whole space free.

6.2 reg_rst_n alone
-------------------

``reg_rst_n`` resets the ``reg_clk`` side of the crossing. The core side
synchronizes both the assertion and the release of ``reg_rst_n`` through two
``clk`` flops and drops a request that it has taken but not yet issued. An
access already in service completes, and the core side keeps the record of a
request that it has served and not yet delivered. Core registers, ``CTRL``
included, tables and traffic are not affected.

A request is delivered when ``reg_rst_n`` is still high at the ``reg_clk``
edge that ends its ``reg_ack`` pulse, the edge at which the requester takes
the acknowledge. A request open at the assertion therefore got no
acknowledge and is not delivered, and it takes effect exactly
once if the requester holds it through the reset or presents it again,
unchanged, as its first request after it. Such a request, equal in
``reg_write``, ``reg_addr`` and ``reg_wdata`` to a served and undelivered one,
is acknowledged without a second service, and a read returns the data read at
its service. Any other request is served, and once taken it ends the record
of the undelivered one, even when a second reset drops it before its service.
A request given up at the reset may or may not have taken effect
(Dunbarton-DSER Interface, section 5).

The table request and the space return are read from the core-side copies of
the crossing until the request is acknowledged. The copies load only when the
core side takes a request, never during ``reg_rst_n``, so an access cut by the
reset stays whole.

The crossing needs ``reg_clk`` at most at half the core clock (200 MHz
against 850 MHz or 1 GHz), for two reasons:

- A ``reg_rst_n`` of the minimum length must outlast an access that the core
  side has just issued. With the release through the port's reset
  synchronizer, it holds the core side in reset for about five ``reg_clk``
  cycles, and a table access ends six ``clk`` cycles after its issue. An
  access that ends after the core side has left the reset raises the
  acknowledge, and the port answers the next request with it, unserved.
- The delivery level lasts a single ``reg_clk`` cycle when ``reg_rst_n``
  asserts in the cycle after the edge that ends ``reg_ack``, since the port's
  reset register follows ``reg_reset_n`` one edge late. The core side sees the
  level only when a ``clk`` edge falls inside that cycle. Otherwise it keeps
  the record of the served request, and an equal request after the reset is
  acknowledged as its repeat and never served.

The first reason fails above about five sixths of the core clock and the
second above the core clock. Half leaves room for the two-flop synchronizers
on both sides.

7 Modes
=======

The block has three modes, set as listed below. The memory-test select is an
internal signal of the memory test controller.

======== ========================= ========== ======== ===================
Mode     Clocks (section 10.1)     test_mode  scan_en  Memory-test select
======== ========================= ========== ======== ===================
func     functional                0          0        0
shift    shift                     1          1        not used
mbist    functional                0          0        1
======== ========================= ========== ======== ===================

In func the memory test controller is clock-gated and its select holds the
SRAM multiplexers on the functional path.

The select is the controller's ``running`` register. It rises at the clock
edge that takes the start and falls at the edge after the last compare. No
macro is enabled, on either side of the multiplexers, in the cycle that
follows either change: the first test operation is registered one cycle after
the select rises, the last one ends two cycles before it falls, and the
functional side is idle by the start conditions of section 8 on both sides of
the test. A macro can therefore take the select's new value one cycle late
without effect, so the paths from the select to the macro pins and to the
enables of the macros' clock gates are two-cycle paths (setup 2, hold 1). The
select's other paths keep one cycle, among them the enable of the memory test
controller's own clock gate, which ``running`` alone holds open after the
start pulse. A testbench
assertion checks the rule at every change of the select in every run. The
func constraints hold the select at 0 by case analysis. The mbist constraints
leave it free and carry the two-cycle rule, so the select's changes at the
start and end of a test are timed at sign-off and in the hand-off views, as in
the layout.

8 Memory test
=============

A write of ``CTRL`` with bit 1 set starts the memory test. The start is
accepted only with ingress held off and the decoder, ingress, arena and
completion queue idle and empty, so that no message or table write is lost to
the test. Such a write loads neither ``CTRL.enable`` nor ``CTRL.enum_kind``,
whether the start is accepted or refused. The exact conditions, and the
accesses refused while the test runs, are given in Dunbarton-DSER Interface,
section 3.1.

The test runs March C- on all macros at once (16 with two lanes, 18 with
three), at speed, with one address sequence over 0 to 255. A macro takes part only at the addresses below its
depth. The elements are listed below. Data words are all zeros or all ones.

======== ============ ==============
Element  Order        Operations
======== ============ ==============
1        up           w0
2        up           r0, w1
3        up           r1, w0
4        down         r0, w1
5        down         r1, w0
6        down         r0
======== ============ ==============

Ten operations a word over 256 addresses take 2,560 cycles. With its start and
finish a test lasts about 2,600 cycles at either lane count, against the goal
of section 13.
``MBIST_CYCLES`` holds the measured length. Each macro has a sticky fail bit
in ``MBIST_FAIL``, cleared at the start, in the order listed below. The field
is [15:0] with two lanes and [17:0] with three, so the bits of the two-lane
macros keep their places. Done and pass (no fail bit set) are read in
``STATUS``.

======== ==================================================
Bits     Macro
======== ==================================================
0, 1     byte buffer bank 0, bank 1
2        type table
3, 4     descriptors, lane 0, way 0 and way 1
5, 6     descriptors, lane 1, way 0 and way 1
7        frame stack
8 to 15  arena bank 0 to bank 7
16, 17   descriptors, lane 2, way 0 and way 1 (three lanes)
======== ==================================================

Because the test leaves the macro contents undefined, the tables must be
loaded again after it.

9 Floorplan
===========

The two-lane levels share the floorplan of sections 9.1 to 9.3. The
three-lane derivative has an outline and an upper leg of its own (section
9.4) and keeps the rest.

9.1 Outline
-----------

The outline is an L-shaped polygon die whose bounding box has a 1.6:1 aspect
ratio. The upper right corner, 40% of the width and 45% of the height, belongs
to the RPC scheduler and holds no cells, wires or grid of this block. The
macro area follows from the sizes in section 1.2.

=================== ======= ================= ==============
Macro               Count   Area each (um2)   Total (um2)
=================== ======= ================= ==============
fakeram7_64x256     2       1,556.1           3,112.2
fakeram7_128x64     1       361.2             361.2
fakeram_256x64      12      702.2             8,426.9
fakeram_32x46       1       68.1              68.1
all macros          16                        11,968.3
=================== ======= ================= ==============

With about 7,300 um2 of cells and a starting utilization of 53%, counted as
cells and macros over the area of the L, the outline is derived as follows.

1. The L area is (7,300 + 11,968) / 0.53 = 36,355 um2.
2. The L is the box less the corner, 1 - 0.40 x 0.45 = 0.82 of the box, so
   the box area is 36,355 / 0.82 = 44,336 um2.
3. With width W = 1.6 H, H = sqrt(44,336 / 1.6) = 166.5 um and W = 266.3 um.

The resulting sizes are listed below.

=================== ================= ==================================
Part                Size (um)         Note
=================== ================= ==================================
bounding box        266.3 x 166.5
lower leg           266.3 x 91.6      full width, 55% of the height
upper leg           159.8 x 74.9      60% of the width, on the left
scheduler corner    106.5 x 74.9      keep-out, upper right
=================== ================= ==================================

These sizes rest on the cell estimate. The outline was set again from the
measured area at RTL freeze and does not grow after that.

9.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 9f1145a. Its synthesized netlist has 63,030
cells and 12,073 registers, with 8,714.2 um2 of cells by their LEF sizes
and 11,968.3 um2 of macros. At 53% the L holds (8,714.2 + 11,968.3) / 0.53
= 39,024 um2, and the outline snapped to the row and site grid is listed
below. The floorplan script holds these areas, so a later netlist is placed
in the same outline.

=================== =================== ==================================
Part                Size                Note
=================== =================== ==================================
bounding box        275.616 x 172.260   47,477.6 um2, 1.600:1
notch corner        x 165.348, y 94.500 notch 110.268 x 77.760 um
L area              38,903.2 um2        53.16% at the start
=================== =================== ==================================

From RTL freeze on, an RTL change needs a reason from a report, a review
finding or a failing test.

9.2 Pins
--------

The pins of each interface are placed on one edge, as listed below. The block
has 825 signal pins.

================== ============================= ====== =========== ===========
Interface          Edge                          Pins   Edge (um)   Pitch (um)
================== ============================= ====== =========== ===========
ingress            left, between the byte        273    72.9        0.27
                   buffer banks
write stream       right edge of the lower leg   322    91.6        0.28
completion         notch, horizontal edge        77     106.5       1.38
register port      notch, vertical edge          85     74.9        0.88
scan, test, clocks bottom, between byte buffer   68     38.8        0.57
                   bank 0 and the arena
================== ============================= ====== =========== ===========

The ingress edge is the densest and uses both M4 and M6. The bottom edge
carries ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``clk`` and
``rst_n``. The register port edge also carries ``reg_clk`` and ``reg_rst_n``.

9.3 Placement
-------------

The first placement is listed below, with coordinates from the lower left
corner. Each macro is placed R0 or MY so that its pin edge faces its logic.

==================== ===========================================================
Object               Place
==================== ===========================================================
byte buffer bank 0   lower left corner, MY, pins east
byte buffer bank 1   upper left corner, MY, pins east
aligner              just inside the ingress pins, between the buffer banks
field decoder        corner of the L, about x 75 to 135 and y 55 to 120
descriptor banks     top edge of the upper leg above the decoder, one facing
                     pair (MY and R0 around a logic channel) for each lane
type table, frames   upper leg next to the notch, beside the register port
arena banks          bottom edge of the lower leg, x about 72 to 250, four
                     facing pairs, banks 0 to 7 from left to right
writer and drain     band above the arena banks, with write request registers
                     beside each pair
drain outputs        just inside the write stream pins
completion queue     below the notch horizontal edge, above the drain
==================== ===========================================================

Each beat thus runs along the lower leg from the left edge past the arena
banks to the right edge. The macros on the top edge of the upper leg (bank 1,
four descriptor banks and the type table) take 116.9 um of its 159.8 um. The
arena banks take 133.8 um of the bottom edge. The arena banks are 42.0 um
high, which leaves a band of 49.6 um above them in the lower leg. The decoder
is within about 50 um of its descriptor banks. Arena writes cross 105 to 260
um, so they are registered near the decoder and again beside each bank pair.
Halos and soft blockages keep logic out of the macro channels, except for the
pin channels.

9.4 Three-lane floorplan
------------------------

The outline of ``dser3`` is an L of the same form, with a 1.6:1 bounding box
and the scheduler's corner of 40% of the width and 45% of the height. It is
set from a starting utilization of 53% at the derivative's own RTL freeze and
does not grow after that. The area at that freeze is held as the
``die_area_um2`` goal of ``signoff/dser3.toml``. The two more 256x64 macros
bring the macro area to 13,372.8 um2, as listed below.

=================== ======= ================= ==============
Macro               Count   Area each (um2)   Total (um2)
=================== ======= ================= ==============
fakeram7_64x256     2       1,556.1           3,112.2
fakeram7_128x64     1       361.2             361.2
fakeram_256x64      14      702.2             9,831.4
fakeram_32x46       1       68.1              68.1
all macros          18                        13,372.8
=================== ======= ================= ==============

With the estimate of about 10,000 um2 of cells, the outline is derived as in
section 9.1.

1. The L area is (10,000 + 13,373) / 0.53 = 44,100 um2.
2. The box area is 44,100 / 0.82 = 53,780 um2.
3. H = sqrt(53,780 / 1.6) = 183.3 um and W = 293.3 um.

The lower leg is then 293.3 x 100.8 um and the upper leg 176.0 x 82.5 um. A
descriptor pair with its 14 um pin channel is 47.44 um wide, so byte buffer
bank 1, three pairs and the type table would need about 198 um of the top
edge with their halos, and two rows of banks (86 um with a halo) do not fit
the leg's height. The first placement of the upper leg is therefore as listed
below. The lower leg keeps the placement of section 9.3.

==================== ===========================================================
Object               Place
==================== ===========================================================
byte buffer bank 1   upper left corner, MY, pins east
descriptor banks     lanes 0 and 1 in facing pairs along the top edge, which
                     with bank 1 and the type table takes about 151 um
lane 2 descriptors   a facing pair under the lane 0 pair, about y 97 to 139
field decoder        east of the lane 2 pair, about x 84 to 160 and y 60 to
                     139
type table, frames   upper leg next to the notch, beside the register port
==================== ===========================================================

Every descriptor pin channel is then within about 20 um of the decoder. The
768-bit window runs from the aligner past the lane 2 pair to the decoder, so
the aligner's remaining area and the window's route are checked on a
placement before the outline is set. The floorplan is reviewed before the
first layout (Dunbarton-DSER Design Review, section 9).

The pins keep their edges and their order (section 9.2), with edge lengths and
pitches that follow the outline. Scan is 32 chains balanced within 10 flops,
each in one leg. The grid, the drop limit, the SLVT share, the routing layers,
the port budgets, the macro clock gates and the spares are those of the 850
MHz two-lane level.

10 Clocking and timing
======================

10.1 Clocks
-----------

The clocks are listed below. The clock targets apply at the SS corner (0.63 V,
100 C), and hold is checked at FF as well. Setup and hold are signed off at
both corners with extracted parasitics and 5% OCV. Uncertainty is 35 ps for
setup and 8 ps for hold on all clocks in all modes.

========= ============================== ========== ===============================
Clock     Modes                          Period     Entry
========= ============================== ========== ===============================
clk       func, mbist                    1.176 ns   bottom edge
reg_clk   func, mbist                    5.0 ns     notch vertical edge
both      shift                          10.0 ns    as above, one waveform
========= ============================== ========== ===============================

``clk`` drives one tree with a clock gate for each register group. Each SRAM
macro has a clock gate of its own, enabled by the macro's chip enable after the
memory test multiplexer, so a macro is clocked only in the cycles in which it
is accessed. The gate stands beside the macro's clock pin as a leaf of the
register tree, with no separate macro tree, and the gated clock must reach the
macro within the skew of the registers at its pins. The
port registers on the left, right and notch edges are balanced as leaves of
one trunk and must reach within 30 ps of the mean arrival. ``reg_clk`` clocks
about 200 flops next to the notch vertical edge.

In func and mbist, paths between ``clk`` and ``reg_clk`` are bounded by
``set_max_delay -ignore_clock_latency`` of 1.176 ns and ``set_false_path
-hold``, and never by clock groups. In shift both clocks have one waveform and
are timed together, so that hold across the lockup latch is checked.

10.2 Stage budget
-----------------

At 1,176 ps, uncertainty takes 35 ps, a scan flop 100 to 150 ps (clock to
output and setup, LVT to RVT) and the OCV derate most of the rest, which
leaves about 950 ps of logic and wire in a stage. The macros have typical
views only, so their arcs carry a 10% derate and a stage that starts at an
SRAM read leaves about 800 ps. Synthesis maps to LVT and RVT, and repair uses
SLVT where slack needs it, up to 35% of the cells. Figures that rest on the
SRAM models are estimates.

10.3 Port budgets
-----------------

Each interface has one external delay, applied to both directions. The budgets
and what they leave inside the block are listed below. The third column is the
period less the external delay and the setup uncertainty.

============== ============ ============= ======================================
Interface      External     Period less   Left for logic and wire
               delay        delay
============== ============ ============= ======================================
ingress        470 ps       671 ps        about 620 ps, pin to register
write stream   640 ps       501 ps        about 410 ps, register to pin
completion     530 ps       611 ps        about 520 ps, register to pin
register port  2.5 ns       2,465 ps      about 2.4 ns, on reg_clk
============== ============ ============= ======================================

The opposite direction of each interface is one ready signal, which goes from
a port register or into a skid buffer and so has the same budget with almost
no logic. The scan and test pins are static in func and mbist, where they get
half the period as external delay. In shift all ports get 4 ns of the 10 ns
period. All ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF
load.

11 Power
========

Macro power is counted as 3 mW for each 64x256 or 256x64 macro and 2 mW for
each smaller one. That is 14 x 3 + 2 x 2 = 46 mW with two lanes, and 16 x 3 +
2 x 2 = 52 mW with three. With two lanes the logic adds an estimated
30 to 50 mW, for a block total of about 76 to 96 mW. Over the L of 36,355 um2
this is 2.1 to 2.6 W/mm2. At that density the grid is sized from the drop
analysis and not left at stock settings. These figures are estimates until the
workload run gives the activity for a power analysis.

The power of the workload run, as sign-off measures it at TT, must stay within
76.0 mW in the 850 MHz grade and 83.0 mW in the 1 GHz grade, a quarter below
the 101.7 and 111.2 mW of release 2.0. The macro views charge their clock pins
on every edge, enabled or not, and the workload accesses each macro in about
one cycle in ten, so the macro clock gates of section 10.1 carry most of the
cut. The three-lane level has no power goal of its own, and its workload power
is reported beside that of the 850 MHz two-lane level, by power group.
Dunbarton-DSER Power gives the figures.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps where signals allow,
and an M8 and M9 mesh, with the block's power pins on M9 over the whole L. The
M4 supply pins of each macro are joined by M5 straps over it. Signals use M1
to M7. The static IR drop must stay within 3% on each rail.

12 Test
=======

All flops except the reset synchronizers are scan flops (SDFH with QN only, so
the chains invert). There are 32 chains, balanced within 10 flops, and each
chain stays within one leg, with the number of chains in each leg set by its
flops. Each chain begins and ends with a flop next to its bottom-edge pins, on
the port branch of the clock tree. The ``reg_clk`` flops form the head of one
chain behind a lockup latch. ``scan_en`` drives the test enable of the clock
gates and has its own buffer tree. In the RTL ``scan_in`` is unread and
``scan_out`` is tied to 0, and the chains are stitched by the flow.

The chains are stitched after the first global placement and cut in angle
around the scan pins. The flops behind each clock gate follow one another in
a chain, in order of location, and the flops on the ungated root form one such
group. Scan neighbours behind two different gates see the skew between the
gated branches in shift, so they are kept to the few links where a chain
passes from one group to the next. A group is cut between chains only where it
is larger than one chain or where its flops lie in both legs. A chain may
differ from its balanced length by up to 4 flops so that a group stays whole.
Heads and tails are taken from the ungated root.

The memory test (section 8) runs in mbist mode at speed. It is shown on the
RTL and on the synthesized and routed netlists in the ``mbist`` run. The macro
simulation models can flip one stored bit of one macro, and the run uses this
to show a fail for each macro in turn. In func mode the test logic is held
static and clock-gated.

13 Throughput
=============

The testbench prints the figures below, ``mbist_cycles`` from the ``mbist``
run and the others from the workload run. The workload streams more than 32 KB
of messages back to back, over twice the arena, so the drain of earlier
messages runs throughout, with ``in_valid``, ``wr_ready`` and ``done_ready``
held high. It contains scalar-only messages of 64 fields and messages with
strings of 1,024 bytes.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Figure
     - Definition
     - Goal
   * - ``scalar_fields_per_cycle``
     - Fields decoded in the scalar-only messages, over the cycles from the
       first to the last field decode of each of those messages, inclusive and
       summed.
     - at least 1.0 a lane with two lanes, at least 0.969 a lane with three
   * - ``decode_lanes``
     - ``DECODE_LANES`` (2 or 3)
     - 3 at the three-lane level
   * - ``string_bytes_per_cycle``
     - String bytes copied in the 1,024-byte strings, over the cycles from the
       first to the last copy cycle of each string, inclusive and summed.
     - at least 32.0
   * - ``mbist_cycles``
     - ``MBIST_CYCLES`` after a memory test
     - at most 8,000

A field decode cycle is the cycle in which a lane takes the field from the
window. All stalls inside a message or a string count against the figure. The
field rate is two fields a cycle with two lanes and three with three. A
64-field message then takes 32 or 22 cycles, which gives 1.0 or 64/66 =
0.970 a lane, so neither goal leaves a stall cycle in a 64-field message. A
1,024-byte string must be copied in 32 cycles at either lane count. The cycles between messages
(``PERF_GAP_CYCLES`` over the gaps, as ``message_gap_cycles``) and the
overhead of a LEN field (``PERF_LEN_CYCLES`` over the LEN fields, as
``len_overhead_cycles``) are printed as figures of their own, with no goal.
The ``PERF_`` registers count the corresponding quantities in the block
(Dunbarton-DSER Interface, section 3.2).

14 Area
=======

The block is built eight times on the chip, so its standard-cell area counts
eight times. Release 5.0 takes area out of the same function: the lanes,
memories, clocks, modes, registers, ports and rates are those of release 4.0,
and release 4.0 stays buildable from its commit (9fd019b).

14.1 Targets
------------

The area is that of the level's netlist at synthesis, before scan insertion
and layout, at LEF sizes (``make area-classes``, which fails above the
target).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``dser``, ``dser_1ghz``
     - ``dser3``
   * - Standard-cell area at synthesis
     - at most 7,892 um2 (4.0: 8,769.3, -10%)
     - at most 9,977 um2 (4.0: 11,085.9, -10%)
   * - Outline
     - the L of section 9 (a 1.6:1 box less the scheduler's corner of 40% of
       the width and 45% of the height), set from 53% starting utilization at
       the 5.0 RTL freeze and never grown; about 270.4 x 169.0 um at the
       target
     - the same rule; about 293.2 x 183.3 um at the target
   * - Setup at SS at sign-off
     - at least +33.3 ps at 850 MHz and +27.1 ps at 1 GHz
     - at least +33.3 ps
   * - Workload power at TT and the power of the sustained-rate window
     - neither above release 4.0's (workload 68.25 and 71.69 mW)
     - neither above release 4.0's (workload 77.39 mW)

The cell targets are a floor: every class below whose measured saving keeps
the other targets is taken, so the result may go below them. The locked
limits, the power goals of 76.0 and 83.0 mW, the field rates, 32 string bytes
a cycle, the memory test length, 32 chains in one leg each within 10 flops,
spares within 20 um, the pin edges and the pin order of each edge are held.
The box area of each new outline is a goal on the die area in the level's
sign-off configuration; the locked ceilings stay those of release 4.0.

14.2 Where the area is
----------------------

Run 68 measured the release 4.0 netlists by class and by unit. The 1 GHz
netlist has 8,743.5 um2, close to the 850 MHz one below. A hold
multiplexer is the gate in front of an enabled register's data pin that reads
the register's own output; a reset gate is the gate in front of a
synchronously reset register's data pin. The unit figures come from a second
synthesis that keeps each module as a group of cells, optimised across its
borders, and agree with the flat netlist to 0.5% (two lanes) and 0.8% (three).

========================================= ============ ============
Class (um2, LEF sizes)                    Two lanes    Three lanes
========================================= ============ ============
Registers (12,074 and 14,384)             3,521.6      4,196.5
Hold multiplexers                         784.4        1,056.1
Reset gates                               52.2         63.7
Clock gates (25 and 28)                   6.6          7.3
Other logic                               4,404.4      5,762.3
Total                                     8,769.3      11,085.9
Bank queues (registers and their gates)   825.9        1,457.5
 one entry in all eight banks             about 207    about 243
Written-word map                          683.1        684.0
Drain output register and skid            284.8        274.3
========================================= ============ ============

The arena writer is the largest unit (2,961 and 3,981 um2), then the field
decoder (1,707 and 2,088), the ingress aligner (1,477 and 2,042) and the
arena drain (846 and 859). The aligner's windows already load through clock
gates, so its hold multiplexers are few (68 um2).

A synthesis of the release 4.0 RTL with inferred clock gates on every enable
of at least 32 register bits, used as a measurement only, gave 8,230.0 and
10,243.1 um2 (-539.3 and -842.8). Registers with a synchronous reset and an
enable were mostly left with their multiplexers there, since the reset takes
priority over the enable.

Bank conflicts over the workload, with the drain running
(``scripts/bank_conflicts.py``): with two lanes at most two writes fall on a
bank in a decode cycle (37 cycles), and the deepest queue is 3 entries; with
three lanes three writes fall on a bank in 5 cycles and two in 63, and the
deepest queue is 4 entries.

14.3 Classes
------------

**Resets (taken).** A data register whose every bit is loaded whole before any
read, and is read only where a valid bit, a count, a state or an enable of the
same unit qualifies it, has no reset. Accumulators keep theirs.
Every valid, state, counter and pointer bit, the register map's registers, the
written-word map and every register that drives a control output (``in_ready``,
``wr_valid``, ``done_valid``, ``reg_ack`` and the memory test's status) keep
their reset. The four-state rule (section 6) applies to control outputs: the
data outputs ``wr_data``, ``wr_addr``, ``wr_mask`` and the completion fields
may be unknown while their valid is low. Measured: 52.2 and 63.7 um2 of reset
gates, and the registers they free for clock gating.

**Enables (taken).** A register bank of at least 32 bits that shares one
enable and loads in a minority of cycles is clocked through a clock gate (the
``clock_gate`` wrapper) in place of a hold multiplexer on every bit. A bank
that keeps a reset has the reset in its gate's enable, as in section 6. The
measured upper bound is the inferred gating above; banks of fewer bits keep
their multiplexers, so that the number of gated branches in the clock tree
stays under about 150 a level.

**Queues (examined, not taken).** Each bank queue's depth is the deepest
queue of the conflict count with one entry of headroom, and the ready rule
(a bank takes up to its accept count of writes while its head leaves) must
leave no hold cycle in a scalar message. With two lanes that gives 3 + 1 = 4
entries, the depth of release 4.0. With three lanes the count gives 4 + 1 = 5,
but five entries give one hold cycle in a scalar message of the workload,
which misses the rate goal, so the depth stays 6. No flop moves between the
legs from this class; the chain split is set again with the flop counts of the
5.0 netlists all the same.

**Written-word map (examined; structure kept).** Each bank's map takes one set
or clear a cycle (a queued write, a drain read or the errored walk), which is
all that can reach one row of that bank in a cycle, and its 256 bits share one
row decode and one read select. The release of an errored message clears its
words with a row-serial walk in cycles that decode leaves free, and the
release pointer, which bounds the allocator, moves past the message only when
the walk has finished. No released word is therefore allocated again before
its map bit is clear. A directed case of the project's own bench runs an
oversized object's error followed at once by a message with unwritten slots
over the same words, and checks that those slots drain as zero.

**Write stream output slice (examined, not taken).**
The output register and its skid become a two-entry slice whose port data is
selected by a pointer register. The pointer is replicated, each copy driving
a group of at most 40 port bits, so that ``wr_ready`` loads only the copies
and the valid bits. The port multiplexer after the registers is budgeted in
the write stream's 410 ps (section 10), and the port register arrival check
covers the entry registers. Measured against the gated
RTL it saved 43.8 and 10.9 um2 at synthesis, and the synthesis estimate of
the worst path fell by 53, 73 and 73 ps (850 MHz, 1 GHz, three lanes), to a
port through a select copy. So it is not taken.

**Synthesis effort (taken).** Synthesis builds at high effort and keeps the
better of the high and medium builds by its own rating of period and area.
It gave -160 um2 at both lane counts, and at 1 GHz the medium build stood.

**Register port copies (taken).** The table request and the space return are
read from the crossing's core-side registers, which hold from a request's
issue to its acknowledge (section 6.2), in place of copies in the register
file and the lookup: 180 registers and three clock gates fewer.

Cutting function, lanes, memories, queue depth below the measured need, a
register of the interface or a test feature is not area recovery.

14.4 Result at the 5.0 RTL freeze
---------------------------------

Run 69 measured each class at synthesis, one commit after the other. The
area of each level is listed below (um2); synthesis moves a total by some
tens of um2 between builds of nearly equal logic.

================================  ==========  =============  ==========
Step                              ``dser``    ``dser_1ghz``  ``dser3``
================================  ==========  =============  ==========
Release 4.0                       8,769.3     8,743.5        11,085.9
Resets                            8,734.3     8,768.4        11,087.0
Clock gates                       8,360.2     8,403.7        10,896.5
Synthesis effort                  8,199.9     8,403.7        10,736.5
Register port copies (freeze)     8,139.6     8,357.9        10,398.6
Target                            7,892       7,892          9,977
================================  ==========  =============  ==========

The freeze netlists are 7.2%, 4.4% and 6.2% below release 4.0, and miss the
targets by 247.6, 465.9 and 421.6 um2 after these three attempts. Registers
are now 43%, 42% and 40% of the area, and hold multiplexers and reset gates
together under 5%, so what is left is the decode, steering and select logic
of the units. The misses stay open (Dunbarton-DSER README, open items).

14.5 Equivalence
----------------

Sequential equivalence with release 4.0 no longer holds once resets or
enables change: a register without reset starts unknown, and a gated register
holds where its multiplexer held. The locked bench and its three-lane copy,
the case sets, the project's extra benches (enum kinds, window, read-back,
memory test, reset and four-state runs, the assertion run and the directed
release case) stand for the function, and each synthesized netlist is proven
equal to its own RTL as before.
