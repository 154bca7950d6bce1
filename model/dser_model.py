# ----------------------------------------------------------------------------
# dser_model.py  Reference model of the deserializer function
# ----------------------------------------------------------------------------

import itertools

MASK64 = (1 << 64) - 1
ARENA_WORDS = 2048
MAX_DEPTH = 32
MAX_MESSAGE_BYTES = 65535
DEST_SIZE_RESET = 32768

# ----------------------------------------------------------------------------
# Status codes
# ----------------------------------------------------------------------------

OK = 0
E_WIRE_TYPE = 1
E_VARINT = 2
E_TAG = 3
E_FRAME = 4
E_DEPTH = 5
E_SIZE = 6
E_KIND = 7
E_SLOT = 8
E_TYPE = 9
E_LENGTH = 10
E_BEAT = 11
E_RESTART = 12

# ----------------------------------------------------------------------------
# Kinds and wire types
# ----------------------------------------------------------------------------

K_UINT = 0
K_SINT = 1
K_FIXED32 = 2
K_FIXED64 = 3
K_STRING = 4
K_MESSAGE = 5
K_ENUM = 6
K_RESERVED = 7

WT_VARINT = 0
WT_FIXED64 = 1
WT_LEN = 2
WT_FIXED32 = 5

KIND_WIRE_TYPE = {
    K_UINT:    WT_VARINT,
    K_SINT:    WT_VARINT,
    K_FIXED32: WT_FIXED32,
    K_FIXED64: WT_FIXED64,
    K_STRING:  WT_LEN,
    K_MESSAGE: WT_LEN,
}


def kind_accepts(kind, wire_type, enum_kind):
    """Kind 6 takes wire type 0 as kind 0 does, but only with CTRL.enum_kind set."""
    if kind == K_ENUM:
        return bool(enum_kind) and wire_type == WT_VARINT
    return KIND_WIRE_TYPE.get(kind) == wire_type


# ----------------------------------------------------------------------------
# Register addresses
# ----------------------------------------------------------------------------

REG_ID           = 0x0000
REG_CTRL         = 0x0001
REG_STATUS       = 0x0002
REG_ERROR        = 0x0003
REG_MBIST_FAIL   = 0x0004
REG_MBIST_CYCLES = 0x0005
REG_DEST_BASE    = 0x0008
REG_DEST_SIZE    = 0x0009
REG_DEST_RETURN  = 0x000A
REG_DEST_OFFSET  = 0x000B
REG_MSG_COUNT    = 0x000C
REG_TYPE         = 0x1000
REG_DESC         = 0x2000
ID_CODE          = 0x44530000

CTRL_ENABLE      = 0x1
CTRL_MBIST_START = 0x2
CTRL_ENUM_KIND   = 0x4


# ----------------------------------------------------------------------------
# Lane count
# ----------------------------------------------------------------------------
# The decoded function is the same for every lane count. The lane count sets
# ID, the macros of the memory test and the field rate, which the model does
# not time.

DECODE_LANES = (2, 3)
MBIST_MACROS = (
    "u_buffer_bank0", "u_buffer_bank1", "u_type_table",
    "u_descriptor_l0w0", "u_descriptor_l0w1", "u_descriptor_l1w0", "u_descriptor_l1w1",
    "u_frame_ram",
    "u_arena_bank0", "u_arena_bank1", "u_arena_bank2", "u_arena_bank3",
    "u_arena_bank4", "u_arena_bank5", "u_arena_bank6", "u_arena_bank7",
    "u_descriptor_l2w0", "u_descriptor_l2w1",
)


def check_lanes(lanes):
    if lanes not in DECODE_LANES:
        raise ValueError("DECODE_LANES is 2 or 3, not %r" % (lanes,))
    return lanes


def id_value(lanes):
    return ID_CODE | check_lanes(lanes)


def mbist_macros(lanes):
    """Macro instances in MBIST_FAIL bit order; lane 2's copy takes bits 16 and 17."""
    return MBIST_MACROS[:16 + 2 * (check_lanes(lanes) - 2)]


# ----------------------------------------------------------------------------
# Table entries
# ----------------------------------------------------------------------------

