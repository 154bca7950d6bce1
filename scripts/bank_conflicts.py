#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bank_conflicts.py  Arena bank load of a case set, by lane count
# ------------------------------------------------------------------------------
import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dser_model as m  # noqa: E402

BANKS = 8
HALF_ROW = 4
REG_TYPE = 0x1000
REG_DESC = 0x2000

# ------------------------------------------------------------------------------
# Case set
# ------------------------------------------------------------------------------


def hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_case(folder):
    """Beats and tables of the first phase of a case set."""
    beats = []
    for line in hex_lines(os.path.join(folder, "beats.hex")):
        if int(line[0], 16) != 0:
            continue
        flags = int(line[3], 16)
        count = int(line[6:8], 16)
        data = int(line[8:], 16).to_bytes(32, "little")
        beats.append(m.Beat(data, count, bool(flags & 2), bool(flags & 1), int(line[4:6], 16)))

    tables = m.Tables()
    staging = 0
    for line in hex_lines(os.path.join(folder, "tables.hex")):
        if int(line[0], 16) != 0:
            continue
        address = int(line[1:5], 16)
        data = int(line[5:], 16)
        if address & 1:
            staging = data
            continue
        entry = (staging << 32) | data
        if address >> 8 == REG_TYPE >> 8:
            tables.set_type((address - REG_TYPE) >> 1, entry)
        elif address >> 10 == REG_DESC >> 10:
            tables.set_descriptor((address - REG_DESC) >> 1, entry)
    return beats, tables


# ------------------------------------------------------------------------------
# Decode steps
# ------------------------------------------------------------------------------
# A step is one decoder cycle with the arena words that it writes. Writes are
# given in the cycle of their decode, since the pipeline delays every write by
# the same depth. A LEN field takes lane 0 alone and stops the lanes after it,
# and each lane's field must end inside the window.


class Step:
    def __init__(self, words=(), fields=0, kind="idle", root_words=0):
        self.words = list(words)
        self.fields = fields
        self.kind = kind
        self.root_words = root_words


def message_steps(message, tables, lanes, window_end, overhead):
    """Steps of one good message without nesting, its region size, whether it
    holds scalar fields alone and whether they come out of order."""
    data = bytes(message.data)
    root = tables.type_info(message.type_id)
    steps = [Step(kind="root", root_words=root.size)]
    allocated = root.size
    base = 0
    position = 0
    window = 0
    scalar = True
    numbers = []
    while position < len(data):
        words = []
        fields = 0
        string = None
        for lane in range(lanes):
            if position >= len(data):
                break
            field = m.read_field(data, position, len(data))
            if field.status != m.OK:
                raise ValueError("field at byte %d of a workload message is bad" % position)
            is_len = field.wire_type == m.WT_LEN
            if field.next - window > window_end and not is_len:
                break
            if is_len and lane != 0:
                break
            descriptor = tables.lookup(message.type_id, field.field_number)
            if is_len:
                scalar = False
                string = (field, descriptor)
                break
            if descriptor is not None:
                words.append(base + descriptor.slot)
            numbers.append(field.field_number)
            fields += 1
            position = field.next
        if string is None:
            if fields == 0:
                raise ValueError("no lane takes the field at byte %d" % position)
            steps.append(Step(words, fields, "decode"))
        else:
            field, descriptor = string
            if words:
                steps.append(Step(words, fields, "decode"))
            steps.append(Step(kind="len"))
            steps += [Step() for _ in range(overhead - 1)]
            steps[-1].words = [base + descriptor.slot]
            start = allocated
            for cycle in range(math.ceil(field.length / 32)):
                count = min(4, math.ceil((field.length - 32 * cycle) / 8))
                steps.append(Step([start + 4 * cycle + k for k in range(count)], kind="copy"))
            allocated += (field.length + 7) // 8
            position = field.next
            window = position - position % 32
            continue

        # One beat a cycle
        if position - window >= 32:
            window += 32
    steps += [Step(), Step(), Step([base], kind="presence")]
    return steps, allocated, scalar, numbers != sorted(numbers)


