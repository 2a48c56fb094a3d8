import argparse
import hashlib
import os
import re
import sys
import textwrap
from bisect import bisect_right
from pathlib import Path

# Unit names by RTL module
UNIT_NAMES = {
    "mte_bank": "test-and-set bank",
    "mte_stack": "mark stack",
    "mte_oot": "outstanding-object table",
    "mte_hdr": "header parser",
    "mte_extract": "extractor",
    "mte_mif": "memory interface",
    "mte_slice_regs": "slice registers",
    "mte_xbar": "crossbar",
    "mte_barrier": "barrier feed",
    "mte_arb": "memory arbiter",
    "mte_roots": "root fetch",
    "mte_term": "termination",
    "mte_regs": "registers",
    "mte_apb": "APB completer",
    "mte_rst_sync": "reset synchronizer",
    "mte_rst_async": "reset clear",
}

LEVELS = {
    "slice": {"design": "mte_slice", "rtl": "rtl/slice/mte_slice.sv"},
    "top": {"design": "mte_top", "rtl": "rtl/top/mte_top.sv"},
}

# The slice's view that the top's synthesis reads
SLICE_LEF = "build/slice/early/mte_slice.lef"
SRAMS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"]

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Planned cell counts of the specification (first estimate; corrected at RTL freeze)
FIRST_ESTIMATE = {"slice": 28000, "top": 17000, "engine": 241000}
CORRECTED_PLAN = {"slice": 34000, "top": 29500, "engine": 299000}
SLICES = 8

UNNAMED = re.compile(r"_\d+_$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# LEF
def read_lef(path, masters):
    if not path.is_file():
        fail(f"LEF {path} is missing")
    name = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin.split("[")[0]] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if masters[name]["area"] is None or masters[name]["class"] is None:
                        fail(f"{path}: MACRO {name} has no SIZE or CLASS")
                    name = None


