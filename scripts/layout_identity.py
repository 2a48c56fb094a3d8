#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
from collections import defaultdict

import klayout.db as db


def fail(text):
    print(f"IDENTITY FAIL: {text}")
    sys.exit(1)


# GDS
# Each cell's digest on a layer covers its own shapes and the digests and
# placements of the cells below it, each sorted, so that it follows the
# geometry alone: the order of shapes and cells, cell names, shape
# properties and the stream's header (library name, dates) do not enter it.
# The shape count is that of the flattened layer.
def shape_key(shape):
    if shape.is_text():
        return f"t {shape.text_string!r} {shape.text_trans}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"p {shape.polygon}"
    fail(f"a shape of an unknown kind: {shape}")


def instance_key(instance):
    if instance.is_complex():
        key = str(instance.cplx_trans)
    else:
        key = str(instance.trans)
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def gds_identity(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # Bottom up: {cell: {layer: (digest, flattened count)}}
    found = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = defaultdict(list)
        copies = defaultdict(int)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(instance_key(instance))
            copies[instance.cell_index] += instance.size()
        children = {child: hashlib.sha256("\n".join(sorted(keys)).encode()).hexdigest()
                    for child, keys in placements.items()}
        own = {}
        for index in layers:
            shapes = sorted(shape_key(shape) for shape in cell.shapes(index).each())
            count = len(shapes)
            below = []
            for child, placed in children.items():
                if index in found[child]:
                    digest, child_count = found[child][index]
                    below.append(f"{digest} {placed}")
                    count += child_count * copies[child]
            if not shapes and not below:
                continue
            text = "\n".join(shapes) + "\n--\n" + "\n".join(sorted(below))
            own[index] = (hashlib.sha256(text.encode()).hexdigest(), count)
        found[cell_index] = own

    top = found[tops[0].cell_index()]
    lines = []
    for index, (layer, datatype) in sorted(layers.items(), key=lambda item: item[1]):
        if index in top:
            digest, count = top[index]
            lines.append(f"{layer} {datatype} {count} {digest}")
    if not lines:
        fail(f"{path} holds no shapes")
    return tops[0].name, lines


# DEF
def def_statements(path, section):
    """Each statement of a section, '-' to ';', as a list of tokens"""
    statements = []
    inside = False
    tokens = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return statements
            tokens.extend(words)
            if tokens and tokens[-1] == ";":
                statements.append(tokens)
                tokens = []
    fail(f"{path} has no complete {section} section")


def net_key(tokens):
    """A net with its connections sorted and its wiring cut into sorted segments"""
    name = tokens[1]
    connections = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(" ".join(tokens[position + 1:end]))
        position = end + 1
    groups = []
    for group in " ".join(tokens[position:-1]).split("+"):
        group = group.strip()
        if not group:
            continue
        kind = group.split()[0]
        if kind in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            segments = [segment.strip() for segment in group[len(kind):].split(" NEW ")]
            group = kind + " " + " | ".join(sorted(segments))
        groups.append(group)
    return f"{name} {' '.join(sorted(connections))} + {' + '.join(sorted(groups))}"


def def_identity(path):
    lines = []
    for section, key in (("COMPONENTS", " ".join), ("NETS", net_key), ("PINS", " ".join)):
        keys = sorted(key(tokens) for tokens in def_statements(path, section))
        digest = hashlib.sha256("\n".join(keys).encode()).hexdigest()
        lines.append(f"DEF {section.lower()} {len(keys)} {digest}")
    return lines


# CHECK
def compare(recorded_path, lines):
    if not os.path.isfile(recorded_path):
        fail(f"{recorded_path} is missing")
    recorded = [line.rstrip("\n") for line in open(recorded_path)
                if line.strip() and not line.startswith("#")]
    if not recorded:
        fail(f"{recorded_path} holds no digests")
    keyed = lambda rows: {" ".join(row.split()[:2]): row for row in rows}
    before = keyed(recorded)
    after = keyed(lines)
    faults = 0
    for key in sorted(set(before) | set(after)):
        if before.get(key) != after.get(key):
            faults += 1
            print(f"differs: {key}: recorded {' '.join(before.get(key, 'none').split()[2:]) or 'none'}, "
                  f"now {' '.join(after.get(key, 'none').split()[2:]) or 'none'}")
    if faults:
        fail(f"{faults} of {len(before)} recorded lines differ from the layout")
    print(f"IDENTITY PASS: {len(after)} lines as recorded in {recorded_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--check")
    options = parser.parse_args()
    if bool(options.out) == bool(options.check):
        fail("give either --out or --check")
    for path in (options.gds, options.def_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    design, lines = gds_identity(options.gds)
    lines += def_identity(options.def_file)
    if options.check:
        compare(options.check, lines)
        return
    with open(options.out, "w") as stream:
        stream.write(f"# Generated by scripts/layout_identity.py from {options.gds} and {options.def_file} "
                     f"({design}) at commit {options.commit}; do not edit\n")
        stream.write("# layer datatype shapes sha256 (GDS, flattened count); DEF section count sha256\n")
        stream.write("\n".join(lines) + "\n")
    print(f"identity: {len(lines)} lines written to {options.out}")


if __name__ == "__main__":
    main()
