"""Copy of a routed netlist for the equivalence step, with the scan-only cells cut.

Cut are the cells that drive nothing which scan_en = 0 leaves read: unused
spare cells and the buffers of scan paths (hold repair puts them between a
spare flop and the next scan input). A cell is cut when it is a spare or a
buffer and every load of its output is a scan input (SI), the gate of a scan
output, or the input of another cut cell; the cut outputs are tied to 0. A
net that reaches an output port, a macro or an assignment keeps its driver.
A spare cell that the respin put to use drives logic, so it stays, and a cell
that stays can hide nothing from the check.

    python3 scripts/eq_netlist.py NETLIST OUTPUT

Exits 1 if the netlist has no module, no cell, or a cell whose pins can't be
read; prints the number of cells cut and kept.
"""
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


class Failure(Exception):
    pass


def read_statements(text):
    """Splits the module body into statements, keeping each one's text."""
    return [part + ";" for part in text.split(";") if part.strip()]


def main(argv):
    if len(argv) != 3:
        raise Failure("usage: eq_netlist.py NETLIST OUTPUT")
    text = open(argv[1]).read()
    if "module" not in text or "endmodule" not in text:
        raise Failure(f"{argv[1]}: no module")
    head, _, body = text.partition(");")
    body, _, tail = body.rpartition("endmodule")
    statements = read_statements(body)

    # cells, their pins, and the loads of every net
    cells = {}
    order = []
    loads = {}
    others = []
    for index, statement in enumerate(statements):
        match = CELL.match(statement)
        if not match:
            order.append((index, None))
            if statement.split()[0] not in ("wire", "input", "output"):
                others.append(statement)
            continue
        master, name, pin_text = match.groups()
        pins = PIN.findall(pin_text)
        if not pins:
            raise Failure(f"cell {name}: no pins read")
        outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
        inputs = [(pin, net) for pin, net in pins if pin not in OUTPUT_PINS]
        cells[name] = (master, outputs, inputs)
        order.append((index, name))
        for pin, net in inputs:
            loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise Failure(f"{argv[1]}: no cells")

    # output ports are loads that no cut may reach
    ports = set()
    for statement in statements:
        words = statement.replace(";", " ").replace(",", " ").split()
        if words and words[0] == "output":
            ports.update(word for word in words[1:] if not word.startswith("["))
    if not ports:
        raise Failure(f"{argv[1]}: no output ports")

    # the gates of the scan outputs: followed back from the ports through buffers
    driver = {}
    for name, (master, outputs, inputs) in cells.items():
        for net in outputs:
            driver[net] = name
    scan_gates = set()
    for net in [net for net in driver if re.match(r"\\?scan_out\[", net)]:
        name = driver[net]
        while cells[name][0].startswith(("BUF", "HB")) and cells[name][2][0][1] in driver:
            name = driver[cells[name][2][0][1]]
        scan_gates.add(name)

    # macros and assignments: every net that they name counts as a load
    # (a name found inside a longer one only keeps a cell more)
    other_text = "".join(others)

    # greatest set of candidates whose loads are all scan-only
    cut = {name for name, (master, _, _) in cells.items()
           if name.startswith("spare_") or master.startswith(("BUF", "HB"))}
    cut -= scan_gates
    changed = True
    while changed:
        changed = False
        for name in sorted(cut):
            for net in cells[name][1]:
                for load, pin in loads.get(net, []):
                    if pin == "SI" or load in scan_gates or load in cut:
                        continue
                    cut.discard(name)
                    changed = True
                    break
                if name not in cut:
                    break
                if re.sub(r"\[.*", "", net.lstrip("\\")) in ports or net in other_text:
                    cut.discard(name)
                    changed = True
                    break

    tied = sorted({net for name in cut for net in cells[name][1]})
    with open(argv[2], "w") as out:
        out.write(head + ");")
        for index, name in order:
            if name is None or name not in cut:
                out.write(statements[index])
        for net in tied:
            out.write(f"\n assign {net} = 1'b0;")
        out.write("\nendmodule" + tail)
    spares = sum(1 for name in cut if name.startswith("spare_"))
    kept = sum(1 for name in cells if name.startswith("spare_") and name not in cut)
    print(f"eq_netlist: {len(cut)} cells cut ({spares} spares, {len(cut) - spares} scan-path buffers), "
          f"{kept} spare cells kept as logic, {len(tied)} nets tied")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (Failure, OSError) as error:
        print(f"eq_netlist: {error}", file=sys.stderr)
        sys.exit(1)
