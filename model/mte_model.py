import argparse

ADDRESS_MASK = (1 << 48) - 1
HEAP_ALIGN_MASK = ~0x1FFF & ADDRESS_MASK


def _bounds(heap_base, heap_limit):
    return heap_base & HEAP_ALIGN_MASK, heap_limit & HEAP_ALIGN_MASK


def markable(word, heap_base, heap_limit):
    """True when a word read from a slot, root or lane is a markable reference."""
    base, limit = _bounds(heap_base, heap_limit)
    ref = word & ADDRESS_MASK
    return ref != 0 and ref % 8 == 0 and base <= ref < limit


def reference_count(mem, address, type_base):
    """Number of reference words of the object whose header is at address."""
    type_index = mem.get(address, 0) & 0xFFFFFFFF
    entry = (type_base & ~0x7) + 8 * type_index
    return mem.get(entry & ADDRESS_MASK, 0) & 0xFFFF


def reference_slots(mem, address, type_base):
    """Addresses of the reference words of the object at address, A-8 first."""
    count = reference_count(mem, address, type_base)
    return [(address - 8 * i) & ADDRESS_MASK for i in range(1, count + 1)]


def _trace(mem, roots, heap_base, heap_limit, type_base):
    marked = set()
    examined_dropped = 0
    work = []

    # roots and lanes
    for word in roots:
        if markable(word, heap_base, heap_limit):
            ref = word & ADDRESS_MASK
            if ref not in marked:
                marked.add(ref)
                work.append(ref)

    # reference slots of every marked object
    while work:
        address = work.pop()
        for slot in reference_slots(mem, address, type_base):
            word = mem.get(slot, 0)
            if not markable(word, heap_base, heap_limit):
                examined_dropped += 1
                continue
            ref = word & ADDRESS_MASK
            if ref not in marked:
                marked.add(ref)
                work.append(ref)
    return marked, examined_dropped


def reachable(mem, roots, heap_base, heap_limit, type_base):
    """Set of object addresses marked from the given root and lane words."""
    marked, _ = _trace(mem, roots, heap_base, heap_limit, type_base)
    return marked


def dropped(mem, roots, heap_base, heap_limit, type_base, barrier=()):
    """DROPPED as the engine counts it.

    roots are the ROOT_COUNT words of the root list (a zero word counts),
    barrier the lane words offered on the barrier feed (a zero lane is empty).
    """
    lanes = [word for word in barrier if word & ADDRESS_MASK != 0]
    _, slot_dropped = _trace(mem, list(roots) + lanes, heap_base, heap_limit, type_base)
    root_dropped = sum(1 for word in roots if not markable(word, heap_base, heap_limit))
    lane_dropped = sum(1 for word in lanes if not markable(word, heap_base, heap_limit))
    return slot_dropped + root_dropped + lane_dropped


def bitmap_lines(marked, heap_base, bitmap_base):
    """Bitmap lines {16-byte-aligned address: 128-bit int} for the marked set."""
    base = heap_base & HEAP_ALIGN_MASK
    line_base = bitmap_base & ~0xF & ADDRESS_MASK
    lines = {}
    for ref in marked:
        offset = (ref - base) & ADDRESS_MASK
        address = (line_base + 16 * (offset >> 10)) & ADDRESS_MASK
        lines[address] = lines.get(address, 0) | (1 << ((offset >> 3) & 127))
    return lines


# REVISIONS
REVISIONS = ("a0", "b0")

# A slice's stack starts a memory spill when 240 entries are in its SRAM
# (plan, Mark stack). Every object that a slice's bank marks is pushed once,
# so a slice that marks fewer objects in a run never spills to memory.
SPILL_MARK = 240


def owner_slice(ref):
    """Slice whose bank tests the reference: bits 12:10 of the address."""
    return (ref >> 10) & 7


def pushes(marked):
    """Objects pushed on each slice's stack in a run, as a list of eight counts."""
    counts = [0] * 8
    for ref in marked:
        counts[owner_slice(ref)] += 1
    return counts


def may_spill(marked):
    """Mask of the slices that mark enough objects to reach the memory spill mark."""
    return sum(1 << index for index, count in enumerate(pushes(marked)) if count >= SPILL_MARK)


def spill_seen(marked, revision="a0", spilled=None):
    """STATUS.SPILL_SEEN after a run.

    a0 reads 0. b0 reads 1 when some slice spilled its stack to memory in the
    run. The model does not time the stacks, so it decides b0's flag from the
    marked set alone only where no slice can reach the spill mark; otherwise
    it needs spilled, the mask of slices seen writing their spill area, and
    returns None without it.
    """
    if revision not in REVISIONS:
        raise ValueError("unknown revision %s" % revision)
    if revision == "a0":
        return 0
    if spilled is None:
        return 0 if may_spill(marked) == 0 else None
    if spilled & ~may_spill(marked):
        raise ValueError("slices 0x%02x spilled below the spill mark" % (spilled & ~may_spill(marked)))
    return int(spilled != 0)


# CASE FILES
def read_case(stem):
    """Registers, memory image and barrier lanes of a top-level case (tests/cases)."""
    with open(stem + ".cfg") as lines:
        words = [int(line, 16) for line in lines if line.strip()]
    registers = dict(heap_base=words[0], heap_limit=words[1], bitmap_base=words[2], type_base=words[3],
                     root_base=words[4], root_count=words[5])
    mem = {}
    with open(stem + ".img") as lines:
        for line in lines:
            if line.strip():
                mem[int(line[:12], 16)] = int(line[12:28], 16)
    lanes = []
    if words[13]:
        with open(stem + ".bar") as lines:
            for line in lines:
                beat = line.strip()[4:]
                lanes += [int(beat[12 * i:12 * i + 12], 16) for i in range(4)]
    return registers, mem, lanes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Marks, drops and STATUS.SPILL_SEEN of a top-level case")
    parser.add_argument("--revision", choices=REVISIONS, default="a0")
    parser.add_argument("--spilled", type=lambda text: int(text, 0), default=None,
                        help="mask of the slices that spilled to memory in the run")
    parser.add_argument("case", nargs="+", help="case path without its extension")
    options = parser.parse_args(argv)
    for stem in options.case:
        reg, mem, lanes = read_case(stem)
        roots = [mem.get(reg["root_base"] + 8 * i, 0) for i in range(reg["root_count"])]
        args = (reg["heap_base"], reg["heap_limit"], reg["type_base"])
        marked = reachable(mem, roots + lanes, *args)
        seen = spill_seen(marked, options.revision, options.spilled)
        print("%s: revision %s marked %d dropped %d may_spill 0x%02x spill_seen %s"
              % (stem, options.revision, len(marked), dropped(mem, roots, *args, barrier=lanes),
                 may_spill(marked), "set by the run" if seen is None else seen))


if __name__ == "__main__":
    main()
