#!/usr/bin/env python3
import os
import re
import sys


def fail(text):
    print(f"PIN ORDER FAIL: {text}")
    sys.exit(1)


def frozen_order(notes):
    # The south row of the pin table: from its first line to the next edge's row
    lines = open(notes).read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^south\s", line)), None)
    if start is None:
        fail(f"{notes} has no south row in its pin table")
    text = lines[start]
    for line in lines[start + 1:]:
        if re.match(r"^(\w+)\s", line) or line.startswith("="):
            break
        text += " " + line
    names = re.findall(r"``(\w+)``", text)
    if not names:
        fail(f"{notes} names no south pins")
    return names


def placed_pins(def_file):
    # PINS section of the DEF: name and placed location of each pin
    pins = {}
    name = None
    in_pins = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s*-\s+(\S+)\s", line)
                if found:
                    name = found.group(1).replace("\\", "")
                placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and name is not None:
                    pins[name] = (int(placed.group(1)), int(placed.group(2)))
    if not pins:
        fail(f"{def_file} has no placed pins")
    return pins


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py INTEGRATION_NOTES DEF")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    names = frozen_order(sys.argv[1])
    pins = placed_pins(sys.argv[2])
    south_y = min(y for x, y in pins.values())

    # Every bit of each named port, bit 0 first
    expected = []
    for name in names:
        bits = sorted((int(m.group(1)), pin) for pin in pins
                      for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m)
        if name in pins:
            expected.append(name)
        elif bits:
            if [index for index, _ in bits] != list(range(len(bits))):
                fail(f"{name} has gaps among its bits")
            expected.extend(pin for _, pin in bits)
        else:
            fail(f"the layout has no pin {name}")

    south = sorted((x, pin) for pin, (x, y) in pins.items() if y == south_y)
    placed = [pin for _, pin in south]
    if placed != expected:
        for index, (want, got) in enumerate(zip(expected, placed)):
            if want != got:
                fail(f"south pin {index} is {got}, the integration notes give {want}")
        fail(f"{len(placed)} pins on the south edge, the integration notes give {len(expected)}")
    print(f"PIN ORDER PASS: {len(placed)} south pins in the frozen order of {len(names)} ports")


if __name__ == "__main__":
    main()
