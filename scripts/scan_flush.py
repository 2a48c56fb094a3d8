import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
KEYWORDS = {"module", "endmodule", "input", "output", "wire", "inout"}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBRARY_STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
CLOCK_GATE = "ICGx1_ASAP7_75t_L"


DESCRIPTION = """Scan shift simulation of the placed slice and top netlists: traces each
chain for its inversion count, takes its length from the stitch log beside the
netlist, writes cell models from the kit's Liberty files and runs
tests/scan/scan_flush_tb.sv in Verilator."""


class Failure(Exception):
    pass


# NETLIST
def expand(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",") if bit.strip()]
    return [expression]


def parse_pins(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        name = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[name] = " ".join(text[open_paren + 1:index].split())
        position = index + 1


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        text = Path(path).read_text()
        statements = [" ".join(statement.split()) for statement in text.split(";")]
        header = statements[0]
        self.module = header.split()[1]
        for statement in statements[1:]:
            if not statement or statement == "endmodule":
                continue
            first = statement.split(" ", 1)[0]
            if first in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
                width = int(match.group(3)) + 1 if match.group(2) else 0
                self.ports[match.group(5)] = (match.group(1), width)
                continue
            if first in KEYWORDS or first == "endmodule":
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise Failure(f"{path}: cannot parse '{statement[:80]}'")
            self.instances[match.group(2)] = (match.group(1), parse_pins(match.group(3)))

    def bind(self, box_outputs):
        """Net to (instance, pin, bit) of its driver."""
        for name, (cell, pins) in self.instances.items():
            for pin, expression in pins.items():
                outputs = box_outputs.get(cell)
                if outputs is not None:
                    if pin not in outputs:
                        continue
                    bits = expand(expression)
                    for bit, net in enumerate(reversed(bits)):
                        self.drivers[net] = (name, pin, bit)
                elif pin in CELL_OUTPUTS:
                    self.drivers[expression] = (name, pin, 0)

    def count(self, pattern):
        return sum(1 for cell, _ in self.instances.values() if re.match(pattern, cell))


# TRACE
# Buffers and the delay cells of hold repair pass a chain unchanged
REPEATERS = ("BUF", "HB")


def trace(netlist, index, box_chains):
    """Flops and inversions from scan_in[index] to scan_out[index], walked backwards."""
    net = f"scan_out[{index}]"
    flops = 0
    inversions = 0
    latches = 0
    boxes = []
    seen = set()
    near_port = True
    while net != f"scan_in[{index}]":
        if net in seen:
            raise Failure(f"{netlist.module} chain {index}: loop at net {net}")
        seen.add(net)
        if net not in netlist.drivers:
            raise Failure(f"{netlist.module} chain {index}: net {net} has no driver")
        name, pin, bit = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if not cell.startswith(REPEATERS):
            at_port, near_port = near_port, False
        if cell.startswith("SDFH"):
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif cell.startswith(REPEATERS):
            net = pins["A"]
        elif cell.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif cell.startswith("DLL"):
            latches += 1
            net = pins["D"]
        elif cell.startswith("AND2") and at_port:
            enable = [key for key in ("A", "B") if reaches_port(netlist, pins[key], "scan_en")]
            if len(enable) != 1:
                raise Failure(f"{netlist.module} chain {index}: {name} does not gate with scan_en")
            net = pins["B" if enable == ["A"] else "A"]
        elif cell in box_chains:
            _, length, parity = box_chains[cell][bit]
            flops += length
            inversions += parity
            boxes.append((name, cell, bit))
            net = list(reversed(expand(pins["scan_in"])))[bit]
        else:
            raise Failure(f"{netlist.module} chain {index}: unexpected {cell} {name} on the chain")
    return flops, inversions % 2, latches, boxes


def box_input(netlist, index, module):
    """Box instance and chain bit that scan_in[index] feeds, through buffers, if any."""
    nets = {f"scan_in[{index}]"}
    grown = True
    while grown:
        grown = False
        for name, (cell, pins) in netlist.instances.items():
            if cell.startswith(REPEATERS) and pins.get("A") in nets and pins["Y"] not in nets:
                nets.add(pins["Y"])
                grown = True
    for name, (cell, pins) in netlist.instances.items():
        if cell == module:
            for bit, net in enumerate(reversed(expand(pins["scan_in"]))):
                if net in nets:
                    return name, bit
    return None, None


def reaches_port(netlist, net, port):
    while net != port:
        if net not in netlist.drivers:
            return False
        name, _, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if not cell.startswith(REPEATERS):
            return False
        net = pins["A"]
    return True


def logged_lengths(netlist_path, log=None):
    log = Path(log) if log else Path(netlist_path).parent / "3_3_chains.log"
    if not log.is_file():
        raise Failure(f"missing stitch log {log}")
    lengths = {}
    for line in log.read_text().splitlines():
        match = re.match(r"scan chain (\d+) \((\w+)\): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise Failure(f"{log} reports no chains")
    return lengths


# CELL MODELS
def write_cells(work, platform):
    cells = work / "cells.v"
    libraries = []
    for threshold in ("LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            stem = f"asap7sc7p5t_{group}_{threshold}_TT_nldm_{LIBRARY_STAMPS[group]}.lib"
            path = platform / "lib" / "NLDM" / stem
            if not path.is_file():
                path = path.with_name(stem + ".gz")
            if not path.is_file():
                raise Failure(f"missing Liberty file {path}")
            libraries.append(str(path))
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    raw = work / "cells_raw.v"
    subprocess.run(["yosys", "-q", "-p", f"{commands}write_verilog -noattr {raw}"], check=True)

    # The clock gate has no function in Liberty: the project's model replaces it.
    modules = re.split(r"(?m)^(?=module )", raw.read_text())
    kept = [module for module in modules if not module.startswith(f"module {CLOCK_GATE}(")]
    cells.write_text("".join(kept))
    return cells


# RUN
def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--slice", required=True, help="placed slice netlist")
    parser.add_argument("--top", required=True, help="placed top netlist")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--slice-log", help="the slice's stitch log, if not beside its netlist (a metal-only change keeps a0's chains)")
    parser.add_argument("--top-log", help="the top's stitch log, if not beside its netlist")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    started = time.time()

    try:
        for path in (arguments.slice, arguments.top):
            if not Path(path).is_file():
                raise Failure(f"missing netlist {path}")

        # Expected chains
        slice_netlist = Netlist(arguments.slice)
        top_netlist = Netlist(arguments.top)
        slice_netlist.bind({})
        slice_outputs = {name for name, (direction, _) in slice_netlist.ports.items() if direction == "output"}
        top_netlist.bind({slice_netlist.module: slice_outputs})
        expected = []
        box_chains = {}
        trace_errors = []
        logs = {"slice": arguments.slice_log, "top": arguments.top_log}
        for level, netlist, boxes in (("slice", slice_netlist, {}), ("top", top_netlist, box_chains)):
            logged = logged_lengths(netlist.path, logs[level])
            chains = netlist.ports["scan_out"][1]
            if sorted(logged) != list(range(chains)):
                raise Failure(f"{level}: stitch log lists chains {sorted(logged)}, netlist has {chains}")
            traced = {}
            for index in range(chains):
                box_length = 0
                if level == "top":
                    # Each top chain enters the slice chain that its scan input feeds.
                    name, bit = box_input(netlist, index, slice_netlist.module)
                    if name is not None:
                        box_length = box_chains[slice_netlist.module][bit][0]
                length = logged[index] + box_length

                # A chain that cannot be traced fails; the simulation still shows how.
                try:
                    flops, parity, latches, through = trace(netlist, index, boxes)
                except Failure as error:
                    trace_errors.append(str(error))
                    print(f"scan-flush: {error}")
                    flops, parity, latches, through = -1, length % 2, 0, []
                traced[index] = (length, flops, parity)
                expected.append((level, index, length, parity))
                note = "" if flops == length else f" (traced {flops})"
                print(f"scan-flush: {level} chain {index}: {length} flops{note}, "
                      f"{'inverting' if parity else 'non-inverting'}, {latches} lockup latch(es)"
                      + (f", through {' '.join(f'{name}.scan_out[{bit}]' for name, _, bit in through)}" if through else ""))
            flops_in_netlist = netlist.count(r"SDFH")
            flops_logged = sum(logged.values())
            print(f"scan-flush: {level}: {flops_in_netlist} scan flops in the netlist, {flops_logged} in the stitch log")
            if flops_in_netlist != flops_logged:
                raise Failure(f"{level}: stitch log does not cover every scan flop of the netlist")
            box_chains[netlist.module] = traced
        expect = work / "scan_expect.txt"
        expect.write_text("".join(f"{level} {index} {length} {parity}\n" for level, index, length, parity in expected))
        print(f"scan-flush: expectations in {expect} ({time.time() - started:.0f} s)")

        # Build
        cells = write_cells(work, platform)
        models = sorted(str(path) for path in (REPOSITORY / "tb" / "models").glob("*.sv"))
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                   "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY",
                   "--top-module", "scan_flush_tb", "--Mdir", str(build), "-o", "scan_flush_tb",
                   "-CFLAGS", "-O1", str(cells), *models, str(Path(arguments.slice).resolve()),
                   str(Path(arguments.top).resolve()), str(REPOSITORY / "tests" / "scan" / "scan_flush_tb.sv")]
        built = time.time()
        with open(work / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise Failure(f"Verilator build failed, see {work / 'build.log'}")
        print(f"scan-flush: built in {time.time() - built:.0f} s")

        # Simulation
        simulated = time.time()
        result = subprocess.run([str(build / "scan_flush_tb"), f"+expect={expect}", "+verilator+rand+reset+2",
                                 "+verilator+seed+1"], capture_output=True, text=True)
        (work / "sim.log").write_text(result.stdout + result.stderr)
        print(result.stdout + result.stderr, end="")
        print(f"scan-flush: simulated in {time.time() - simulated:.0f} s, {time.time() - started:.0f} s in all")
        passed = result.returncode == 0 and re.search(r"^SCAN FLUSH PASS", result.stdout, re.M)
        if not passed:
            raise Failure(f"simulation did not pass (exit {result.returncode})")
        if trace_errors:
            raise Failure(f"{len(trace_errors)} chain(s) could not be traced")
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print(f"scan-flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
