"""SLVT share of the standard cells in a netlist, against the 32% limit."""
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"\s*(\w+)_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(")

netlist = sys.argv[1]
total = 0
slvt = 0
with open(netlist) as lines:
    for line in lines:
        match = CELL.match(line)
        if not match or match.group(1).startswith("TAPCELL"):
            continue
        total += 1
        if match.group(2) == "SL":
            slvt += 1

if total == 0:
    print(f"VT FAIL: no standard cells found in {netlist}")
    sys.exit(1)
share = 100.0 * slvt / total
print(f"cells {total}, SLVT {slvt}, share {share:.1f}% (limit {LIMIT_PCT:.0f}%)")
if share > LIMIT_PCT:
    print("VT FAIL")
    sys.exit(1)
print("VT PASS")