# NETLIST
TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=]))"
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.text = path.read_text()
        self.newlines = [index for index, char in enumerate(self.text) if char == "\n"]
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    def line_of(self, offset):
        return bisect_right(self.newlines, offset - 1) + 1

    def tokenize(self):
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), self.text)
        tokens = []
        offset = 0
        end = len(text.rstrip())
        while offset < end:
            match = TOKEN.match(text, offset)
            if match is None or match.end() == offset:
                line = self.line_of(offset)
                fail(f"{self.path}:{line}: unparsed text: {self.text.splitlines()[line - 1].strip()[:80]}")
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, match.start(kind)))
            offset = match.end()
        return tokens

    def error(self, expected):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: the netlist ends inside a statement (expected {expected})")
        kind, value, offset = self.tokens[self.position]
        fail(f"{self.path}:{self.line_of(offset)}: expected {expected}, found '{value}'")

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.error(value or kind)
        self.position += 1
        return token[1]

    def range(self):
        self.take("symbol", "[")
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("symbol", "}")
            return bits
        if kind == "constant":
            self.take()
            return []
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
                self.take("symbol", "]")
                return self.bits(name, high, low)
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        if name in self.widths:
            return self.bits(name, *self.widths[name])
        return [name]

    def declaration(self, keyword):
        width = self.range() if self.peek()[1] == "[" else None
        names = [self.take("name")]
        while self.peek()[1] == ",":
            self.take()
            names.append(self.take("name"))
        self.take("symbol", ";")
        for name in names:
            if width:
                self.widths[name] = width
            if keyword != "wire":
                self.ports[name] = keyword

    def instance(self, master):
        name = self.take("name")
        self.take("symbol", "(")
        pins = []
        while self.peek()[1] == ".":
            self.take()
            pin = self.take("name")
            self.take("symbol", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            pins.append((pin, bits))
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances.append((master, name, pins))

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("name")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, offset = self.peek()
            if kind is None:
                fail(f"{self.path}: no endmodule, the netlist is cut short")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(value)
            elif kind == "name":
                self.take()
                self.instance(value)
            else:
                self.error("a declaration or an instance")
        if self.peek()[0] is not None:
            self.error("the end of the file after endmodule")


# UNITS
def rtl_units(path):
    text = COMMENT.sub("", path.read_text())
    found = re.findall(r"^\s*(mte_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", text, re.MULTILINE)
    if not found:
        fail(f"{path}: no unit instances found")
    return dict((instance, module) for module, instance in found)


def attribute(netlist, masters, units, design):
    # Cells named by the RTL hierarchy carry their unit; SRAMs count with
    # their unit, hardened blocks and ports belong to no unit.
    owner = {}
    blocks = set()
    cells = []
    for index, (master, name, pins) in enumerate(netlist.instances):
        if master not in masters:
            fail(f"{netlist.path}: no LEF for master {master} of {name}")
        if masters[master]["class"] == "BLOCK":
            if "." in name:
                prefix = name.split(".")[0]
                if prefix not in units:
                    fail(f"{netlist.path}: macro {name} is in no unit of {design}")
                owner[index] = prefix
            else:
                blocks.add(index)
            continue
        cells.append(index)
        if UNNAMED.fullmatch(name):
            continue
        if "." in name:
            prefix = name.split(".")[0]
            if prefix not in units:
                fail(f"{netlist.path}: cell {name} is in no unit of {design} ({prefix} is not instantiated there)")
            owner[index] = prefix
        else:
            owner[index] = design

    # Connections by net
    drivers = {}
    loads = {}
    for index, (master, name, pins) in enumerate(netlist.instances):
        directions = masters[master]["pins"]
        for pin, bits in pins:
            if pin not in directions:
                fail(f"{netlist.path}: {master} has no pin {pin} ({name})")
            table = drivers if directions[pin] == "OUTPUT" else loads
            for bit in bits:
                table.setdefault(bit, []).append(index)

    labels = sorted(units) + [design]
    bit_of = {label: 1 << position for position, label in enumerate(labels)}

    def cone(start, table, pins_of):
        # Units reached from an unnamed cell through unnamed cells only
        masks = {}
        for root in start:
            if root in masks:
                continue
            stack = [(root, False)]
            active = set()
            while stack:
                index, done = stack.pop()
                if done:
                    mask = 0
                    for neighbour in pins_of(index, table):
                        if neighbour in owner:
                            mask |= bit_of[owner[neighbour]]
                        elif neighbour in masks:
                            mask |= masks[neighbour]
                    masks[index] = mask
                    active.discard(index)
                    continue
                if index in masks:
                    continue
                if index in active:
                    fail(f"{netlist.path}: combinational loop through {netlist.instances[index][1]}")
                active.add(index)
                stack.append((index, True))
                for neighbour in pins_of(index, table):
                    if neighbour not in owner and neighbour not in blocks and neighbour not in masks:
                        stack.append((neighbour, False))
        return masks

    def fanout(index, table):
        master, name, pins = netlist.instances[index]
        directions = masters[master]["pins"]
        found = []
        for pin, bits in pins:
            if directions[pin] == "OUTPUT":
                for bit in bits:
                    found.extend(table.get(bit, []))
        return found

    def fanin(index, table):
        master, name, pins = netlist.instances[index]
        directions = masters[master]["pins"]
        found = []
        for pin, bits in pins:
            if directions[pin] != "OUTPUT":
                for bit in bits:
                    found.extend(table.get(bit, []))
        return found

    unnamed = [index for index in cells if index not in owner]
    forward = cone(unnamed, loads, fanout)
    backward = cone(unnamed, drivers, fanin)

    # Loads first, then what loads and sources share, then sources alone.
    # A cell that reaches only ports and blocks (a tie-off, the scan-out
    # gate) belongs to the level itself. The other order, sources first,
    # is kept to show how far the split depends on the rule.
    def single(mask):
        return mask and mask & (mask - 1) == 0

    rule_count = {"name": 0, "loads": 0, "loads and sources": 0, "sources": 0, "level": 0, "none": 0}
    unit_of = {}
    other_order = {}
    for index in cells:
        if index in owner:
            unit_of[index] = other_order[index] = owner[index]
            rule_count["name"] += 1
            continue
        loads_mask, sources_mask = forward[index], backward[index]
        if loads_mask == 0 and sources_mask == 0:
            unit_of[index] = other_order[index] = design
            rule_count["level"] += 1
            continue
        steps = (("loads", loads_mask), ("loads and sources", loads_mask & sources_mask), ("sources", sources_mask))
        chosen = next(((rule, labels[mask.bit_length() - 1]) for rule, mask in steps if single(mask)), None)
        if chosen is None:
            unit_of[index] = "shared"
            rule_count["none"] += 1
        else:
            unit_of[index] = chosen[1]
            rule_count[chosen[0]] += 1
        reverse = next((labels[mask.bit_length() - 1] for rule, mask in reversed(steps) if single(mask)), "shared")
        other_order[index] = reverse
    return cells, unit_of, owner, rule_count, other_order


def empty_row():
    return {"cells": 0, "registers": 0, "named": 0, "area": 0.0, "sources first": 0}


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "DLH"))