def type_entry(size, seed, valid=1, reserved=0):
    return (valid << 63) | (reserved << 19) | ((size & 0x7FF) << 8) | (seed & 0xFF)


def descriptor_entry(type_id, field_number, kind, slot, presence_bit,
                     nested_type=0, valid=1):
    return ((valid << 63) | ((type_id & 0x7F) << 56)
            | ((field_number & 0x1FFFFFFF) << 27) | ((kind & 7) << 24)
            | ((slot & 0x7FF) << 13) | ((presence_bit & 0x3F) << 7)
            | (nested_type & 0x7F))


def set_index(field_number, seed):
    fn = field_number
    return ((fn & 0xFF) ^ ((fn >> 8) & 0xFF) ^ ((fn >> 16) & 0xFF)
            ^ ((fn >> 24) & 0x1F) ^ (seed & 0xFF))


class TypeInfo:
    def __init__(self, entry):
        self.valid = (entry >> 63) & 1
        self.size = (entry >> 8) & 0x7FF
        self.seed = entry & 0xFF

    @property
    def usable(self):
        return self.valid == 1 and self.size != 0


class Descriptor:
    def __init__(self, entry):
        self.valid = (entry >> 63) & 1
        self.type_id = (entry >> 56) & 0x7F
        self.field_number = (entry >> 27) & 0x1FFFFFFF
        self.kind = (entry >> 24) & 7
        self.slot = (entry >> 13) & 0x7FF
        self.presence_bit = (entry >> 7) & 0x3F
        self.nested_type = entry & 0x7F


class Tables:
    """Type table (128) and descriptor table (512, e = way * 256 + set)."""

    def __init__(self):
        self.types = [0] * 128
        self.descriptors = [0] * 512
        self.written_types = set()
        self.written_descriptors = set()
        self.touched_types = set()
        self.touched_rows = set()

    def set_type(self, index, entry):
        self.types[index] = entry
        self.written_types.add(index)

    def set_descriptor(self, index, entry):
        self.descriptors[index] = entry
        self.written_descriptors.add(index)

    def type_info(self, type_id):
        self.touched_types.add(type_id)
        return TypeInfo(self.types[type_id])

    def lookup(self, type_id, field_number):
        seed = self.type_info(type_id).seed
        row = set_index(field_number, seed)
        self.touched_rows.add(row)
        for way in (0, 1):
            d = Descriptor(self.descriptors[way * 256 + row])
            if d.valid and d.type_id == type_id and d.field_number == field_number:
                return d
        return None

    def clear_unwritten(self, types, rows):
        """Write invalid entries where lookups read entries never loaded."""
        for i in types:
            self.set_type(i, self.types[i])
        for row in rows:
            for way in (0, 1):
                self.set_descriptor(way * 256 + row, self.descriptors[way * 256 + row])

    def register_writes(self):
        """Register writes that load every written entry (hi, then lo)."""
        writes = []
        for i in sorted(self.written_types):
            writes.append((REG_TYPE + 2 * i + 1, self.types[i] >> 32))
            writes.append((REG_TYPE + 2 * i, self.types[i] & 0xFFFFFFFF))
        for e in sorted(self.written_descriptors):
            writes.append((REG_DESC + 2 * e + 1, self.descriptors[e] >> 32))
            writes.append((REG_DESC + 2 * e, self.descriptors[e] & 0xFFFFFFFF))
        return writes


# ----------------------------------------------------------------------------
# Field decoding
# ----------------------------------------------------------------------------

CUT = "cut"
LONG = "long"


def read_varint(data, position, end, max_bytes):
    """Varint at position, bytes before end only: (value, next, problem)."""
    value = 0
    for i in range(max_bytes):
        if position + i >= end:
            return None, None, CUT
        byte = data[position + i]
        value |= (byte & 0x7F) << (7 * i)
        if byte & 0x80 == 0:
            return value, position + i + 1, None
    return None, None, LONG


class Field:
    """Wire form of one field and its own status before any lookup."""

    def __init__(self):
        self.status = OK
        self.field_number = 0
        self.wire_type = 0
        self.value = 0
        self.length = 0
        self.payload = 0
        self.next = 0


