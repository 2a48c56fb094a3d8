import collections
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import mte_model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
KB = 1024
MB = 1024 * KB
RANDOM_CASES_PER_SEED = 1
RANDOM_SEEDS = (1, 2)

# Configuration word indices, read by the bench in this order
CFG_FIELDS = (
    "heap_base", "heap_limit", "bitmap_base", "type_base", "root_base",
    "root_count", "spill_base", "spill_size", "ctx_limit", "marked",
    "dropped", "image_words", "expected_lines", "barrier_beats",
    "pre_start_beats", "read_latency", "write_latency", "flags",
    "bitmap_lines", "type_once_low", "type_once_high", "progress_first",
    "progress_low", "progress_high",
)

# Words that only the cases of revision b0's runs add after those: the model's
# mask of slices that may spill to memory (bit 8 set when it is given), and a
# window of the heap in which every read is a header read
CFG_REVISION_FIELDS = ("spill_model", "header_low", "header_high")
SPILL_MODEL_GIVEN = 0x100


class Heap:
    def __init__(self, heap_base, heap_size, type_base):
        self.base = heap_base
        self.limit = heap_base + heap_size
        self.type_base = type_base
        self.mem = {}
        self.used = set()
        self.types = {}
        self.objects = []

    def word(self, address, value):
        assert address % 8 == 0
        assert address not in self.used, hex(address)
        self.used.add(address)
        if value:
            self.mem[address] = value

    def set_type(self, index, references, primitives, junk=0):
        self.types[index] = (references, primitives)
        entry = references | (primitives << 32) | (junk & 0xFFFF0000FFFF0000)
        self.word(self.type_base + 8 * index, entry)

    def place(self, address, type_index, references=None, primitives=None, header_junk=0):
        count, primitive_count = self.types[type_index]
        references = list(references or [0] * count)
        assert len(references) == count
        for i, ref in enumerate(references):
            self.word(address - 8 * (i + 1), ref)
        self.word(address, type_index | (header_junk << 32))
        for i in range(primitive_count):
            value = primitives[i] if primitives else 0
            self.word(address + 8 * (i + 1), value)
        self.objects.append(address)
        return address

    def fits(self, address, type_index):
        count, primitive_count = self.types[type_index]
        low = address - 8 * count
        high = address + 8 * primitive_count
        return all(a not in self.used for a in range(low, high + 8, 8))


class Case:
    def __init__(self, name, heap, **registers):
        self.name = name
        self.heap = heap
        self.registers = dict(
            heap_base=heap.base, heap_limit=heap.limit, bitmap_base=0,
            type_base=heap.type_base, root_base=0, spill_base=0,
            spill_size=0x10000, ctx_limit=16, read_latency=0,
            write_latency=0, flags=0, type_once_low=0, type_once_high=0,
            progress_first=0, progress_low=0, progress_high=0,
        )
        self.registers.update(registers)
        self.roots = []
        self.barrier = []
        self.pre_start = 0
        self.header_window = None

    def add_beat(self, lanes, delay=0):
        lanes = list(lanes) + [0] * (4 - len(lanes))
        self.barrier.append((delay, [lane & mte_model.ADDRESS_MASK for lane in lanes]))

    def write(self):
        reg = self.registers
        mem = dict(self.heap.mem)
        for i, root in enumerate(self.roots):
            if root:
                mem[reg["root_base"] + 8 * i] = root
        lanes = [lane for _, beat in self.barrier for lane in beat]
        args = (reg["heap_base"], reg["heap_limit"], reg["type_base"])
        marked = mte_model.reachable(mem, self.roots + lanes, *args)
        dropped = mte_model.dropped(mem, self.roots, *args, barrier=lanes)
        lines = mte_model.bitmap_lines(marked, reg["heap_base"], reg["bitmap_base"])
        tests = tests_per_line(mem, self.roots + lanes, marked, *args, reg["bitmap_base"])
        single = single_fill_lines(lines, reg["bitmap_base"], tests)

        values = dict(reg)
        values.update(
            root_count=len(self.roots), marked=len(marked), dropped=dropped,
            image_words=len(mem), expected_lines=len(lines),
            barrier_beats=len(self.barrier), pre_start_beats=self.pre_start,
            bitmap_lines=(reg["heap_limit"] - reg["heap_base"]) // KB,
        )
        fields = CFG_FIELDS
        if self.header_window:
            check_header_window(mem, marked, reg["type_base"], *self.header_window)
            values.update(spill_model=SPILL_MODEL_GIVEN | mte_model.may_spill(marked),
                          header_low=self.header_window[0], header_high=self.header_window[1])
            fields = CFG_FIELDS + CFG_REVISION_FIELDS
        stem = os.path.join(CASE_DIR, self.name)
        with open(stem + ".cfg", "w") as out:
            for field in fields:
                out.write("%016x\n" % values[field])
        with open(stem + ".img", "w") as out:
            for address in sorted(mem):
                out.write("%012x%016x\n" % (address, mem[address]))
        with open(stem + ".exp", "w") as out:
            for address in sorted(lines):
                out.write("%x%012x%032x\n" % (int(address in single), address, lines[address]))
        if self.barrier:
            with open(stem + ".bar", "w") as out:
                for delay, beat in self.barrier:
                    out.write("%04x" % delay + "".join("%012x" % lane for lane in reversed(beat)) + "\n")
        print("%-18s objects %5d marked %5d dropped %5d lines %5d words %6d beats %3d"
              % (self.name, len(self.heap.objects), len(marked), dropped, len(lines),
                 len(mem), len(self.barrier)))
        return marked