def synthesis_figures(root, level, masters):
    setting = LEVELS[level]
    design = setting["design"]
    netlist = Netlist(root / "build" / level / "synth.v")
    if netlist.module != design:
        fail(f"{netlist.path}: module {netlist.module}, expected {design}")
    # Hardened blocks are levels of their own, not units
    units = rtl_units(root / setting["rtl"])
    blocks = {name for master, name, pins in netlist.instances
              if master in masters and masters[master]["class"] == "BLOCK" and "." not in name}
    units = {instance: module for instance, module in units.items() if instance not in blocks}
    cells, unit_of, owner, rule_count, other_order = attribute(netlist, masters, units, design)

    rows = {}
    for index in cells:
        master, name, pins = netlist.instances[index]
        row = rows.setdefault(unit_of[index], empty_row())
        row["cells"] += 1
        rows.setdefault(other_order[index], empty_row())["sources first"] += 1
        row["area"] += masters[master]["area"]
        if is_register(master):
            row["registers"] += 1
        if index in owner:
            row["named"] += 1
    standard = set(cells)
    macros = [netlist.instances[index] for index in range(len(netlist.instances)) if index not in standard]

    # Against the synthesis log and its cell report
    log = (root / "build" / level / "synth.log").read_text()
    match = re.search(r"\] (\d+) cells, (\d+) of them registers, area ([\d.]+)", log)
    if not match:
        fail(f"build/{level}/synth.log: no line with the cells, registers and area of the netlist")
    log_cells, log_registers, log_area = int(match.group(1)), int(match.group(2)), float(match.group(3))
    total = sum(row["cells"] for row in rows.values())
    if sum(row["sources first"] for row in rows.values()) != total:
        fail(f"{level}: the sources-first split does not sum to {total}")
    registers = sum(row["registers"] for row in rows.values())
    if total != len(cells) or total + len(macros) != log_cells:
        fail(f"{level}: units hold {total} cells and {len(macros)} macros, the log {log_cells} cells")
    if registers != log_registers:
        fail(f"{level}: units hold {registers} registers, the log {log_registers}")
    usage = {}
    for count, area, master in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$",
                                          (root / "build" / level / "synth_cells.txt").read_text(), re.MULTILINE):
        usage[master] = (int(count), float(area))
    if usage.pop("cells", (None, None))[0] != log_cells:
        fail(f"build/{level}/synth_cells.txt: its cell total is not the log's {log_cells}")
    counted = {}
    for master, name, pins in netlist.instances:
        counted[master] = counted.get(master, 0) + 1
    if {master: count for master, (count, area) in usage.items()} != counted:
        fail(f"{level}: the netlist's cell types differ from build/{level}/synth_cells.txt")
    macro_area = sum(usage[master][1] for master in counted if masters[master]["class"] == "BLOCK")
    area = sum(row["area"] for row in rows.values())
    if abs(area + macro_area - log_area) > 0.05:
        fail(f"{level}: cell area {area:.3f} + macros {macro_area:.3f} is not the log's {log_area:.3f}")
    members = {}
    for index in cells:
        master, name, pins = netlist.instances[index]
        members.setdefault(unit_of[index], []).append((name, master))
    return {"rows": rows, "units": units, "total": total, "registers": registers, "area": area,
            "macros": macros, "rules": rule_count, "log": (log_cells, log_registers, log_area),
            "names": {name for master, name, pins in netlist.instances}, "members": members}


