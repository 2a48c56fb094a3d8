#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict


def fail(text):
    print(f"SPARE MAP FAIL: {text}")
    sys.exit(1)


# SPARE NAMES
# The placement script names each spare spare_CLUSTER_KIND_COPY and each
# cluster's tie cell spare_CLUSTER_tie, with the kinds of its spare_kinds list.
def spare_kinds(script):
    text = open(script).read()
    found = re.search(r"set spare_kinds \{(.*?)\}", text, re.S)
    if not found:
        fail(f"{script} has no spare_kinds list")
    words = [line.split("#")[0].split() for line in found.group(1).splitlines()]
    pairs = [word for line in words for word in line]
    if not pairs or len(pairs) % 2:
        fail(f"the spare_kinds list of {script} is not a list of kinds and cells")
    return dict(zip(pairs[0::2], pairs[1::2]))


def spare_name(name, kinds):
    found = re.fullmatch(r"spare_(\w+)_(%s)_(\d+)" % "|".join(kinds), name)
    if found:
        return found.group(1), found.group(2)
    found = re.fullmatch(r"spare_(\w+)_tie", name)
    if found:
        return found.group(1), "TIE"
    return None


# ROUTED DEF
def placed_components(def_file):
    units = None
    components = {}
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if units is None or not components:
        fail(f"{def_file} has no units or no placed components")
    return units, components


# NETLIST
# Each instance with its cell and its pins' nets, and the module's ports
KEYWORDS = {"module", "endmodule", "wire", "assign", "reg", "supply0", "supply1"}
DIRECTIONS = {"input", "output", "inout"}


def read_netlist(netlist):
    cells = {}
    ports = {}
    text = open(netlist).read()
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("//"):
            continue
        if words[0] in DIRECTIONS:
            declared = statement.split(None, 1)[1]
            found = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declared, re.S)
            names = (found.group(3) if found else declared).replace(",", " ").split()
            for name in names:
                name = name.lstrip("\\")
                if found:
                    low, high = sorted((int(found.group(1)), int(found.group(2))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            continue
        master, name, rest = words
        pins = {pin: " ".join(net.split()).lstrip("\\")
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", rest)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"{netlist} holds no instances")
    return cells, ports


def output_pins(lef_files):
    """Output pins of each cell, from the LEF"""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs.setdefault(macro, set()).add(pin)
    if not outputs:
        fail("the LEF files name no output pins")
    return outputs


def pin_ends(cells, ports, outputs):
    """What each pin connects to, independent of net names: an input pin its
    net's drivers, an output pin its net's loads. A net with no known driver
    is known by its name."""
    ends = defaultdict(set)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            ends[net].add((name, pin))
    for port in ports:
        ends[port].add(("port", port))

    def drives(end):
        name, pin = end
        if name == "port":
            return ports[pin] == "input"
        return pin in outputs.get(cells[name][0], ())

    found = {}
    for name, (master, pins) in cells.items():
        seen = {}
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                seen[pin] = ("loads", frozenset(end for end in ends[net] if end != (name, pin)))
            else:
                drivers = frozenset(end for end in ends[net] if drives(end))
                seen[pin] = ("driven by", drivers) if drivers else ("net", net)
        found[name] = (master, seen)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", default="flow/spares.tcl")
    parser.add_argument("--a0-netlist")
    parser.add_argument("--b0-netlist")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    for path in [options.def_file, options.spares, options.a0_netlist, options.b0_netlist] + options.lef:
        if path and not os.path.isfile(path):
            fail(f"{path} is missing")
    if bool(options.a0_netlist) != bool(options.b0_netlist):
        fail("give both netlists or neither")
    if options.b0_netlist and not options.lef:
        fail("the netlists are compared with the cells' LEF")

    kinds = spare_kinds(options.spares)
    units, components = placed_components(options.def_file)
    spares = {name: spare_name(name, kinds) for name in components}
    spares = {name: found for name, found in spares.items() if found}
    if not spares:
        fail(f"{options.def_file} has no spare cells")

    # Cells that b0 connects differently from a0. Nets are compared by what
    # they join, since the change renames some of them.
    used = set()
    if options.b0_netlist:
        outputs = output_pins(options.lef)
        old = pin_ends(*read_netlist(options.a0_netlist), outputs)
        new = pin_ends(*read_netlist(options.b0_netlist), outputs)
        for name in spares:
            if name not in old:
                fail(f"spare {name} is placed but not in {options.a0_netlist}")
        used = {name for name in spares if old.get(name) != new.get(name)}
        missing = sorted(name for name in spares if name not in new)
        added = sorted(set(new) - set(old))
        changed = sorted(name for name in set(old) & set(new)
                         if name not in spares and old[name] != new[name])
        removed = sorted(set(old) - set(new))
        print(f"b0: {len(used)} spare cells connected differently from a0, {len(missing)} missing")
        print(f"b0: {len(changed)} other cells connected differently: {' '.join(changed[:20])}"
              + (" ..." if len(changed) > 20 else ""))
        print(f"b0: {len(added)} cells added, {len(removed)} removed"
              + (f": {' '.join((added + removed)[:20])}" if added or removed else ""))

    rows = []
    for name, (cluster, kind) in spares.items():
        master, x, y, orientation = components[name]
        rows.append([cluster, kind, master, name, f"{x / units:.3f}", f"{y / units:.3f}", orientation,
                     "used" if name in used else ""])
    rows.sort(key=lambda row: (row[0], row[1], row[3]))
    with open(options.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cluster", "kind", "cell", "instance", "x_um", "y_um", "orientation",
                         "b0" if options.b0_netlist else "b0 (not compared)"])
        writer.writerows(rows)

    counts = Counter(kind for _, kind in spares.values())
    clusters = len({cluster for cluster, _ in spares.values()})
    print(f"spares: {len(spares)} cells in {clusters} clusters: "
          + ", ".join(f"{kind} {counts[kind]}" for kind in list(kinds) + ["TIE"]))
    if options.b0_netlist:
        use = Counter(spares[name][1] for name in used)
        print(f"spares used by b0: {len(used)}: " + (", ".join(f"{kind} {count}" for kind, count in sorted(use.items())) or "none"))
        for name in sorted(used):
            print(f"  {name}")
    print(f"spare map: {options.out}")


if __name__ == "__main__":
    main()