def tests_per_line(mem, words, marked, heap_base, heap_limit, type_base, bitmap_base):
    """Number of markable references tested in each bitmap line in a run."""
    refs = [word for word in words if mte_model.markable(word, heap_base, heap_limit)]
    for address in marked:
        for slot in mte_model.reference_slots(mem, address, type_base):
            word = mem.get(slot, 0)
            if mte_model.markable(word, heap_base, heap_limit):
                refs.append(word)
    base = heap_base & mte_model.HEAP_ALIGN_MASK
    line_base = bitmap_base & ~0xF
    return collections.Counter(line_base + 16 * (((ref & mte_model.ADDRESS_MASK) - base) >> 10) for ref in refs)


def check_header_window(mem, marked, type_base, low, high):
    """Every read in the window is a header read: each marked object in it has
    its reference words in its header beat, and no other object's reference
    words reach into it."""
    for address in marked:
        count = mte_model.reference_count(mem, address, type_base)
        if low <= address < high:
            assert count <= (address >> 3) & 3, hex(address)
        elif count > (address >> 3) & 3:
            first_beat = (address - 8 * count) & ~31
            assert first_beat >= high or (address & ~31) <= low, hex(address)


def single_fill_lines(lines, bitmap_base, tests):
    """Lines that the bank fills once: no other marked line shares the bank
    index, or the line is tested by one reference alone. A single reference
    allocates, and its slot stays held until it has retried (doc/plan.rst)."""
    slots = {}
    for address in lines:
        kilobyte = (address - bitmap_base) // 16
        key = (kilobyte % 8, (kilobyte >> 3) & 255)
        slots.setdefault(key, []).append(address)
    alone = {group[0] for group in slots.values() if len(group) == 1}
    return alone | {address for address in lines if tests[address] == 1}


def balanced_sizes(rng, count, low, high, total):
    sizes = [rng.randint(low, high) for _ in range(count)]
    while sum(sizes) != total:
        i = rng.randrange(count)
        if sum(sizes) > total and sizes[i] > low:
            sizes[i] -= 1
        elif sum(sizes) < total and sizes[i] < high:
            sizes[i] += 1
    return sizes


def junk_high(rng, value, probability):
    if rng.random() < probability:
        return value | (rng.randrange(1, 1 << 16) << 48)
    return value