# PLACED CLASSES
PLACED_CLASSES = [
    ("logic from synthesis", "synthesis names"),
    ("tie cells", "TIEHI, TIELO"),
    ("taps and row ends", "TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*"),
    ("clock tree", "clkbuf_*"),
    ("port buffers", "input*, output*, scan_out_buffer_*"),
    ("hold repair", "hold*"),
    ("rebuffering", "rebuffer*"),
    ("slew and capacitance repair", "load_slew*"),
    ("wire length repair", "max_length*"),
    ("spares", "spare_*"),
    ("scan lockup latches and scan-out gates", "scan_lockup_*, scan_out_gate_*"),
]


def placed_class(level, name, master, synthesized):
    tie = master.startswith(("TIEHI", "TIELO"))
    spare = name.startswith("spare_")
    tests = {
        "logic from synthesis": name in synthesized and not tie,
        "tie cells": tie and not spare,
        "taps and row ends": master.startswith("TAPCELL"),
        "clock tree": re.fullmatch(r"clkbuf_\w+", name) is not None,
        "port buffers": re.fullmatch(r"(input|output)\d+|scan_out_buffer_\d+", name) is not None,
        "hold repair": re.fullmatch(r"hold\d+", name) is not None,
        "rebuffering": re.fullmatch(r"rebuffer\d+", name) is not None,
        "slew and capacitance repair": re.fullmatch(r"load_slew\d+", name) is not None,
        "wire length repair": re.fullmatch(r"max_length\d+", name) is not None,
        "spares": spare,
        "scan lockup latches and scan-out gates": re.fullmatch(r"scan_lockup_\d+|scan_out_gate_\d+", name) is not None,
    }
    found = [label for label, hit in tests.items() if hit]
    if len(found) != 1:
        fail(f"{level}: cell {name} ({master}) falls in {len(found)} classes: {', '.join(found) or 'none'}")
    if found[0] == "taps and row ends" and not re.match(r"TAP_TAPCELL_ROW_|PHY_EDGE_ROW_", name):
        fail(f"{level}: tap {name} has a name of no tap or row end")
    return found[0]


DEF_COMPONENT = re.compile(
    r"\s*- (\S+) (\S+)( \+ SOURCE \w+)? \+ (PLACED|FIXED) \( -?\d+ -?\d+ \) [NSEWF]{1,2} ;\s*$")


def read_def_components(path):
    if not path.is_file():
        fail(f"DEF {path} is missing")
    components = {}
    declared = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = DEF_COMPONENT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed component line: {line.strip()[:80]}")
            components[match.group(1).replace("\\", "")] = match.group(2)
        else:
            fail(f"{path}: no END COMPONENTS, the DEF is cut short")
    if declared is None or declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    return components


def placed_figures(root, level, masters, synthesized):
    netlist = Netlist(root / "build" / level / "5_3_final.v")
    components = read_def_components(root / "build" / level / "5_3_final.def")

    # The netlist leaves out taps and fillers; everything else is in both
    in_netlist = {}
    for master, name, pins in netlist.instances:
        if components.get(name) != master:
            fail(f"{level}: {name} ({master}) of the netlist is not in the DEF as such")
        in_netlist[name] = master
    fillers = 0
    decaps = 0
    counts = {label: 0 for label, names in PLACED_CLASSES}
    macros = 0
    for name, master in components.items():
        if name not in in_netlist:
            if master.startswith("FILLER"):
                fillers += 1
                continue
            if master.startswith("DECAP"):
                decaps += 1
                continue
            if not master.startswith("TAPCELL"):
                fail(f"{level}: {name} ({master}) is in the DEF alone")
        if master not in masters:
            fail(f"{level}: no LEF for master {master} of {name}")
        if masters[master]["class"] == "BLOCK":
            macros += 1
            continue
        counts[placed_class(level, name, master, synthesized)] += 1
    total = sum(counts.values())
    cells = sum(1 for name, master in components.items()
                if masters.get(master, {}).get("class") != "BLOCK" and not master.startswith(("FILLER", "DECAP")))
    if total != cells:
        fail(f"{level}: classes sum to {total}, the DEF holds {cells} cells")
    kept = sum(1 for name in synthesized if name in components)

    # Repair cells already there after placement, before the clock tree
    # and any setup or hold repair
    placement = Netlist(root / "build" / level / "3_4_placed.v")
    early = {label: 0 for label, names in PLACED_CLASSES}
    for master, name, pins in placement.instances:
        if name in components and masters.get(master, {}).get("class") != "BLOCK":
            early[placed_class(level, name, master, synthesized)] += 1
    return {"counts": counts, "total": total, "fillers": fillers, "decaps": decaps, "macros": macros,
            "kept": kept, "early": early}


