#!/usr/bin/env python3
"""Gates that a metal-only ECO uses, from a level's a0 and b0 netlists."""

import argparse
import re
import sys

DECLARATIONS = ("input", "output", "inout", "wire")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def statements(path):
    """Statements of a structural netlist, each with its first line number."""
    text = []
    start = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            stripped = line.strip()
            if not text and (not stripped or stripped.startswith("//")):
                continue
            if not text:
                start = number
            text.append(stripped)
            joined = " ".join(text)
            if joined.endswith(";") or joined == "endmodule":
                yield start, joined
                text = []
    if text:
        raise NetlistError(f"{path}:{start}: statement without an end")


def pin_nets(body, where):
    """The pins of an instance and their nets; an empty connection is None."""
    pins = {}
    position = 0
    while True:
        position = body.find(".", position)
        if position < 0:
            break
        match = re.match(r"\.(\w+)\s*\(\s*", body[position:])
        if not match:
            raise NetlistError(f"{where}: pin not read: {body[position:position + 40]}")
        pin = match.group(1)
        position += match.end()
        if body.startswith("\\", position):
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            net = body[position:end]
            position = end
        else:
            end = body.find(")", position)
            if end < 0:
                raise NetlistError(f"{where}: pin {pin} not closed")
            net = body[position:end].strip()
            position = end
        close = re.match(r"\s*\)\s*,?\s*", body[position:])
        if not close:
            raise NetlistError(f"{where}: pin {pin} not closed")
        position += close.end()
        if pin in pins:
            raise NetlistError(f"{where}: pin {pin} twice")
        pins[pin] = net or None
    return pins


def read_netlist(path):
    """Instances of the netlist's one module: name -> (master, {pin: net})."""
    instances = {}
    modules = 0
    for number, statement in statements(path):
        where = f"{path}:{number}"
        word = statement.split(None, 1)[0].rstrip(";")
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{where}: more than one module")
            continue
        if word == "endmodule" or word in DECLARATIONS:
            continue
        if word == "assign":
            raise NetlistError(f"{where}: assign statements are not read")
        match = INSTANCE.match(statement.rstrip(";").strip())
        if not match:
            raise NetlistError(f"{where}: line not read: {statement[:80]}")
        master, name, body = match.groups()
        if name in instances:
            raise NetlistError(f"{where}: instance {name} twice")
        instances[name] = (master, pin_nets(body, where))
    if not modules or not instances:
        raise NetlistError(f"{path}: no module with instances")
    return instances


def net_pins(instances):
    pins = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if net is not None:
                pins.setdefault(net, set()).add((name, pin))
    return pins


def renamed_nets(before, after):
    """b0 net -> a0 net for nets that only changed their name."""
    old_pins = net_pins(before)
    new_pins = net_pins(after)
    gone = {net for net in old_pins if net not in new_pins}
    added = {net for net in new_pins if net not in old_pins}
    owner = {}
    for net in gone:
        for pin in old_pins[net]:
            owner[pin] = net
    renames = {}
    for net in added:
        candidates = {owner[pin] for pin in new_pins[net] if pin in owner}
        if len(candidates) == 1:
            renames[net] = candidates.pop()
    return renames


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("a0", help="the level's a0 netlist")
    parser.add_argument("b0", help="the level's b0 netlist")
    parser.add_argument("--limit", type=int, default=30, help="most gates a change may use")
    options = parser.parse_args()

    try:
        before = read_netlist(options.a0)
        after = read_netlist(options.b0)
    except (NetlistError, OSError) as error:
        print(f"ECO GATES FAIL: {error}")
        return 1

    faults = []
    for name in sorted(set(after) - set(before)):
        faults.append(f"instance added: {name} ({after[name][0]})")
    for name in sorted(set(before) - set(after)):
        faults.append(f"instance removed: {name} ({before[name][0]})")
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            faults.append(f"instance {name} changed master: {before[name][0]} to {after[name][0]}")

    # A gate is used when any of its pins sits on another net than in a0;
    # nets that only changed their name are paired by the pins they share.
    renames = renamed_nets(before, after)
    used = []
    for name in sorted(set(before) & set(after)):
        old = before[name][1]
        new = after[name][1]
        changes = []
        for pin in sorted(set(old) | set(new)):
            old_net = old.get(pin)
            new_net = new.get(pin)
            if renames.get(new_net, new_net) != old_net:
                changes.append(f"{pin}: {old_net or '-'} -> {new_net or '-'}")
        if changes:
            used.append((name, after[name][0], changes))

    kinds = {}
    for name, master, changes in used:
        kind = "spare" if name.startswith("spare_") else "tie" if master.startswith("TIE") else "rewired"
        kinds[kind] = kinds.get(kind, 0) + 1
    counts = ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in ("spare", "tie", "rewired"))
    print(f"eco gates: {len(used)} cells with other connections ({counts}), limit {options.limit}")
    for name, master, changes in used:
        kind = "spare" if name.startswith("spare_") else "tie" if master.startswith("TIE") else "rewired"
        print(f"  {kind:8} {name:36} {master:22} {'; '.join(changes)}")
    for old_name, new_name in sorted((old, new) for new, old in renames.items()):
        print(f"  renamed net {old_name} -> {new_name}")
    if len(used) > options.limit:
        faults.append(f"{len(used)} gates used, over the limit of {options.limit}")
    if not used:
        faults.append("no cell has other connections: the netlists are the same")
    for fault in faults:
        print(f"ECO GATES FAIL: {fault}")
    if faults:
        return 1
    print("ECO GATES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
