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