def read_field(data, start, end):
    """Field at start, bounded by end (frame end or message end).

    Every fault rests on a set of bytes and counts only when all of them lie
    before end. The lowest counted code wins. With none counted, a field that
    runs past end is error 4.
    """
    field = Field()
    faults = []
    cut = False

    # tag
    tag, after_tag, problem = read_varint(data, start, end, 5)
    if problem == CUT:
        field.status = E_FRAME
        return field
    if problem == LONG:
        faults.append(E_TAG)
        if data[start] & 7 in (3, 4, 6, 7):
            faults.append(E_WIRE_TYPE)
        field.status = min(faults)
        return field
    field.field_number = tag >> 3
    field.wire_type = tag & 7
    if tag >= 1 << 32 or field.field_number == 0:
        faults.append(E_TAG)
    if field.wire_type in (3, 4, 6, 7):
        field.status = E_WIRE_TYPE
        return field

    # value or LEN length
    if field.wire_type in (WT_VARINT, WT_LEN):
        value, after_value, problem = read_varint(data, after_tag, end, 10)
        if problem == LONG:
            faults.append(E_VARINT)
        elif problem == CUT:
            cut = True
        elif field.wire_type == WT_VARINT:
            field.value = value & MASK64
            field.next = after_value
        else:
            field.length = value & MASK64
            field.payload = after_value
            field.next = after_value + field.length
            cut = field.next > end
    else:
        size = 8 if field.wire_type == WT_FIXED64 else 4
        field.next = after_tag + size
        cut = field.next > end
        if not cut:
            field.value = int.from_bytes(data[after_tag:field.next], "little")

    if faults:
        field.status = min(faults)
    elif cut:
        field.status = E_FRAME
    return field


class Frame:
    def __init__(self, type_id, base, end, size):
        self.type_id = type_id
        self.base = base
        self.end = end
        self.size = size
        self.presence = 0


class DecodeResult:
    def __init__(self):
        self.status = OK
        self.words = {}
        self.region_words = 0
        self.scalar_fields = 0
        self.len_fields = 0
        self.string_bytes = 0
        self.string_count = 0
        self.enum_fields = 0
        self.error_position = None


def zigzag(value):
    value &= MASK64
    return ((value >> 1) ^ (-(value & 1) & MASK64)) & MASK64