# WORKLOAD
def workload(name, object_count, root_count, seed):
    rng = random.Random(seed)
    heap = Heap(0x0001_0000_0000, object_count * 64, 0x0000_3000_0000)
    type_count = 32
    references = balanced_sizes(rng, type_count, 0, 6, 80)
    primitives = balanced_sizes(rng, type_count, 0, 9, 144)
    for index in range(type_count):
        heap.set_type(index, references[index], primitives[index], junk=rng.getrandbits(64))

    kinds = [index for index in range(type_count) for _ in range(object_count // type_count)]
    rng.shuffle(kinds)
    addresses = []
    cursor = heap.base
    for kind in kinds:
        addresses.append(cursor + 8 * references[kind])
        cursor += 8 * (1 + references[kind] + primitives[kind])
    assert cursor == heap.limit

    for kind, address in zip(kinds, addresses):
        targets = [junk_high(rng, rng.choice(addresses), 0.1) for _ in range(references[kind])]
        heap.place(address, kind, targets, header_junk=rng.getrandbits(32))

    case = Case(name, heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000)
    case.roots = [rng.choice(addresses) for _ in range(root_count)]
    case.write()


# WORKLOAD THAT SPILLS TO MEMORY
# 12,000 objects of eight types packed from HEAP_BASE up in a 2 MB heap (they
# take 0.7 to 0.9 MB of it), each with 2, 3 or 4 references (drawn evenly for
# each object) and the 0 to 9 primitive words of its type, as in the workload
# above. Each reference goes to an object drawn from the whole heap; 2% of the
# reference words are unmarkable (null, unaligned, below HEAP_BASE, or at or
# above HEAP_LIMIT) and dropped. 64 roots to random objects. Every slice's
# bank marks about 1,400 objects, enough for its stack to pass the memory
# spill mark (240 SRAM entries) while marking goes on. The types are four
# apart: each has a type beat of its own and type-layout cache entries that no
# other type of the case writes, so each slice reads each type beat once
# (type window). The 2 MB heap has 2,048 bitmap lines, one for each entry of
# the eight bank caches, so no line is evicted and each is filled once.
SPILL_WORKLOAD_SEEDS = tuple(range(1, 9))
SPILL_WORKLOAD_OBJECTS = 12000
SPILL_WORKLOAD_TYPES = tuple(range(0, 32, 4))
SPILL_WORKLOAD_REFERENCES = (2, 3, 4, 2, 3, 4, 2, 3)
SPILL_WORKLOAD_UNMARKABLE = 0.02


def spill_workload(name, seed):
    rng = random.Random(12000 + seed)
    heap = Heap(0x0001_0000_0000, 2 * MB, 0x0000_3000_0000)
    references = dict(zip(SPILL_WORKLOAD_TYPES, SPILL_WORKLOAD_REFERENCES))
    by_count = {count: [kind for kind in SPILL_WORKLOAD_TYPES if references[kind] == count] for count in (2, 3, 4)}
    kinds = [rng.choice(by_count[rng.choice((2, 3, 4))]) for _ in range(SPILL_WORKLOAD_OBJECTS)]
    primitives = {kind: rng.randint(0, 9) for kind in SPILL_WORKLOAD_TYPES}
    for kind in SPILL_WORKLOAD_TYPES:
        heap.set_type(kind, references[kind], primitives[kind], junk=rng.getrandbits(64))

    addresses = []
    cursor = heap.base
    for kind in kinds:
        addresses.append(cursor + 8 * references[kind])
        cursor += 8 * (1 + references[kind] + primitives[kind])
    assert cursor <= heap.limit

    def unmarkable():
        roll = rng.randrange(4)
        if roll == 0:
            return 0
        if roll == 1:
            return rng.choice(addresses) + rng.randint(1, 7)
        if roll == 2:
            return heap.base - 8 * rng.randint(1, 1024)
        return heap.limit + 8 * rng.randrange(1024)

    for kind, address in zip(kinds, addresses):
        targets = [unmarkable() if rng.random() < SPILL_WORKLOAD_UNMARKABLE else rng.choice(addresses)
                   for _ in range(references[kind])]
        heap.place(address, kind, targets, header_junk=rng.getrandbits(32))

    case = Case(name, heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000, type_once_low=SPILL_WORKLOAD_TYPES[0],
                type_once_high=SPILL_WORKLOAD_TYPES[-1] + 1)
    case.roots = [rng.choice(addresses) for _ in range(64)]
    check_layout(case)
    case.write()


# RANDOM HEAPS
def random_heap(seed, index):
    rng = random.Random(1000 * seed + index)
    heap_size = rng.choice((256, 512, 1024, 2048)) * KB
    heap_base = (rng.randrange(1, 1 << 16) << 32) | (rng.randrange(0, 1 << 19) << 13)
    type_base = (rng.randrange(0, 1 << 16) << 32) | (rng.randrange(0, 1 << 29) << 3)
    heap = Heap(heap_base, heap_size, type_base)

    type_count = rng.randint(3, 40)
    for kind in range(type_count):
        if rng.random() < 0.1:
            count = rng.randint(8, 70)
        else:
            count = rng.randint(0, 7)
        heap.set_type(kind, count, rng.randint(0, 6), junk=rng.getrandbits(64))

    # first object's references lie below HEAP_BASE, the last object fills the heap's last word
    heap.set_type(type_count, 0, 0)
    type_count += 1
    objects = []
    kinds = []
    cursor = heap_base
    object_count = rng.randint(200, 400)
    widest_gap = max(0, 2 * (heap_size // 8 // object_count) - 24)
    for number in range(object_count):
        kind = rng.randrange(type_count)
        count, primitive_count = heap.types[kind]
        gap = rng.randint(0, widest_gap) if rng.random() < 0.6 else rng.randint(0, 2)
        address = heap_base if number == 0 else cursor + 8 * (count + gap)
        if address + 8 * primitive_count >= heap.limit - 8:
            break
        objects.append(address)
        kinds.append(kind)
        cursor = address + 8 * (primitive_count + 1)
    objects.append(heap.limit - 8)
    kinds.append(type_count - 1)

    def reference_word():
        roll = rng.random()
        if roll < 0.78:
            return junk_high(rng, rng.choice(objects), 0.15)
        if roll < 0.84:
            return 0
        if roll < 0.88:
            return rng.choice(objects) + rng.choice((1, 2, 4, 7))
        if roll < 0.92:
            return heap.limit + 8 * rng.randrange(0, 64)
        if roll < 0.96:
            return heap_base - 8 * rng.randrange(1, 64)
        return rng.getrandbits(64)

    for kind, address in zip(kinds, objects):
        count, primitive_count = heap.types[kind]
        targets = [reference_word() for _ in range(count)]
        # primitive words hold object addresses that must never be traced
        primitives = [rng.choice(objects) for _ in range(primitive_count)]
        heap.place(address, kind, targets, primitives, header_junk=rng.getrandbits(32))

    bitmap_base = (rng.randrange(0, 1 << 16) << 32) | (rng.randrange(0, 1 << 28) << 4)
    root_base = (rng.randrange(0, 1 << 16) << 32) | (rng.randrange(0, 1 << 20) << 12) | (4096 - 32 * rng.randint(1, 4))
    spill_base = (rng.randrange(0, 1 << 16) << 32) | (rng.randrange(0, 1 << 24) << 8)
    case = Case("random_%d_%d" % (seed, index), heap, bitmap_base=bitmap_base, root_base=root_base,
                spill_base=spill_base, ctx_limit=rng.randint(8, 16))
    case.roots = [reference_word() for _ in range(rng.randint(40, 120))]
    for _ in range(rng.randint(0, 40)):
        case.add_beat([reference_word() if rng.random() < 0.7 else 0 for _ in range(4)],
                      delay=rng.choice((0, 0, 0, 1, 5, 40, 200)))
    case.pre_start = rng.randint(0, min(4, len(case.barrier)))
    check_layout(case)
    case.write()


def check_layout(case):
    reg = case.registers
    span = {
        "bitmap": (reg["bitmap_base"], reg["bitmap_base"] + (reg["heap_limit"] - reg["heap_base"]) // 64),
        "roots": (reg["root_base"], reg["root_base"] + 8 * max(1, len(case.roots))),
        "spill": (reg["spill_base"], reg["spill_base"] + 8 * reg["spill_size"]),
        "types": (reg["type_base"], reg["type_base"] + 8 * 64),
        "heap": (reg["heap_base"] - 8 * 80, reg["heap_limit"]),
    }
    names = sorted(span)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = span[first], span[second]
            assert a[1] <= b[0] or b[1] <= a[0], (case.name, first, second)


# TYPE-LAYOUT CACHE
# Each slice traces two chains whose types walk T, T^1, T, T^2, T ... (bits 0
# to 15 from T = 0x03, bits 16 to 31 from T = 0x30), so that a type differing
# from T in any one bit is looked up between two lookups of T. T and its
# neighbours differ in size: a lookup that returns a neighbour's entry traces
# a word that must stay unmarked or skips one that must be marked. The two
# tables swap the sizes. The chains use no common bits 6:0.
# Each slice also traces a hub of objects of eight types and leaves, all four
# apart, so that leaf headers keep arriving while the other types are filled;
# none of those types shares bits 6:0 with another type of the case, so each
# of their type beats is read once.
TYPE_WALKS = ((0x03, range(0, 16)), (0x30, range(16, 32)))
LEAF_TYPE = 0x5C
BURST_TYPES = tuple(range(0x60, 0x80, 4))
HUB_TYPE = 0x48


def slice_address(heap, slice_index, index, slot):
    """Word `slot` of the `index`-th 32-byte block of a slice's kilobytes."""
    kilobyte = 8 * (index // 32) + slice_index
    return heap.base + kilobyte * KB + 32 * (index % 32) + 8 * slot


def typebase():
    rng = random.Random(77)
    heap = Heap(0x0000_8000_0000, 256 * KB, 0x0100_0000_0000)
    second_table = 0x0200_0000_0000
    walks = []
    sizes_a = {}
    for first, bits in TYPE_WALKS:
        walk = []
        for bit in bits:
            walk += [first, first ^ (1 << bit)]
        walk.append(first)
        walks.append(walk)
        sizes_a.update({kind: (1 if kind == first else 2) for kind in walk})
    sizes_b = {kind: 3 - size for kind, size in sizes_a.items()}
    for kind in BURST_TYPES:
        sizes_a[kind] = rng.randint(0, 1)
        sizes_b[kind] = 1 - sizes_a[kind]
    sizes_a[LEAF_TYPE] = sizes_b[LEAF_TYPE] = 0
    for kind in sizes_a:
        heap.set_type(kind, max(sizes_a[kind], sizes_b[kind]), 0)
        heap.mem[heap.type_base + 8 * kind] = sizes_a[kind]
        heap.word(second_table + 8 * kind, sizes_b[kind])

    roots = []
    for s in range(8):
        block = 0

        def leaf():
            nonlocal block
            address = slice_address(heap, s, block, 3)
            block += 1
            return heap.place(address, LEAF_TYPE)

        # chains: header in word 3 of its block, so both reference words are
        # in the header beat
        for walk in walks:
            chain = [slice_address(heap, s, block + i, 3) for i in range(len(walk))]
            block += len(walk)
            for i, (address, kind) in enumerate(zip(chain, walk)):
                following = chain[i + 1] if i + 1 < len(chain) else 0
                heap.place(address, kind, [following, leaf()], header_junk=rng.getrandbits(32))
            roots.append(chain[0])

        # hub: 48 objects of the burst types between 48 leaves
        burst = []
        for i in range(48):
            kind = BURST_TYPES[i % len(BURST_TYPES)]
            address = slice_address(heap, s, block, 3)
            block += 1
            burst.append(heap.place(address, kind, [leaf()]))
            burst.append(leaf())
        # the hub's reference words stay inside one kilobyte
        hub_words = len(burst)
        hub_block = block if block % 32 + hub_words // 4 < 32 else block + 32 - block % 32
        block = hub_block + hub_words // 4 + 1
        heap.set_type(HUB_TYPE + s, hub_words, 0)
        heap.mem[second_table + 8 * (HUB_TYPE + s)] = hub_words
        hub = slice_address(heap, s, hub_block + hub_words // 4, 3)
        heap.place(hub, HUB_TYPE + s, burst)
        roots.append(hub)

    common = dict(bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000, spill_base=0x0000_5000_0000,
                  read_latency=20, type_once_low=LEAF_TYPE, type_once_high=BURST_TYPES[-1] + 1)
    first = Case("typebase_a", heap, **common)
    first.roots = roots
    first.write()
    second = Case("typebase_b", heap, type_base=second_table, **common)
    second.roots = roots
    second.write()


# STACK SPILL
# Eight objects, one in each slice, whose references all go to slices 0 and
# 3. Most targets are packed into a few lines, so those banks mark up to one
# a cycle while their contexts take far fewer and their stacks grow; the
# rest lie in lines of their own, some on one cache index, so that misses and
# evictions run while the stacks are deep. One packed target in three holds a
# reference to a leaf of another slice, which only that target leads to: an
# entry that the stack loses or corrupts leaves a leaf unmarked.
# spill_hold is the same heap for revision b0's header-read hold. Every object
# below the hubs has its references in its header beat, so each read of that
# part of the heap is a header read. spill_slice_S puts the dense objects in
# slice S alone, its leaves in the other seven, so that only slice S spills.
SPILL_SLICES = (0, 3)
LEAF_SLICES = (1, 2, 4, 5, 6, 7)


def spill(name, dense, sparse, spill_size, header_window=False, slices=SPILL_SLICES):
    rng = random.Random(300 + dense + sparse)
    leaf_slices = LEAF_SLICES if slices == SPILL_SLICES else tuple(s for s in range(8) if s not in slices)
    heap = Heap(0x0000_6000_0000, 4 * MB, 0x0000_3000_0000)
    heap.set_type(0, 0, 0)
    heap.set_type(9, 1, 0)
    dense_lines = -(-dense // 96)
    leaf_group = 2 + dense_lines + 1 + 3 * sparse
    hub_group = leaf_group + 2
    leaves = 0
    targets = []
    for s in slices:
        for i in range(dense):
            line, position = divmod(i, 96)
            word = 4 * (position // 3) + 1 + position % 3
            address = heap.base + (8 * (2 + line) + s) * KB + 8 * word
            if position % 3 == 0:
                leaf_slice = leaf_slices[leaves % len(leaf_slices)]
                leaf_index = leaves // len(leaf_slices)
                leaf = heap.place(heap.base + (8 * (leaf_group + leaf_index // 128) + leaf_slice) * KB
                                  + 8 * (leaf_index % 128), 0)
                leaves += 1
                targets.append(heap.place(address, 9, [leaf]))
            else:
                targets.append(heap.place(address, 0))
        for i in range(sparse):
            kilobyte = 8 * (2 + dense_lines + 1 + 3 * i) + s
            targets.append(heap.place(heap.base + kilobyte * KB + 8 * rng.randrange(128), 0))
    rng.shuffle(targets)
    hubs = []
    share = -(-len(targets) // 8)
    for h in range(8):
        refs = targets[h * share:(h + 1) * share] + [0]
        heap.set_type(1 + h, len(refs), 0)
        kilobyte = 8 * hub_group + h
        hubs.append(heap.place(heap.base + kilobyte * KB + 8 * len(refs), 1 + h, refs))
    case = Case(name, heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000, spill_size=spill_size)
    case.roots = hubs
    if header_window:
        case.header_window = (heap.base, heap.base + 8 * hub_group * KB)
    case.write()


# BANK TEST SEQUENCES
def bank():
    rng = random.Random(5)
    heap = Heap(0x0000_7000_0000, 1 * MB, 0x0000_3000_0000)
    heap.set_type(0, 0, 0)
    heap.set_type(1, 1, 0)
    case = Case("bank", heap, bitmap_base=0x0000_2000_0010, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000)
    kilobytes = list(range(1024))
    rng.shuffle(kilobytes)

    def fresh_line(slice_index):
        for k in kilobytes:
            if k % 8 == slice_index:
                kilobytes.remove(k)
                return heap.base + k * KB
        raise RuntimeError("heap too small")

    def obj(line, word):
        address = line + 8 * word
        if rng.random() < 0.3:
            return heap.place(address, 1, [0])
        return heap.place(address, 0)

    # cold lines first; then every warm line is touched once and, after the
    # fills, its pattern runs on a cached line
    patterns = ("AA", "ABA_far", "ABA_near", "AXA'_far", "AXA'_near", "A_A_beats", "AAAA", "ABAB")
    for warm in (False, True):
        sequences = []
        warm_refs = []
        for pattern in patterns:
            for lane_shift in (0, 1):
                s = rng.randrange(8)
                line = fresh_line(s)
                other = fresh_line(s)
                words = rng.sample(range(2, 126, 2), 6)
                a, a2, b_near = obj(line, words[0]), obj(line, words[1]), obj(line, words[2])
                b_far = obj(other, words[3])
                if warm:
                    warm_refs.append(obj(line, words[4]))
                lanes = {
                    "AA": [[a, a]],
                    "ABA_far": [[a, b_far, a]],
                    "ABA_near": [[a, b_near, a]],
                    "AXA'_far": [[a, b_far, a2]],
                    "AXA'_near": [[a, b_near, a2]],
                    "A_A_beats": [[a], [a]],
                    "AAAA": [[a, a2, b_near, a]],
                    "ABAB": [[a, b_far], [a, b_far]],
                }[pattern]
                sequences.append([([0] * lane_shift + beat)[:4] for beat in lanes])
        for i in range(0, len(warm_refs), 4):
            case.add_beat(warm_refs[i:i + 4])
        for number, beats in enumerate(sequences):
            for k, beat in enumerate(beats):
                case.add_beat(beat, delay=(300 if warm and number == 0 and k == 0 else 0))
            case.add_beat([0, 0, 0, 0], delay=30)

    # unmarkable lanes
    case.add_beat([heap.base + 4, heap.limit, heap.base - 8, 0x123456789abc])
    case.roots = [0]
    case.write()


# CACHE ORDERING
def cache():
    rng = random.Random(9)
    heap = Heap(0x0000_9000_0000, 12 * MB, 0x0000_3000_0000)
    heap.set_type(0, 0, 0)
    heap.set_type(1, 1, 1)
    case = Case("cache", heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000, read_latency=20, write_latency=300)

    # miss under miss to one cold line
    for s in range(8):
        line = heap.base + (8 * (10 + s) + s) * KB
        words = rng.sample(range(1, 127), 8)
        objs = [heap.place(line + 8 * w, 0) for w in words]
        case.add_beat(objs[0:4])
        case.add_beat(objs[4:8])
    case.add_beat([], delay=200)

    # P and Q: one slice, one index, 2 MB apart; P dirty, Q's fill and P's write-back in flight
    gaps = (0, 1, 3, 8, 30, 150, 320, 400)
    pairs = []
    for pair in range(4):
        s = 2 * pair + 1
        p_line = heap.base + (8 * (40 + 3 * pair) + s) * KB
        q_line = p_line + 2 * MB
        p_words = rng.sample(range(1, 127), len(gaps) + 1)
        q_words = rng.sample(range(1, 127), len(gaps) + 1)
        pairs.append(([heap.place(p_line + 8 * w, 0) for w in p_words],
                      [heap.place(q_line + 8 * w, 0) for w in q_words]))
    case.add_beat([ps[0] for ps, _ in pairs])
    for i, gap in enumerate(gaps):
        case.add_beat([qs[i] for _, qs in pairs], delay=(100 if i == 0 else gap))
        case.add_beat([ps[i + 1] for ps, _ in pairs], delay=rng.choice((0, 1, 2, 4, gap)))
    case.add_beat([qs[-1] for _, qs in pairs], delay=3)

    # the victim referenced by traced objects too
    p_line = heap.base + (8 * 90 + 2) * KB
    q_line = p_line + 2 * MB
    p_leaf = [heap.place(p_line + 8 * w, 0) for w in (3, 9, 20)]
    q_obj = heap.place(q_line + 8 * 5, 1, [p_leaf[1]])
    case.add_beat([p_leaf[0]], delay=50)
    case.add_beat([q_obj], delay=100)
    case.add_beat([p_leaf[2]], delay=2)

    # lines tested by one reference each, under miss-queue pressure. In each
    # slice a line D of index j is marked first. Then, in one lane so that
    # they arrive in order: five references to another line R of index j,
    # which park behind R's fill and D's write-back; P1 of index i, which
    # allocates with those five entries parked; P2, another line of index i,
    # which waits for P1's fill; and a sixth reference to R. P1 retries first
    # once its fill is in, so P1 and P2 are each filled once.
    for round_number in range(3):
        index_j = 100 + 10 * round_number
        index_i = index_j + 5

        def line_object(index, s, m):
            return heap.place(heap.base + (8 * index + s) * KB + 2 * MB * m + 8 * rng.randrange(1, 127), 0)

        dirty = [line_object(index_j, s, 5) for s in range(8)]
        case.add_beat(dirty[0:4], delay=(600 if round_number == 0 else 1000))
        case.add_beat(dirty[4:8])
        sequences = []
        for s in range(8):
            line = heap.base + (8 * index_j + s) * KB
            parked = [heap.place(line + 8 * word, 0) for word in rng.sample(range(1, 127), 6)]
            sequences.append(parked[0:5] + [line_object(index_i, s, 0), line_object(index_i, s, 1), parked[5]])
        for group in (0, 4):
            for step in range(8):
                case.add_beat([sequences[group + lane][step] for lane in range(4)],
                              delay=(150 if group == 0 and step == 0 else 0))
    case.roots = [0]
    case.write()


# BARRIER BEFORE START AND BETWEEN RUNS
def barrier():
    rng = random.Random(31)
    heap = Heap(0x0000_a000_0000, 512 * KB, 0x0000_3000_0000)
    for kind in range(8):
        heap.set_type(kind, kind % 4, 1)
    objects = []
    kinds = []
    cursor = heap.base
    for _ in range(400):
        kind = rng.randrange(8)
        count = kind % 4
        objects.append(cursor + 8 * count)
        kinds.append(kind)
        cursor += 8 * (count + 2 + rng.randrange(0, 30))
    assert cursor < heap.limit
    for kind, address in zip(kinds, objects):
        heap.place(address, kind, [rng.choice(objects) if rng.random() < 0.6 else 0 for _ in range(kind % 4)])

    common = dict(bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000, spill_base=0x0000_5000_0000)
    first = Case("barrier_1", heap, **common)
    first.roots = [rng.choice(objects) for _ in range(6)]
    for _ in range(4):
        first.add_beat([rng.choice(objects) for _ in range(4)])
    first.pre_start = 4
    for _ in range(40):
        first.add_beat([rng.choice(objects) if rng.random() < 0.6 else rng.choice((0, 0, 5, heap.limit))
                        for _ in range(4)], delay=rng.choice((0, 0, 0, 1, 3, 20)))
    marked = sorted(first.write())

    # offered while the first run's lines are still cached
    second = Case("barrier_2", heap, **common)
    second.roots = [rng.choice(objects) for _ in range(3)]
    for _ in range(6):
        second.add_beat([rng.choice(marked) for _ in range(4)])
    second.pre_start = 6
    for _ in range(30):
        second.add_beat([rng.choice(objects), 0, rng.choice(marked), 0], delay=rng.choice((0, 10)))
    second.write()


# ROOTS THAT ALL MISS
def roots():
    rng = random.Random(4096)
    # The heap straddles 2**47, so every address bit of a root is 0 in some
    # roots and 1 in others while all four lanes stay full.
    heap = Heap(0x8000_0000_0000 - 2 * MB, 4 * MB, 0x0000_3000_0000)
    heap.set_type(0, 0, 0)
    objects = [heap.place(heap.base + k * KB + 8 * rng.randrange(0, 128), 0) for k in range(4096)]
    rng.shuffle(objects)
    case = Case("roots", heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000)
    case.roots = objects
    case.write()


# HEADERS WAITING FOR A TYPE FILL
# Each slice marks sixteen objects of its own type, one for each context. The
# bench holds the type reads until all eight are outstanding, so every slice
# has sixteen headers waiting when the fills land together, and it resets the
# core while they are parsed again. No run of this case is checked: the
# errors run uses it again for an ABORT in its drain.
def reparse():
    heap = Heap(0x0000_c800_0000, 256 * KB, 0x0000_3000_0000)
    roots = []
    for s in range(8):
        heap.set_type(1 + s, 0, 0)
        roots += [heap.place(heap.base + (8 * i + s) * KB + 8 * (4 * i + 3), 1 + s) for i in range(16)]
    case = Case("reparse", heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000, read_latency=20)
    case.roots = roots
    case.write()


# ROUND ROBIN AT ONE BANK
# Seven slices each trace an object of 480 references to four marked leaves
# of slice 5, so bank 5 finds a set bit in every cycle and all seven sources
# keep a reference queued for it. Slice 5 meanwhile traces a chain of twelve
# objects of its own, one reference each, which takes one grant of bank 5 per
# link: with round robin over the sources the chain ends while the floods
# still read their reference words.
def fairness():
    heap = Heap(0x0000_e000_0000, 1 * MB, 0x0000_3000_0000)
    heap.set_type(0, 0, 0)
    heap.set_type(1, 1, 0)
    flood_count = 480
    heap.set_type(2, flood_count, 0)
    leaves = [heap.place(heap.base + 5 * KB + 8 * (4 * i + 3), 0) for i in range(4)]
    chain = [heap.base + (8 + 5) * KB + 8 * (4 * i + 3) for i in range(12)]
    for i, address in enumerate(chain):
        heap.place(address, 1, [chain[i + 1] if i + 1 < len(chain) else leaves[0]])
    floods = []
    for number, s in enumerate((0, 1, 2, 3, 4, 6, 7)):
        address = heap.base + (64 * (number + 1) + s) * KB + 8 * 120
        floods.append(heap.place(address, 2, [leaves[i % 4] for i in range(flood_count)]))
    case = Case("fairness", heap, bitmap_base=0x0000_2000_0000, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000, read_latency=20, progress_first=chain[-1] & ~31,
                progress_low=floods[0] - 8 * flood_count, progress_high=floods[-1])
    case.roots = floods + [chain[0]]
    case.write()


# SMALL HEAPS FOR RESETS, REGISTERS AND ERRORS
def small(name, seed, objects_count, heap_base, bitmap_base=0x0000_2000_0000):
    rng = random.Random(seed)
    heap = Heap(heap_base, 256 * KB, 0x0000_3000_0000)
    for kind in range(6):
        heap.set_type(kind, kind, 1)
    objects = []
    kinds = []
    cursor = heap.base
    for _ in range(objects_count):
        kind = rng.randrange(6)
        objects.append(cursor + 8 * kind)
        kinds.append(kind)
        cursor += 8 * (kind + 2 + rng.randrange(0, 6))
    assert cursor < heap.limit
    for kind, address in zip(kinds, objects):
        heap.place(address, kind, [rng.choice(objects) for _ in range(kind)])
    case = Case(name, heap, bitmap_base=bitmap_base, root_base=0x0000_4000_0000,
                spill_base=0x0000_5000_0000)
    case.roots = [rng.choice(objects) for _ in range(48)] + [0, 8]
    case.write()


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for stale in os.listdir(CASE_DIR):
        if stale.split(".")[-1] in ("cfg", "img", "exp", "bar"):
            os.remove(os.path.join(CASE_DIR, stale))
    workload("workload", 8192, 64, 8192)
    for seed in SPILL_WORKLOAD_SEEDS:
        spill_workload("spill_workload_%d" % seed, seed)
    for seed in RANDOM_SEEDS:
        for index in range(RANDOM_CASES_PER_SEED):
            random_heap(seed, index)
    typebase()
    spill("spill_memory", 360, 60, 0x10000)
    spill("spill_overflow", 360, 60, 0x40)
    spill("spill_hold", 360, 60, 0x10000, header_window=True)
    for s in range(8):
        spill("spill_slice_%d" % s, 360, 60, 0x10000, slices=(s,))
    bank()
    fairness()
    cache()
    barrier()
    roots()
    small("resets", 11, 400, 0x0000_c000_0000)
    small("errors", 12, 300, 0x0000_d000_0000, bitmap_base=0x0000_2100_0000)
    reparse()


if __name__ == "__main__":
    main()