# TABLES
def table(header, rows, text_columns=1):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(
            cell.ljust(width) if position < text_columns else cell.rjust(width)
            for position, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def paragraph(text):
    return textwrap.fill(text, width=76) + "\n"


def number(value):
    return f"{value:,}"


def unit_table(level, figures):
    total = figures["total"]
    design = LEVELS[level]["design"]

    def cells_of(key, label):
        row = figures["rows"].get(key, empty_row())
        return [label, number(row["cells"]), number(row["registers"]), number(row["named"]),
                number(row["sources first"]), f"{row['area']:,.1f}", f"{100.0 * row['cells'] / total:.1f}%"]

    order = sorted(figures["units"].items(), key=lambda item: -figures["rows"].get(item[0], empty_row())["cells"])
    rows = [cells_of(instance, f"{UNIT_NAMES.get(module, module)} (``{instance}``)") for instance, module in order]
    rows.append(cells_of(design, f"``{design}`` itself"))
    rows.append(cells_of("shared", "between units"))
    rows.append(["total", number(total), number(figures["registers"]),
                 number(sum(row["named"] for row in figures["rows"].values())), number(total),
                 f"{figures['area']:,.1f}", "100.0%"])
    return table(["unit", "cells", "registers", "by name", "sources first", "area um2", "share"], rows)


def placed_table(slice_figures, top_figures):
    rows = []
    for label, names in PLACED_CLASSES:
        first = slice_figures["counts"][label]
        second = top_figures["counts"][label]
        rows.append([label, names, number(first), number(second), number(SLICES * first + second)])
    rows.append(["total", "", number(slice_figures["total"]), number(top_figures["total"]),
                 number(SLICES * slice_figures["total"] + top_figures["total"])])
    return table(["class", "names", "slice", "top", f"engine ({SLICES} slices and top)"], rows, text_columns=2)


def stage_table(slice_figures, top_figures):
    rows = []
    for label, names in PLACED_CLASSES:
        if label in ("logic from synthesis", "taps and row ends"):
            continue
        cells = []
        for figures in (slice_figures, top_figures):
            early = figures["early"][label]
            cells += [number(early), number(figures["counts"][label] - early)]
        rows.append([label] + cells)
    return table(["class", "slice, placed", "slice, later", "top, placed", "top, later"], rows)


def engine_table(slice_synthesis, top_synthesis, slice_placed, top_placed):
    taps = "taps and row ends"
    rows = [
        ["first estimate", number(FIRST_ESTIMATE["slice"]), number(FIRST_ESTIMATE["top"]),
         number(FIRST_ESTIMATE["engine"]), ""],
        ["plan corrected at RTL freeze", number(CORRECTED_PLAN["slice"]), number(CORRECTED_PLAN["top"]),
         number(CORRECTED_PLAN["engine"]), ""],
    ]
    for label, first, second in (
            ("synthesis", slice_synthesis["total"], top_synthesis["total"]),
            ("placed, taps aside", slice_placed["total"] - slice_placed["counts"][taps],
             top_placed["total"] - top_placed["counts"][taps]),
            ("placed", slice_placed["total"], top_placed["total"])):
        engine = SLICES * first + second
        rows.append([label, number(first), number(second), number(engine),
                     f"{100.0 * engine / FIRST_ESTIMATE['engine']:.0f}% / "
                     f"{100.0 * engine / CORRECTED_PLAN['engine']:.0f}%"])
    return table(["count", "slice", "top", "engine", "of first / corrected"], rows)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(
        description="Cell counts per unit at synthesis and per class as placed, as reStructuredText tables")
    parser.add_argument("--root", default=".", help="repository checkout (default: current folder)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--output", help="file for the tables (default: standard output)")
    parser.add_argument("--list", metavar="LEVEL:UNIT", action="append", default=[],
                        help="also list the cells of a unit (such as slice:shared or top:u_xbar) on standard error")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    lef_dir = Path(arguments.lef_dir)

    masters = {}
    for name in CELL_LEFS:
        read_lef(lef_dir / name, masters)
    for master in SRAMS:
        read_lef(lef_dir / f"{master}.lef", masters)
    read_lef(root / SLICE_LEF, masters)

    synthesis = {level: synthesis_figures(root, level, masters) for level in LEVELS}
    for request in arguments.list:
        level, unit = request.split(":", 1)
        if level not in synthesis or unit not in synthesis[level]["members"]:
            fail(f"--list {request}: no such level or unit")
        for name, master in synthesis[level]["members"][unit]:
            print(f"{level} {unit} {name} {master}", file=sys.stderr)

    placed = {level: placed_figures(root, level, masters, synthesis[level]["names"]) for level in LEVELS}

    text = [".. Generated by scripts/cell_counts.py from (first 12 digits of each SHA-256):"]
    for level in LEVELS:
        for name in ("synth.v", "synth.log", "synth_cells.txt", "3_4_placed.v", "5_3_final.v", "5_3_final.def"):
            path = root / "build" / level / name
            text.append(f"   build/{level}/{name} {digest(path)}")
    text.append("")
    for level in LEVELS:
        figures = synthesis[level]
        rules = figures["rules"]
        log_cells, log_registers, log_area = figures["log"]
        text.append(paragraph(f"``{LEVELS[level]['design']}`` at synthesis, by unit:"))
        text.append(unit_table(level, figures))
        text.append(paragraph(
            f"The synthesis log gives {number(log_cells)} cells, {number(log_registers)} of them registers, "
            f"and {log_area:,.1f} um2 with the {len(figures['macros'])} macros, which the table leaves out. "
            f"Cells by connection: {number(rules['loads'])} by their loads, "
            f"{number(rules['loads and sources'])} by loads and sources together, "
            f"{number(rules['sources'])} by their sources, {number(rules['level'])} reaching only ports "
            f"and blocks, {number(rules['none'])} between units."))
    text.append(paragraph("Placed cells by class, from the routed netlists and DEF:"))
    text.append(placed_table(placed["slice"], placed["top"]))
    synthesized = {level: synthesis[level]["total"] + len(synthesis[level]["macros"]) for level in LEVELS}
    text.append(paragraph(
        f"Not counted: fillers (slice {number(placed['slice']['fillers'])}, top "
        f"{number(placed['top']['fillers'])}), decaps (slice {number(placed['slice']['decaps'])}, top "
        f"{number(placed['top']['decaps'])}) and macros (slice {placed['slice']['macros']}, "
        f"top {placed['top']['macros']}). Synthesized cells kept by name, macros included: slice "
        f"{number(placed['slice']['kept'])} of {number(synthesized['slice'])}, "
        f"top {number(placed['top']['kept'])} of {number(synthesized['top'])}."))
    text.append(paragraph(
        "Cells other than the synthesized logic and the taps, by stage: present after placement "
        "(3_4_placed), and the difference to the routed count (5_3_final):"))
    text.append(stage_table(placed["slice"], placed["top"]))
    text.append(paragraph("The whole engine against the plan:"))
    text.append(engine_table(synthesis["slice"], synthesis["top"], placed["slice"], placed["top"]))
    output = "\n".join(text)
    if arguments.output:
        Path(arguments.output).write_text(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"FAIL: {failure}")
