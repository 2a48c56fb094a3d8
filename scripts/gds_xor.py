#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db


def fail(text):
    print(f"XOR FAIL: {text}")
    sys.exit(1)


# LAYER MAP
# Metal and via names come from the platform's technology file, the other
# layers' names from its layer properties. A metal-only change may touch
# V1 and M2 and every layer above them.
def layer_names(technology, properties):
    text = open(technology).read()
    entries = " ".join(re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text))
    routing = {}
    described = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", entries):
        described[(int(layer), int(datatype))] = name
        if re.fullmatch(r"[MV]\d", name):
            routing[name] = int(layer)
    for name in ("M1", "M2", "V0", "V1"):
        if name not in routing:
            fail(f"{technology} does not name layer {name}")

    text = open(properties).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            words = name.group(1).split()
            described[(int(source.group(1)), int(source.group(2)))] = " ".join(words[3:]) or name.group(1)

    metal_above = {layer for name, layer in routing.items()
                   if (name[0] == "M" and int(name[1]) >= 2) or (name[0] == "V" and int(name[1]) >= 1)}
    by_number = {layer: name for name, layer in routing.items()}
    return metal_above, by_number, described


def layer_label(key, by_number, described):
    layer, datatype = key
    if key in described:
        return described[key]
    if layer in by_number:
        return f"{by_number[layer]} {datatype}"
    return "unnamed"


# XOR
# Both layouts are read once; the workers share them and take a layer at a
# time. Each worker keeps one deep store, so the hierarchy is analysed once
# per worker and the XOR runs cell by cell wherever the two agree.
layouts = {}
store = None


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, one expected")
    return layout


def texts(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return set()
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    found = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def xor_layer(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
    started = time.time()
    old = layouts["a"]
    new = layouts["b"]
    difference = region(old, key) ^ region(new, key)
    count = difference.count()
    area = difference.area() * old.dbu * old.dbu
    text_changes = len(texts(old, key) ^ texts(new, key))
    return key, count, area, text_changes, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--expect-difference", action="store_true")
    options = parser.parse_args()
    for path in (options.old, options.new):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    technology = os.path.join(options.platform, "KLayout/asap7.lyt")
    properties = os.path.join(options.platform, "KLayout/asap7.lyp")
    for path in (technology, properties):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    metal_above, by_number, described = layer_names(technology, properties)

    started = time.time()
    layouts["a"] = read(options.old)
    layouts["b"] = read(options.new)
    old, new = layouts["a"], layouts["b"]
    if old.dbu != new.dbu:
        fail(f"database units differ: {old.dbu} and {new.dbu}")
    if old.top_cell().name != new.top_cell().name:
        fail(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    print(f"xor: {old.top_cell().name}, {len(keys)} layers, read in {time.time() - started:.0f} s, {options.jobs} jobs")

    ordered = sorted(keys)
    context = multiprocessing.get_context("fork")
    results = []
    with context.Pool(options.jobs) as pool:
        for result in pool.imap_unordered(xor_layer, ordered):
            results.append(result)
            print(f"xor: {result[0][0]}/{result[0][1]} done in {result[4]:.0f} s ({len(results)} of {len(ordered)})",
                  file=sys.stderr, flush=True)
    results.sort()

    print(f"{'layer':>7} {'name':<16} {'polygons':>9} {'area_um2':>12} {'texts':>6} {'seconds':>7}  verdict")
    forbidden = []
    changed = 0
    for key, count, area, text_changes, seconds in results:
        allowed = key[0] in metal_above
        differs = count > 0 or text_changes > 0
        changed += differs
        verdict = "same"
        if differs:
            verdict = "differs, allowed" if allowed else "DIFFERS, NOT ALLOWED"
        if differs and not allowed:
            forbidden.append(f"{key[0]}/{key[1]}")
        label = layer_label(key, by_number, described)
        print(f"{key[0]:>3}/{key[1]:<3} {label:<16} {count:>9} {area:>12.4f} {text_changes:>6} {seconds:>7.0f}  {verdict}")
    print(f"xor time: {time.time() - started:.0f} s")
    if forbidden:
        fail(f"differences on layers below V1 or outside the metal stack: {', '.join(forbidden)}")
    if options.expect_difference and not changed:
        fail("the layouts are identical, and a change was expected")
    print(f"XOR PASS: {changed} of {len(results)} layers differ, all on V1, M2 or above")


if __name__ == "__main__":
    main()
