import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mte_model  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "slice")
MASK48 = (1 << 48) - 1
KB = 1024
MB = 1024 * 1024

# SCRIPT OPERATIONS
# One 128-bit entry per line: operation in bits 127:120, argument in 119:64, data in 63:0.
OP_END = 0x00
OP_CFG = 0x01
OP_MEM = 0x02
OP_SET = 0x03
OP_START = 0x04
OP_INJECT = 0x05
OP_GAP = 0x06
OP_WAIT_TESTED = 0x07
OP_WAIT_MARKED = 0x08
OP_QUIET = 0x09
OP_DRAIN = 0x0A
OP_WAIT_DRAINED = 0x0B
OP_CHECK = 0x0C
OP_ABORT = 0x0D
OP_RESET = 0x0E
OP_CLEAR = 0x0F
OP_WAIT_SPILL = 0x10
OP_WAIT_ERROR = 0x11
OP_NOTE = 0x12
OP_EXP_MARKED = 0x20
OP_EXP_DROPPED = 0x21
OP_EXP_TESTED = 0x22
OP_EXP_FOREIGN = 0x23
OP_EXP_LINE_LOW = 0x24
OP_EXP_LINE_HIGH = 0x25
OP_EXP_FILLS = 0x26
OP_EXP_WRITES = 0x27
OP_EXP_SPILL = 0x28
OP_EXP_ERROR = 0x29

# BENCH SETTINGS
SET_SLICE_ID = 0
SET_READ_LATENCY = 1
SET_READ_JITTER = 2
SET_WRITE_LATENCY = 3
SET_WRITE_JITTER = 4
SET_INTERLEAVE = 5
SET_READ_GAP = 6
SET_GRANT_RATE = 7
SET_GRANT_DELAY = 8
SET_CREDIT_DELAY = 9
SET_SEND_RATE = 10
SET_READ_ERROR = 11
SET_WRITE_ERROR = 12
SET_WRITE_LIMIT = 13

AT_LEAST = 1 << 32
CASE_ENTRIES = 16384


