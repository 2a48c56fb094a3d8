import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s", re.MULTILINE)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)
USAGE = "usage: xcheck_cells.py MODEL_DIR OUTPUT NETLIST..."


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    model_dir = Path(sys.argv[1])
    output = Path(sys.argv[2])
    netlists = [Path(name) for name in sys.argv[3:]]

    # cells the netlists use
    used = set()
    for netlist in netlists:
        if not netlist.is_file():
            sys.exit(f"FAIL: netlist {netlist} is missing")
        used.update(CELL.findall(netlist.read_text()))

    # kit's models and primitives
    modules = {}
    primitives = {}
    for source in sorted(model_dir.glob("asap7sc7p5t_*.v")):
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))

    # renamed copies
    # The kit's models describe the RVT cells (_R) only; the LVT and SLVT
    # cells (_L, _SL) of the netlists have the same function. Every file of
    # the kit repeats the primitives, which are written once.
    missing = []
    text = ["`timescale 1ns/10ps", ""]
    text.extend(body + "\n" for body in primitives.values())
    for base, suffix in sorted(used):
        model = modules.get(f"{base}_ASAP7_75t_R")
        if model is None:
            missing.append(f"{base}_ASAP7_75t_{suffix}")
            continue
        text.append("`celldefine")
        text.append(model.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{suffix}", 1))
        text.append("`endcelldefine\n")
    if missing:
        sys.exit("FAIL: no kit model for " + " ".join(missing))

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(text))
    print(f"{output}: {len(used)} cells, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