def decode_message(data, root_type, tables, enum_kind=False, enum_new=None, enum_switch=None):
    """Decode one message body; no ingress error assumed.

    enum_kind is the CTRL.enum_kind that the compare stage reads. For a
    message in flight at a CTRL write, enum_new is the written bit and
    enum_switch the number of its enum fields (kind 6, wire type 0) that still
    see the old one.
    """
    result = DecodeResult()
    root = tables.type_info(root_type)
    if not root.usable:
        result.status = E_TYPE
        result.error_position = 0
        return result

    words = result.words
    allocated = root.size
    frames = [Frame(root_type, 0, len(data), root.size)]
    position = 0

    def fail(code, where):
        result.status = code
        result.error_position = where
        result.words = {}
        result.region_words = 0
        return result

    while True:
        while len(frames) > 1 and position == frames[-1].end:
            child = frames.pop()
            words[child.base] = child.presence
        frame = frames[-1]
        if position == frame.end:
            break
        start = position
        end = frame.end

        field = read_field(data, start, end)
        if field.status != OK:
            return fail(field.status, start)
        field_number = field.field_number
        wire_type = field.wire_type
        value = field.value
        length = field.length
        payload = field.payload
        position = field.next

        # descriptor
        descriptor = tables.lookup(frame.type_id, field_number)
        if descriptor is None:
            continue
        errors = []
        kind = descriptor.kind
        enum_bit = enum_kind
        if kind == K_ENUM and wire_type == WT_VARINT:
            if enum_switch is not None and result.enum_fields >= enum_switch:
                enum_bit = enum_new
            result.enum_fields += 1
        if not kind_accepts(kind, wire_type, enum_bit):
            errors.append(E_KIND)
        if descriptor.slot == 0 or descriptor.slot >= frame.size:
            errors.append(E_SLOT)
        child_info = None
        if kind == K_MESSAGE and wire_type == WT_LEN:
            child_info = tables.type_info(descriptor.nested_type)
            if not child_info.usable:
                errors.append(E_TYPE)
            if len(frames) >= MAX_DEPTH:
                errors.append(E_DEPTH)
            if child_info.usable and allocated + child_info.size > ARENA_WORDS:
                errors.append(E_SIZE)
        if kind == K_STRING and wire_type == WT_LEN:
            if allocated + (length + 7) // 8 > ARENA_WORDS:
                errors.append(E_SIZE)
        if errors:
            return fail(min(errors), start)

        slot_word = frame.base + descriptor.slot
        frame.presence |= 1 << descriptor.presence_bit
        if kind in (K_UINT, K_ENUM):
            words[slot_word] = value
            result.scalar_fields += 1
        elif kind == K_SINT:
            words[slot_word] = zigzag(value)
            result.scalar_fields += 1
        elif kind in (K_FIXED32, K_FIXED64):
            words[slot_word] = value
            result.scalar_fields += 1
        elif kind == K_STRING:
            result.len_fields += 1
            result.string_bytes += length
            result.string_count += 1
            words[slot_word] = ((allocated * 8) << 32) | length
            text = data[payload:payload + length]
            for i in range((length + 7) // 8):
                chunk = text[8 * i:8 * i + 8]
                words[allocated + i] = int.from_bytes(chunk.ljust(8, b"\0"), "little")
            allocated += (length + 7) // 8
        else:
            result.len_fields += 1
            words[slot_word] = ((allocated * 8) << 32) | (child_info.size * 8)
            frames.append(Frame(descriptor.nested_type, allocated,
                                payload + length, child_info.size))
            allocated += child_info.size
            position = payload

    words[0] = frames[0].presence
    result.region_words = allocated
    return result


def enum_outcomes(data, root_type, tables, old, new):
    """Every result allowed for a message queued or in decode at a CTRL write
    that changes enum_kind from old to new. The new value may take over before
    any enum field, and then holds for every later field of the message."""
    outcomes = []
    for switch in itertools.count():
        result = decode_message(data, root_type, tables, old, new, switch)
        outcomes.append(result)
        if result.enum_fields <= switch:
            break
    return outcomes


# ----------------------------------------------------------------------------
# Ingress framing
# ----------------------------------------------------------------------------

class Beat:
    def __init__(self, data, count, start, end, type_id=0, gap=0):
        self.data = bytes(data).ljust(32, b"\0")[:32]
        self.count = count
        self.start = start
        self.end = end
        self.type_id = type_id
        self.gap = gap


class IngressMessage:
    def __init__(self, type_id):
        self.type_id = type_id
        self.data = bytearray()
        self.status = OK
        self.complete = False


def frame_messages(beats):
    """Split a beat stream into messages with their ingress status."""
    messages = []
    current = None
    for beat in beats:
        if beat.start:
            if current is not None:
                if current.status == OK:
                    current.status = E_RESTART
                current.complete = True
                messages.append(current)
            current = IngressMessage(beat.type_id)
        elif current is None:
            continue
        if current.status == OK:
            if beat.count == 0 or beat.count > 32 or (not beat.end and beat.count != 32):
                current.status = E_BEAT
            else:
                current.data += beat.data[:beat.count]
                if len(current.data) > MAX_MESSAGE_BYTES:
                    current.status = E_LENGTH
        if beat.end:
            current.complete = True
            messages.append(current)
            current = None
    return messages, current


# ----------------------------------------------------------------------------
# Block: ring, drain and completions
# ----------------------------------------------------------------------------

class WriteBeat:
    def __init__(self, address, data, mask):
        self.address = address
        self.data = data
        self.mask = mask


class Completion:
    def __init__(self, seq, offset, length, type_id, status):
        self.seq = seq
        self.offset = offset
        self.length = length
        self.type_id = type_id
        self.status = status


class Block:
    """Port-level behaviour of one block from one core reset on."""

    def __init__(self, tables, lanes=2):
        self.tables = tables
        self.lanes = check_lanes(lanes)
        self.core_reset()

    def read_id(self):
        return id_value(self.lanes)

    def mbist_fail_mask(self):
        return (1 << len(mbist_macros(self.lanes))) - 1

    def core_reset(self):
        self.ctrl_enable = 0
        self.ctrl_enum_kind = 0
        self.mbist_running = False
        self.seq = 0
        self.dest_base = 0
        self.dest_size = DEST_SIZE_RESET
        self.ring_set = False
        self.offset = 0
        self.space = 0
        self.completions = 0
        self.errored = 0
        self.perf_scalar_fields = 0
        self.perf_string_bytes = 0
        self.perf_len_fields = 0
        self.perf_messages = 0
        self.perf_strings = 0

    def set_ring(self, base, size):
        self.dest_size = size
        self.dest_base = base & ~0x1F
        self.offset = 0
        self.space = size
        self.ring_set = True

    # CTRL: returns False when the write is refused (ERROR[0]). idle is STATUS
    # bits 0 to 3 all set, which a start needs besides enable clear.
    def write_ctrl(self, value, idle=True):
        if self.mbist_running:
            return False
        if value & CTRL_MBIST_START:
            if value & CTRL_ENABLE or self.ctrl_enable or not idle:
                return False
            self.mbist_running = True
            return True
        self.ctrl_enable = value & CTRL_ENABLE
        self.ctrl_enum_kind = (value & CTRL_ENUM_KIND) >> 2
        return True

    def read_ctrl(self):
        return self.ctrl_enable | (self.ctrl_enum_kind << 2)

    def mbist_finish(self):
        self.mbist_running = False

    # ring registers: each returns False when the write is refused (ERROR[1])
    def write_dest_size(self, value, enabled=False, arena_empty=True):
        if enabled or not arena_empty or value < DEST_SIZE_RESET or value % 32:
            return False
        self.dest_size = value
        return True

    def write_dest_base(self, value, enabled=False, arena_empty=True):
        if enabled or not arena_empty:
            return False
        self.set_ring(value, self.dest_size)
        return True

    def write_dest_return(self, value):
        value &= ~0x1F
        if not self.ring_set or self.space + value > self.dest_size:
            return False
        self.space += value
        return True

    def drain_may_start(self, completion):
        """A good message drains only once the ring has room for it."""
        return self.space >= ring_bytes(completion)

    def process(self, beats):
        """Writes and completions for a whole beat stream."""
        messages, _ = frame_messages(beats)
        writes = []
        completions = []
        for message in messages:
            beat_writes, completion = self.finish(message)
            writes += beat_writes
            completions.append(completion)
        return writes, completions

    def finish(self, message):
        status = message.status
        result = None
        if status == OK:
            result = decode_message(bytes(message.data), message.type_id, self.tables,
                                    self.ctrl_enum_kind)
            status = result.status
        self.perf_messages += 1
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFFFF
        self.completions += 1
        if status != OK:
            self.errored += 1
            return [], Completion(seq, self.offset, 0, message.type_id, status)

        if result.len_fields == 0:
            self.perf_scalar_fields += result.scalar_fields
        self.perf_string_bytes += result.string_bytes
        self.perf_len_fields += result.len_fields
        self.perf_strings += result.string_count
        count = result.region_words
        beats = (count + 3) // 4
        writes = []
        for i in range(beats):
            data = 0
            mask = 0
            for j in range(4):
                word = 4 * i + j
                if word < count:
                    data |= (result.words.get(word, 0) & MASK64) << (64 * j)
                    mask |= 0xFF << (8 * j)
            address = self.dest_base + ((self.offset + 32 * i) % self.dest_size)
            writes.append(WriteBeat(address, data, mask))
        completion = Completion(seq, self.offset, 8 * count, message.type_id, OK)
        self.offset = (self.offset + 32 * beats) % self.dest_size
        self.space -= 32 * beats
        return writes, completion


def ring_bytes(completion):
    """Ring space that a completion takes (0 for an errored message)."""
    return 32 * ((completion.length // 8 + 3) // 4)