class Heap:
    """Heap image of one slice's test: objects, type tables and free-word bookkeeping."""

    def __init__(self, slice_id, base, size, rng):
        self.slice_id = slice_id
        self.base = base
        self.limit = base + size
        self.rng = rng
        self.words = {}
        self.used = set()
        self.cursor = base

    def owner(self, address):
        return (address >> 10) & 7

    def own_kilobytes(self):
        return [k for k in range((self.limit - self.base) // KB)
                if self.owner(self.base + k * KB) == self.slice_id]

    def free(self, first, last):
        return all(a not in self.used for a in range(first, last + 8, 8))

    def reserve(self, first, last):
        for a in range(first, last + 8, 8):
            self.used.add(a)

    def place(self, type_index, references, primitives=0, position=None, near=None, own=True):
        """Reserve an object and return its header address."""
        address = self.cursor if near is None else near
        while True:
            header_ok = self.base <= address < self.limit
            header_ok = header_ok and (self.owner(address) == self.slice_id) == own
            header_ok = header_ok and (position is None or address % 32 == 8 * position)
            if header_ok and self.free(address - 8 * references, address + 8 * primitives):
                break
            address += 8
            if address >= self.limit:
                raise ValueError("heap full")
        self.reserve(address - 8 * references, address + 8 * primitives)
        if near is None:
            self.cursor = address + 8 * primitives + 8
        self.words[address] = type_index | (self.rng.getrandbits(32) << 32)
        for i in range(1, primitives + 1):
            self.words[address + 8 * i] = self.rng.getrandbits(64)
        return address

    def leaf(self, own=True, kilobyte=None):
        """A free word with a zero header: an object of type 0, which has no references."""
        for _ in range(100000):
            if kilobyte is None:
                k = self.rng.randrange((self.limit - self.base) // KB)
            else:
                k = kilobyte
            address = self.base + k * KB + 8 * self.rng.randrange(128)
            if (self.owner(address) == self.slice_id) == own and address not in self.used:
                self.used.add(address)
                return address
        raise ValueError("no free word for a leaf")

    def set_references(self, address, words):
        for i, word in enumerate(words, start=1):
            if word:
                self.words[address - 8 * i] = word
            else:
                self.words.pop(address - 8 * i, None)

    def unmarkable(self, kind):
        if kind == 0:
            return 0
        if kind == 1:
            return self.leaf() + 4
        if kind == 2:
            return self.base - 8 * self.rng.randrange(1, 64)
        if kind == 3:
            return self.limit + 8 * self.rng.randrange(0, 64)
        if kind == 4:
            return self.rng.getrandbits(16) << 48
        return self.leaf() + 2


class TypeTable:
    """Type entries at one TYPE_BASE: bits 15:0 references, bits 47:32 primitives."""

    def __init__(self, base, rng):
        self.base = base
        self.rng = rng
        self.counts = {}

    def define(self, type_index, references):
        self.counts[type_index] = references

    def write(self, words):
        for type_index, references in self.counts.items():
            ignored = (self.rng.getrandbits(16) << 16) | (self.rng.getrandbits(16) << 48)
            primitives = self.rng.randrange(4) << 32
            words[self.base + 8 * type_index] = (references & 0xFFFF) | primitives | ignored


class Script:
    def __init__(self, name):
        self.name = name
        self.entries = []
        self.loaded = {}

    def add(self, op, argument=0, data=0):
        assert 0 <= argument < (1 << 56) and 0 <= data < (1 << 64)
        self.entries.append((op, argument, data))

    def note(self, text):
        raw = text.encode()[:15].rjust(15, b"\0")
        value = int.from_bytes(raw, "big")
        self.add(OP_NOTE, value >> 64, value & ((1 << 64) - 1))

    def set(self, setting, value):
        self.add(OP_SET, setting, value)

    def reset(self, cycles=10):
        self.add(OP_RESET, 0, cycles)

    def configure(self, layout, ctx_limit):
        heap_base, heap_limit = layout["heap_base"], layout["heap_limit"]
        values = [
            heap_base & 0xFFFFFFFF, heap_base >> 32,
            heap_limit & 0xFFFFFFFF, heap_limit >> 32,
            layout["bitmap_base"] & 0xFFFFFFFF, layout["bitmap_base"] >> 32,
            layout["type_base"] & 0xFFFFFFFF, layout["type_base"] >> 32,
            layout["spill_base"] & 0xFFFFFFFF, layout["spill_base"] >> 32,
            layout["spill_size"], ctx_limit,
        ]
        for address, value in enumerate(values):
            self.add(OP_CFG, address, value)

    def memory(self, words):
        for address in sorted(words):
            if words[address] != self.loaded.get(address, 0):
                self.add(OP_MEM, address, words[address])
                self.loaded[address] = words[address]

    def clear(self, base, size):
        self.add(OP_CLEAR, base, size)

    def start(self):
        self.add(OP_START)

    def inject(self, references):
        for reference in references:
            self.add(OP_INJECT, reference)

    def gap(self, cycles):
        self.add(OP_GAP, 0, cycles)

    def finish(self, expected):
        self.expect(expected)
        self.add(OP_QUIET)
        self.add(OP_DRAIN)
        self.add(OP_WAIT_DRAINED)
        self.add(OP_CHECK)

    def expect(self, expected):
        self.add(OP_EXP_MARKED, 0, expected["marked"])
        self.add(OP_EXP_DROPPED, 0, expected["dropped"])
        self.add(OP_EXP_TESTED, 0, expected["tested"])
        for reference in sorted(expected["foreign"]):
            self.add(OP_EXP_FOREIGN, reference)
        for address, value in sorted(expected["lines"].items()):
            self.add(OP_EXP_LINE_LOW, address, value & ((1 << 64) - 1))
            self.add(OP_EXP_LINE_HIGH, address, value >> 64)

    def write(self):
        self.add(OP_END)
        assert len(self.entries) <= CASE_ENTRIES, (self.name, len(self.entries))
        path = os.path.join(OUTPUT, self.name + ".hex")
        with open(path, "w") as handle:
            for op, argument, data in self.entries:
                handle.write("%02x%014x%016x\n" % (op, argument, data))
        return len(self.entries)


def line_of(layout, reference):
    return layout["bitmap_base"] + 16 * ((reference - layout["heap_base"]) >> 10)


def expected_result(heap, roots, layout, type_base):
    """Marks, drops and outgoing references of one slice, from the reference model."""
    base, limit = layout["heap_base"], layout["heap_limit"]
    marked = mte_model.reachable(heap.words, roots, base, limit, type_base)
    own = {a for a in marked if heap.owner(a) == heap.slice_id}
    foreign = []
    own_references = 0
    dropped = 0
    for address in own:
        for slot in mte_model.reference_slots(heap.words, address, type_base):
            word = heap.words.get(slot, 0)
            if not mte_model.markable(word, base, limit):
                dropped += 1
            elif heap.owner(word & MASK48) == heap.slice_id:
                own_references += 1
            else:
                foreign.append(word & MASK48)

    # the slice alone traces the whole set only when other slices' objects are leaves
    for address in marked - own:
        assert mte_model.reference_count(heap.words, address, type_base) == 0, hex(address)
    assert dropped == mte_model.dropped(heap.words, roots, base, limit, type_base)
    return {
        "marked": len(own),
        "dropped": dropped,
        "tested": len(roots) + own_references,
        "foreign": foreign,
        "lines": mte_model.bitmap_lines(own, base, layout["bitmap_base"]),
    }


def make_layout(heap_base, heap_size, slice_id, spill_size=0x4000, bitmap_base=None,
                type_base=None, spill_base=None):
    heap_limit = heap_base + heap_size
    layout = {
        "heap_base": heap_base,
        "heap_limit": heap_limit,
        "bitmap_base": bitmap_base if bitmap_base is not None else heap_limit + 0x100000,
        "type_base": type_base if type_base is not None else heap_limit + 0x200000,
        "spill_base": spill_base if spill_base is not None else heap_limit + 0x400000,
        "spill_size": spill_size,
    }
    layout["bitmap_size"] = 16 * (heap_size // KB)
    return layout


def begin(script, layout, slice_id, ctx_limit=16, settings=()):
    script.set(SET_SLICE_ID, slice_id)
    for setting, value in settings:
        script.set(setting, value)
    script.reset(10)
    script.configure(layout, ctx_limit)


def leaf_types(rng, type_base):
    table = TypeTable(type_base, rng)
    table.define(0, 0)
    return table


def line_index(reference):
    return (reference >> 13) & 0xFF


def own_line_leaves(heap, kilobytes):
    """One new leaf in each of the given own kilobytes, that is one per bitmap line."""
    return [heap.leaf(kilobyte=k) for k in kilobytes]


def by_index_weight(references, descending=False):
    """References grouped by the number of ones in their cache index, fewest first.

    A cache address bit stuck at 0 makes index i share the entry of i with that
    bit cleared, which has one 1 fewer; filling the groups in turn puts the
    line that the stuck bit aliases into the cache before its alias is looked up.
    """
    groups = [[] for _ in range(9)]
    for reference in references:
        groups[bin(line_index(reference)).count("1")].append(reference)
    if descending:
        groups.reverse()
    return [group for group in groups if group]


# RANDOM OBJECT GRAPHS
def random_graph(heap, table, rng, count, first_type=1, type_count=32, own_share=70, foreign_share=15):
    for t in range(first_type, first_type + type_count):
        table.define(t, rng.choice([0, 1, 1, 2, 2, 3, 3, 4, 5, 6]))
    objects = []
    for _ in range(count):
        type_index = rng.randrange(first_type, first_type + type_count)
        references = table.counts[type_index]
        objects.append(heap.place(type_index, references, rng.randrange(3), position=rng.randrange(4)))
    for address in objects:
        type_index = heap.words[address] & 0xFFFFFFFF
        words = []
        for _ in range(table.counts[type_index]):
            pick = rng.randrange(100)
            if pick < own_share:
                target = rng.choice(objects)
                words.append(target | (rng.getrandbits(16) << 48 if rng.randrange(8) == 0 else 0))
            elif pick < own_share + foreign_share:
                words.append(heap.leaf(own=False))
            else:
                words.append(heap.unmarkable(rng.randrange(6)))
        heap.set_references(address, words)
    return objects


# CASES
def case_bank_order():
    rng = random.Random(11)
    slice_id = 3
    layout = make_layout(0x0000_2200_0000, 4 * MB, slice_id)
    heap = Heap(slice_id, layout["heap_base"], 4 * MB, rng)
    table = leaf_types(rng, layout["type_base"])
    table.define(1, 2)
    script = Script("bank_order")
    begin(script, layout, slice_id)
    own = heap.own_kilobytes()

    def word(kilobyte_index, index):
        address = heap.base + own[kilobyte_index] * KB + 8 * index
        assert address not in heap.used
        heap.used.add(address)
        return address

    # consecutive tests of one word: lines 0, 1 warm; 2 to 7 cold
    warm_a, warm_b = word(0, 1), word(1, 1)
    a, b, c = word(0, 5), word(0, 9), word(1, 70)
    x, z, x_next = word(0, 30), word(0, 50), word(0, 31)
    e, f, g = word(2, 3), word(3, 4), word(4, 5)
    h, y, h_next = word(5, 6), word(5, 40), word(5, 7)
    pusher = heap.place(1, 2, near=heap.base + own[6] * KB + 8 * 64)
    heap.set_references(pusher, [word(6, 3), word(7, 3)])
    table.write(heap.words)
    phases = []

    script.note("consecutive")
    script.memory(heap.words)
    script.start()
    script.inject([warm_a, warm_b])
    script.add(OP_WAIT_TESTED)
    sequence = [a, a]
    script.inject(sequence)
    script.gap(24)
    script.inject([b, c, b])
    script.gap(24)
    script.inject([x, z, x_next, x])
    script.gap(24)
    script.inject([e, e])
    script.gap(4)
    script.inject([f, g, f])
    script.gap(4)
    script.inject([h, y, h_next, h])
    script.inject([pusher])
    roots = [warm_a, warm_b, a, a, b, c, b, x, z, x_next, x, e, e, f, g, f, h, y, h_next, h, pusher]
    result = expected_result(heap, roots, layout, layout["type_base"])
    for reference in (e, f, g, h):
        script.add(OP_EXP_FILLS, line_of(layout, reference), 1)
    script.finish(result)
    phases.append(result["marked"])

    # miss under miss: two and four references to one cold line, back to back
    script.note("miss under miss")
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    first = [word(8, 10), word(8, 11)]
    repeated = word(9, 20)
    second = [repeated, word(9, 21), word(9, 22), repeated]
    script.inject(first + second)
    result = expected_result(heap, first + second, layout, layout["type_base"])
    script.add(OP_EXP_FILLS, line_of(layout, first[0]), 1)
    script.add(OP_EXP_FILLS, line_of(layout, second[0]), 1)
    script.finish(result)

    # lines 2 MB apart share an index; own[10] and the kilobyte 2 MB above it
    low_kilobyte = 10
    high_kilobyte = own.index(own[low_kilobyte] + 2048)

    script.note("evict hit")
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    low = [word(low_kilobyte, i) for i in (2, 3, 4, 5, 6)]
    high = [word(high_kilobyte, i) for i in (2, 3, 4, 5)]
    script.inject([low[0]])
    script.add(OP_WAIT_TESTED)
    script.inject([high[0], low[1]])
    script.inject([low[2], high[1], low[3], high[2], low[4], high[3]])
    roots = [low[0], high[0], low[1], low[2], high[1], low[3], high[2], low[4], high[3]]
    result = expected_result(heap, roots, layout, layout["type_base"])
    script.add(OP_EXP_WRITES, line_of(layout, low[0]), AT_LEAST | 1)
    script.finish(result)

    # dirty victim re-read while its write response is held back
    script.note("reread victim")
    script.set(SET_WRITE_LATENCY, 700)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    low = [word(low_kilobyte + 1, i) for i in (7, 8, 9)]
    high = [word(high_kilobyte + 1, i) for i in (7, 8)]
    script.inject([low[0]])
    script.add(OP_WAIT_TESTED)
    script.inject([high[0]])
    script.add(OP_WAIT_TESTED)
    script.inject([low[1]])
    script.add(OP_WAIT_TESTED)
    script.inject([high[1], low[2]])
    roots = [low[0], high[0], low[1], high[1], low[2]]
    result = expected_result(heap, roots, layout, layout["type_base"])
    script.add(OP_EXP_FILLS, line_of(layout, low[0]), AT_LEAST | 2)
    script.add(OP_EXP_WRITES, line_of(layout, low[0]), AT_LEAST | 1)
    script.finish(result)
    script.set(SET_WRITE_LATENCY, 200)

    # both lines of one index cold, references interleaved while fills and write-backs fly
    script.note("index pair")
    script.set(SET_WRITE_JITTER, 300)
    script.set(SET_READ_JITTER, 100)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    low = [word(low_kilobyte + 2, i) for i in range(8)]
    high = [word(high_kilobyte + 2, i) for i in range(8)]
    roots = []
    for i in range(8):
        roots += [low[i], high[i]]
    script.inject(roots[:6])
    script.gap(150)
    script.inject(roots[6:12])
    script.gap(230)
    script.inject(roots[12:])
    result = expected_result(heap, roots, layout, layout["type_base"])
    script.finish(result)

    # Every cache index with two tags: the lines of the lower 2 MB, then those
    # of the upper 2 MB on the same indices (each evicts a dirty line), then the
    # lower ones again, which must come back from memory with their first marks.
    # Each group waits for the one before, so a line is cached before a line
    # of another index that could share its tag, data or valid and dirty bits.
    script.note("index sweep")
    script.set(SET_READ_LATENCY, 60)
    script.set(SET_WRITE_LATENCY, 60)
    script.set(SET_READ_JITTER, 20)
    script.set(SET_WRITE_JITTER, 20)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    lower = [k for k in own if k < 2048]
    upper = [k for k in own if k >= 2048]
    assert len(lower) == 256 and len(upper) == 256
    first = own_line_leaves(heap, lower)
    second = own_line_leaves(heap, upper)
    third = own_line_leaves(heap, lower)
    for group in [first] + by_index_weight(second) + by_index_weight(third, descending=True):
        script.inject(group)
        script.add(OP_WAIT_TESTED)
    result = expected_result(heap, first + second + third, layout, layout["type_base"])
    for reference in first[:8]:
        script.add(OP_EXP_WRITES, line_of(layout, reference), AT_LEAST | 2)
    script.finish(result)
    return script


def case_bank_pressure():
    rng = random.Random(12)
    slice_id = 6
    layout = make_layout(0x0001_0000_0000, 2 * MB, slice_id)
    heap = Heap(slice_id, layout["heap_base"], 2 * MB, rng)
    table = leaf_types(rng, layout["type_base"])
    table.define(1, 6)
    own = heap.own_kilobytes()
    script = Script("bank_pressure")
    begin(script, layout, slice_id, ctx_limit=8, settings=[(SET_READ_LATENCY, 300)])

    # warm lines hold parents whose children also lie in warm lines
    warm = [heap.leaf(kilobyte=own[i]) for i in range(4)]
    parents = []
    for i in range(24):
        parent = heap.place(1, 6, near=heap.base + own[i % 4] * KB + 8 * 8)
        heap.set_references(parent, [heap.leaf(kilobyte=own[(i + j) % 4]) for j in range(6)])
        parents.append(parent)

    # each miss goes to its own cold line
    cold = [heap.leaf(kilobyte=own[8 + i]) for i in range(32)]
    table.write(heap.words)
    script.memory(heap.words)
    script.note("pressure")
    script.start()
    script.inject(warm)
    script.add(OP_WAIT_TESTED)
    burst = []
    for i in range(32):
        burst.append(cold[i])
        if i < 24:
            burst.append(parents[i])
    script.inject(burst)
    result = expected_result(heap, warm + burst, layout, layout["type_base"])
    script.finish(result)
    return script


def deep_stack(heap, table, references, leaf_kilobytes, own_index_first=0, type_index=2):
    """One root whose reference words name many distinct own leaves."""
    own = heap.own_kilobytes()
    leaves = []
    for i in range(references):
        leaves.append(heap.leaf(kilobyte=own[own_index_first + i % leaf_kilobytes]))
    table.define(type_index, references)
    root = heap.place(type_index, references, 1, near=heap.base + own[own_index_first + leaf_kilobytes + 2] * KB)
    heap.set_references(root, leaves)
    return root


def case_stack_spill():
    rng = random.Random(13)
    slice_id = 2
    layout = make_layout(0x0000_0800_0000, 1 * MB, slice_id, spill_size=0x4000)
    heap = Heap(slice_id, layout["heap_base"], 1 * MB, rng)
    table = leaf_types(rng, layout["type_base"])
    root = deep_stack(heap, table, 1100, 40)
    table.write(heap.words)
    script = Script("stack_spill")
    begin(script, layout, slice_id, ctx_limit=16, settings=[(SET_WRITE_JITTER, 60), (SET_READ_JITTER, 40)])
    script.memory(heap.words)
    script.note("deep stack")
    script.start()
    script.inject([root])
    result = expected_result(heap, [root], layout, layout["type_base"])
    script.add(OP_EXP_SPILL, 0, 1)
    script.finish(result)

    # spill write responses held back past the point where the stack wants its entries again
    second_root = deep_stack(heap, table, 600, 30, own_index_first=50, type_index=3)
    table.write(heap.words)
    script.note("slow spill")
    script.memory(heap.words)
    script.set(SET_WRITE_LATENCY, 5000)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject([second_root])
    result = expected_result(heap, [second_root], layout, layout["type_base"])
    script.add(OP_EXP_SPILL, 0, 1)
    script.finish(result)
    return script


def case_stack_overflow():
    rng = random.Random(14)
    slice_id = 1
    layout = make_layout(0x0000_0400_0000, 1 * MB, slice_id, spill_size=0x40)
    heap = Heap(slice_id, layout["heap_base"], 1 * MB, rng)
    table = leaf_types(rng, layout["type_base"])
    root = deep_stack(heap, table, 800, 40)
    small_table = TypeTable(layout["type_base"] + 0x10000, rng)
    small_table.define(0, 0)
    small_objects = random_graph(heap, small_table, rng, 60, first_type=8, type_count=8)
    table.write(heap.words)
    small_table.write(heap.words)
    script = Script("stack_overflow")
    begin(script, layout, slice_id, ctx_limit=8)
    script.memory(heap.words)

    # spill area of 64 bytes overflows
    script.note("overflow")
    script.start()
    script.inject([root])
    script.add(OP_WAIT_ERROR, 0, 30000)
    script.add(OP_ABORT)

    # a clean run after the error
    small_layout = dict(layout, type_base=small_table.base)
    small_roots = small_objects[:6]
    script.note("after overflow")
    script.add(OP_CFG, 6, small_table.base & 0xFFFFFFFF)
    script.add(OP_CFG, 7, small_table.base >> 32)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(small_roots)
    result = expected_result(heap, small_roots, small_layout, small_table.base)
    script.add(OP_EXP_SPILL, 0, 0)
    script.finish(result)

    return script


def case_error_response():
    rng, layout, heap, roots = workload_heap(20, 3, 0x0000_7000_0000, 120)
    result = expected_result(heap, roots, layout, layout["type_base"])
    script = Script("error_response")
    begin(script, layout, 3, settings=[(SET_READ_JITTER, 40)])
    script.memory(heap.words)

    # an error response to an early and to a later read; each run is aborted as the top does
    for index in (1, 9):
        script.note("read error %d" % index)
        script.set(SET_READ_ERROR, index)
        script.clear(layout["bitmap_base"], layout["bitmap_size"])
        script.start()
        script.inject(roots)
        script.add(OP_WAIT_ERROR, 0, 30000)
        script.add(OP_ABORT)
    script.set(SET_READ_ERROR, 0)

    # an error response to the first write-back of the drain
    script.note("write error")
    script.set(SET_WRITE_ERROR, 1)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(roots)
    script.add(OP_QUIET)
    script.add(OP_DRAIN)
    script.add(OP_WAIT_ERROR, 0, 30000)
    script.add(OP_ABORT)
    script.set(SET_WRITE_ERROR, 0)

    script.note("after errors")
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(roots)
    script.finish(result)
    return script


def case_traverse():
    rng = random.Random(15)
    slice_id = 4
    layout = make_layout(0x0000_3000_0000, 1 * MB, slice_id)
    heap = Heap(slice_id, layout["heap_base"], 1 * MB, rng)
    first = TypeTable(layout["type_base"], rng)
    second = TypeTable(layout["type_base"] + 0x40000, rng)
    first.define(0, 0)
    second.define(0, 0)
    own = heap.own_kilobytes()

    # type indices collide in the 128-entry type cache: t, t + 128, t + 256 ...
    def new_type(references, index, second_references=None):
        first.define(index, references)
        if second_references is None:
            second_references = rng.randrange(references + 1)
        second.define(index, second_references)
        return index

    # an object near the heap base whose lowest reference words lie below it
    bottom_address = heap.base + own[0] * KB + 8
    bottom_count = (bottom_address - heap.base) // 8 + 4
    bottom_type = new_type(bottom_count, 300)
    bottom = heap.place(bottom_type, bottom_count, 0, near=bottom_address)
    assert bottom == bottom_address

    targets = [heap.leaf() for _ in range(90)]
    foreign = [heap.leaf(own=False) for _ in range(12)]

    def reference_words(count):
        words = []
        for _ in range(count):
            pick = rng.randrange(10)
            if pick < 5:
                words.append(rng.choice(targets))
            elif pick < 7:
                words.append(rng.choice(foreign))
            elif pick < 8:
                words.append(rng.choice(targets) | (rng.getrandbits(16) << 48))
            else:
                words.append(heap.unmarkable(rng.randrange(6)))
        return words

    # every reference count 0..6 with the header at every word of its beat
    objects = []
    for references in range(7):
        for position in range(4):
            type_index = new_type(references, 1 + references + 128 * position)
            address = heap.place(type_index, references, rng.randrange(3), position=position)
            heap.set_references(address, reference_words(references))
            objects.append(address)

    # reference words across a 4 KB boundary
    for references, kilobyte in ((10, 4), (21, 12), (37, 20)):
        page = heap.base + own[kilobyte] * KB
        page = page - page % 4096 + 4096
        while heap.owner(page) != slice_id:
            page += 4096
        type_index = new_type(references, 40 + references)
        address = heap.place(type_index, references, 1, near=page + 8 * rng.randrange(1, 6))
        assert (address - 8 * references) // 4096 != address // 4096
        heap.set_references(address, reference_words(references))
        objects.append(address)

    heap.set_references(bottom, [0] * (bottom_count - 8) + reference_words(8))
    objects.append(bottom)

    # large object
    large_type = new_type(100, 90)
    large = heap.place(large_type, 100, 2, near=heap.base + own[30] * KB + 8 * 110)
    heap.set_references(large, reference_words(100))
    objects.append(large)

    # a chain through the parsed objects so all are reached from few roots
    chain_type = new_type(2, 200, 2)
    chain_type_b = new_type(2, 200 + 128, 2)
    chain = []
    for i, target in enumerate(objects):
        link = heap.place(chain_type if i % 2 else chain_type_b, 2, 0)
        chain.append(link)
    for i, link in enumerate(chain):
        following = chain[i + 1] if i + 1 < len(chain) else 0
        heap.set_references(link, [objects[i], following])
    first.write(heap.words)
    second.write(heap.words)

    script = Script("traverse")
    begin(script, layout, slice_id, ctx_limit=16, settings=[(SET_READ_JITTER, 80), (SET_INTERLEAVE, 1)])
    script.memory(heap.words)
    roots = [chain[0], objects[0], objects[len(objects) // 2]]
    script.note("types first")
    script.start()
    script.inject(roots)
    script.finish(expected_result(heap, roots, layout, first.base))

    script.note("types second")
    script.add(OP_CFG, 6, second.base & 0xFFFFFFFF)
    script.add(OP_CFG, 7, second.base >> 32)
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(roots)
    second_result = expected_result(heap, roots, layout, second.base)
    script.finish(second_result)
    return script


def workload_heap(seed, slice_id, heap_base, count):
    rng = random.Random(seed)
    layout = make_layout(heap_base, 1 * MB, slice_id)
    heap = Heap(slice_id, layout["heap_base"], 1 * MB, rng)
    table = TypeTable(layout["type_base"], rng)
    table.define(0, 0)
    objects = random_graph(heap, table, rng, count)
    table.write(heap.words)
    roots = rng.sample(objects, 12)
    return rng, layout, heap, roots


def case_abort():
    rng, layout, heap, roots = workload_heap(16, 7, 0x0000_5000_0000, 260)
    script = Script("abort")
    begin(script, layout, 7, settings=[(SET_READ_JITTER, 60), (SET_WRITE_JITTER, 60), (SET_GRANT_RATE, 70)])
    script.memory(heap.words)
    result = expected_result(heap, roots, layout, layout["type_base"])
    script.note("abort")
    script.start()
    script.inject(roots)
    script.add(OP_WAIT_MARKED, 0, result["marked"] // 3)
    script.add(OP_ABORT)

    # Abort while a drain write-back waits at the port with a low, a middle and
    # a high tag: the top grants only as many writes as the limit allows, and
    # the gap leaves the drain, about one line in ten cycles, time to reach it.
    script.set(SET_READ_LATENCY, 60)
    script.set(SET_WRITE_LATENCY, 900)
    script.set(SET_GRANT_RATE, 100)
    for limit in (3, 18, 30):
        script.note("drain abort %d" % limit)
        script.clear(layout["bitmap_base"], layout["bitmap_size"])
        script.start()
        script.inject(own_line_leaves(heap, heap.own_kilobytes()))
        script.add(OP_QUIET)
        script.set(SET_WRITE_LIMIT, limit)
        script.add(OP_DRAIN)
        script.gap(16 * limit + 300)
        script.add(OP_ABORT)
        script.set(SET_WRITE_LIMIT, 0)
    script.set(SET_READ_LATENCY, 200)
    script.set(SET_WRITE_LATENCY, 200)
    script.set(SET_GRANT_RATE, 70)

    script.note("after abort")
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(roots)
    script.finish(result)
    return script


def case_reset():
    rng, layout, heap, roots = workload_heap(17, 5, 0x0003_0040_6000, 260)
    script = Script("reset")
    begin(script, layout, 5, settings=[(SET_READ_JITTER, 60), (SET_GRANT_DELAY, 2)])

    # a reset in a run with a dirty line on every cache index: none may be
    # left dirty, or the drain of a later run cannot end
    dirty_layout = make_layout(0x0003_0200_0000, 2 * MB, 5)
    dirty_heap = Heap(5, dirty_layout["heap_base"], 2 * MB, rng)
    script.note("dirty reset")
    script.configure(dirty_layout, 16)
    script.start()
    script.inject(own_line_leaves(dirty_heap, dirty_heap.own_kilobytes()))
    script.add(OP_WAIT_TESTED)
    script.reset(6)
    script.configure(layout, 16)
    script.memory(heap.words)
    result = expected_result(heap, roots, layout, layout["type_base"])
    script.note("reset")
    script.start()
    script.inject(roots)
    script.add(OP_WAIT_MARKED, 0, result["marked"] // 3)

    # HEAP_BASE_LO goes in the first cycle the slice takes after reset; losing it moves every mark
    script.reset(6)
    script.configure(layout, 16)
    script.note("after reset")
    script.clear(layout["bitmap_base"], layout["bitmap_size"])
    script.start()
    script.inject(roots)
    script.finish(result)
    return script


def case_workload(name, seed, slice_id, ctx_limit, settings):
    rng, layout, heap, roots = workload_heap(seed, slice_id, 0x0000_6000_0000 + slice_id * 0x0100_0000, 420)
    script = Script(name)
    begin(script, layout, slice_id, ctx_limit=ctx_limit, settings=settings)
    script.memory(heap.words)
    script.note("workload")
    script.start()

    # roots first, then references from other sources while marking runs, some already marked
    script.inject(roots[:6])
    script.gap(400)
    late = roots[6:] + rng.sample(roots[:6], 3)
    script.inject(late[:5])
    script.gap(700)
    script.inject(late[5:])
    script.finish(expected_result(heap, roots[:6] + late, layout, layout["type_base"]))
    return script


def case_smoke():
    rng, layout, heap, roots = workload_heap(21, 0, 0x0000_0100_0000, 40)
    script = Script("smoke")
    begin(script, layout, 0)
    script.memory(heap.words)
    script.note("smoke")
    script.start()
    script.inject(roots[:4])
    script.finish(expected_result(heap, roots[:4], layout, layout["type_base"]))
    return script


CASES = [
    case_smoke,
    case_bank_order,
    case_bank_pressure,
    case_stack_spill,
    case_stack_overflow,
    case_error_response,
    case_traverse,
    case_abort,
    case_reset,
    lambda: case_workload("workload_a", 18, 0, 16,
                          [(SET_INTERLEAVE, 1), (SET_READ_JITTER, 150), (SET_WRITE_JITTER, 150),
                           (SET_GRANT_DELAY, 2), (SET_GRANT_RATE, 60), (SET_READ_GAP, 10)]),
    lambda: case_workload("workload_b", 19, 6, 8,
                          [(SET_READ_JITTER, 40), (SET_CREDIT_DELAY, 5), (SET_SEND_RATE, 50),
                           (SET_GRANT_RATE, 80)]),
]


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    for case in CASES:
        script = case()
        count = script.write()
        print("%-16s %6d entries" % (script.name, count))


if __name__ == "__main__":
    main()