# ------------------------------------------------------------------------------
# Arena
# ------------------------------------------------------------------------------
# Per-bank write queues as in the arena writer: a bank takes up to ACCEPT
# writes a cycle, its head writes the bank from the next cycle, and the ready
# to the decoder is registered, so it must leave room for ACCEPT writes to any
# one bank: the queue after this cycle may hold at most ENTRIES - ACCEPT + 1.
# The drain reads a bank only in a cycle in which its queue is empty, fills a
# half row of four words and sends one half row a cycle.


class Drain:
    def __init__(self):
        self.messages = []
        self.rows = []
        self.slots = []
        self.words_read = 0
        self.busy_cycles = 0

    def take(self, start, words):
        self.messages.append((start, words))

    def cycle(self, writing):
        """One cycle with the banks that queued writes hold; returns the words released."""
        released = 0
        if not self.rows and self.messages:
            start, words = self.messages.pop(0)
            halves = math.ceil(words / HALF_ROW)
            self.rows = [(start + HALF_ROW * h, min(HALF_ROW, words - HALF_ROW * h), h == halves - 1,
                          start + HALF_ROW * halves) for h in range(halves)]
        while len(self.slots) < 2 and self.rows:
            first, count, last, end = self.rows.pop(0)
            self.slots.append({"banks": {(first + k) % BANKS for k in range(count)},
                               "read": set(), "last": last, "end": end})
        if self.slots:
            self.busy_cycles += 1
        for slot in self.slots:
            for bank in slot["banks"] - slot["read"]:
                if bank not in writing:
                    slot["read"].add(bank)
                    self.words_read += 1
        if self.slots and self.slots[0]["read"] == self.slots[0]["banks"]:
            slot = self.slots.pop(0)
            if slot["last"]:
                released = slot["end"]
        return released


def run(messages, tables, lanes, accept, entries, gap, window_end, overhead):
    """Cycle run of the whole case set; returns the counts."""
    plan = [message_steps(message, tables, lanes, window_end, overhead) for message in messages]

    queue = [0] * BANKS
    ready = True
    drain = Drain()
    release = 0
    allocated = 0
    counts = {"holds": 0, "scalar_holds": 0, "space_waits": 0, "max_queue": 0,
              "fields": 0, "span": 0, "cycles": 0, "min_free": m.ARENA_WORDS,
              "max_backlog": 0, "per_bank": [0] * (lanes + 2), "per_bank_shuffled": [0] * (lanes + 2)}
    for steps, words, scalar, shuffled in plan:
        start = allocated
        first = last = None
        shuffled = scalar and shuffled
        schedule = steps + [Step() for _ in range(gap)]
        position = 0
        while position < len(schedule):
            step = schedule[position]
            counts["cycles"] += 1
            arrivals = [0] * BANKS
            advance = True
            if step.kind == "root" and m.ARENA_WORDS - (allocated - release) < step.root_words:
                counts["space_waits"] += 1
                advance = False
            elif step.words and not ready:
                counts["holds"] += 1
                if scalar and first is not None:
                    counts["scalar_holds"] += 1
                advance = False
            elif step.words:
                for word in step.words:
                    arrivals[(start + word) % BANKS] += 1
                if step.kind == "decode" and scalar:
                    most = max(arrivals)
                    counts["per_bank"][most] += 1
                    if shuffled:
                        counts["per_bank_shuffled"][most] += 1
            if advance and step.kind == "decode":
                if first is None:
                    first = counts["cycles"]
                last = counts["cycles"]
                if scalar:
                    counts["fields"] += step.fields
            if advance and step.kind == "root":
                allocated += step.root_words
            if advance and step.kind == "presence":
                drain.take(start, words)

            writing = {b for b in range(BANKS) if queue[b] > 0}
            freed = drain.cycle(writing)
            if freed:
                release = freed
            for b in range(BANKS):
                queue[b] += arrivals[b] - (1 if queue[b] > 0 else 0)
                counts["max_queue"] = max(counts["max_queue"], queue[b])
                if queue[b] > entries:
                    raise AssertionError("bank %d queue holds %d of %d entries" % (b, queue[b], entries))
            ready = max(queue) <= entries - accept + 1
            counts["min_free"] = min(counts["min_free"], m.ARENA_WORDS - (allocated - release))
            counts["max_backlog"] = max(counts["max_backlog"], allocated - release)
            if advance:
                position += 1
        if scalar and first is not None:
            counts["span"] += last - first + 1
        allocated = (start + words + 3) & ~3
    counts["drain_words"] = drain.words_read
    counts["drain_cycles"] = drain.busy_cycles
    return counts


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Arena bank conflicts of a case set")
parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"))
parser.add_argument("--lanes", type=int, default=3)
parser.add_argument("--accept", type=int, default=3, help="writes a bank queue takes in a cycle")
parser.add_argument("--entries", type=int, default=6, help="entries of each bank queue")
parser.add_argument("--gap", type=int, default=9, help="idle cycles between messages")
parser.add_argument("--overhead", type=int, default=3, help="cycles of a LEN field before its copy")
parser.add_argument("--sweep", action="store_true", help="also list queue depths 3 to 7")
parser.add_argument("--expect-no-hold", action="store_true",
                    help="fail when a scalar message is held")
args = parser.parse_args()

try:
    beats, tables = read_case(args.case)
except (OSError, ValueError) as error:
    print("bank conflicts: %s: FAIL" % error)
    sys.exit(1)
messages, _ = m.frame_messages(beats)
window_end = {1: 32, 2: 64, 3: 95}.get(args.lanes)
if window_end is None or not messages:
    print("bank conflicts: no lane count %d or no messages in %s: FAIL" % (args.lanes, args.case))
    sys.exit(1)
if args.accept < 1 or args.entries < args.accept:
    print("bank conflicts: a queue of %d entries cannot take %d writes a cycle: FAIL"
          % (args.entries, args.accept))
    sys.exit(1)

result = run(messages, tables, args.lanes, args.accept, args.entries, args.gap, window_end,
             args.overhead)
scalar_messages = sum(1 for message in messages
                      if message_steps(message, tables, args.lanes, window_end, args.overhead)[2])
rate = result["fields"] / result["span"] if result["span"] else 0.0

print("case set %s: %d messages, %d scalar, %d lanes, window end %d"
      % (os.path.relpath(args.case, ROOT), len(messages), scalar_messages, args.lanes, window_end))
print()
print("Most writes on one bank in a decode cycle of a scalar message")
print("  writes   all cycles   shuffled messages")
for most in range(1, args.lanes + 1):
    print("  %6d   %10d   %17d" % (most, result["per_bank"][most], result["per_bank_shuffled"][most]))
print()
print("Queues of %d entries taking %d writes a bank a cycle, %d idle cycles between messages"
      % (args.entries, args.accept, args.gap))
print("  hold cycles in scalar messages  %d" % result["scalar_holds"])
print("  hold cycles in all              %d" % result["holds"])
print("  deepest queue                   %d" % result["max_queue"])
print("  scalar fields a cycle           %.3f (%d over %d cycles, %.4f a lane)"
      % (rate, result["fields"], result["span"], rate / args.lanes))
print("  cycles waiting for arena space  %d" % result["space_waits"])
print("  undrained words, most           %d (fewest free %d)" % (result["max_backlog"], result["min_free"]))
print("  drain words a busy cycle        %.2f (%d over %d)"
      % (result["drain_words"] / max(1, result["drain_cycles"]), result["drain_words"],
         result["drain_cycles"]))

if args.sweep:
    print()
    print("  entries   hold cycles in scalar messages   deepest queue")
    for entries in range(max(args.accept, 3), 8):
        swept = run(messages, tables, args.lanes, args.accept, entries, args.gap, window_end,
                    args.overhead)
        print("  %7d   %30d   %13d" % (entries, swept["scalar_holds"], swept["max_queue"]))

if args.expect_no_hold:
    verdict = "pass" if result["scalar_holds"] == 0 else "FAIL"
    print()
    print("bank conflicts: %d hold cycles in scalar messages: %s" % (result["scalar_holds"], verdict))
    sys.exit(0 if verdict == "pass" else 1)
