#!/usr/bin/env python3
"""Routed wire length of a DEF's signal nets by layer, and the resistance and
capacitance a micron that those layers give, weighted by length.

The layers' values are read from an RC file of set_layer_rc lines (the
platform's, as the layout flow reads it). Nets are put in classes by their
routed length, so that the long nets, which the repair buffers, can be told
from the short ones.
"""

import argparse
import collections
import re
import sys

CLASSES = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)]
# Nets from this length on (um) are summed in a row of their own
LONG = 50


def layer_rc(path):
    rc = {}
    for line in open(path):
        m = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if m:
            rc[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    if not rc:
        raise SystemExit(f"no set_layer_rc lines in {path}")
    return rc


def nets(path):
    """Yield (name, {layer: length in DEF units}, dbu) for every routed net of the NETS section."""
    text = open(path).read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        raise SystemExit(f"{path}: no UNITS line")
    dbu = int(m.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no NETS section")
    for block in text[text.find("\n", start + 1) + 1:end].split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        name = block.split()[1]
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        lengths = collections.Counter()
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", segment)
            layer = None
            last = None
            for x, y, word in tokens:
                if word:
                    if layer is None and re.fullmatch(r"M\d+", word):
                        layer = word
                    continue
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if layer:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        if lengths:
            yield name, lengths, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("rc_file")
    args = parser.parse_args()

    rc = layer_rc(args.rc_file)
    by_class = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    total = 0
    for name, lengths, dbu in nets(args.def_file):
        length = sum(lengths.values()) / dbu
        cls = next(c for c in CLASSES if c[0] <= length < c[1])
        counts[cls] += 1
        for layer, value in lengths.items():
            by_class[cls][layer] += value / dbu
        total += 1
    if not total:
        raise SystemExit("no routed signal nets")

    layers = sorted({layer for c in by_class.values() for layer in c}, key=lambda s: int(s[1:]))
    print(f"{total} routed signal nets; length share by layer, and R (ohm/um) and C (fF/um) weighted by length")
    print(f"{'net length um':>14} {'nets':>6} {'um':>9} " + " ".join(f"{l:>5}" for l in layers) + "      R      C")
    overall = collections.Counter()
    for cls in CLASSES:
        lengths = by_class[cls]
        um = sum(lengths.values())
        if not um:
            continue
        overall.update(lengths)
        missing = [layer for layer in lengths if layer not in rc]
        if missing:
            raise SystemExit(f"no RC for layers {missing}")
        r = sum(rc[l][0] * v for l, v in lengths.items()) / um * 1000
        c = sum(rc[l][1] * v for l, v in lengths.items()) / um
        label = f"{cls[0]:g}-{cls[1]:g}" if cls[1] < 1e9 else f">{cls[0]:g}"
        print(f"{label:>14} {counts[cls]:6d} {um:9.0f} " +
              " ".join(f"{100 * lengths[l] / um:5.1f}" for l in layers) + f" {r:6.1f} {c:6.3f}")
    long_nets = collections.Counter()
    for cls in CLASSES:
        if cls[0] >= LONG:
            long_nets.update(by_class[cls])
    um = sum(long_nets.values())
    if um:
        r = sum(rc[l][0] * v for l, v in long_nets.items()) / um * 1000
        c = sum(rc[l][1] * v for l, v in long_nets.items()) / um
        count = sum(counts[cls] for cls in CLASSES if cls[0] >= LONG)
        print(f"{'>' + format(LONG, 'g'):>14} {count:6d} {um:9.0f} " +
              " ".join(f"{100 * long_nets[l] / um:5.1f}" for l in layers) + f" {r:6.1f} {c:6.3f}")
    um = sum(overall.values())
    r = sum(rc[l][0] * v for l, v in overall.items()) / um * 1000
    c = sum(rc[l][1] * v for l, v in overall.items()) / um
    print(f"{'all':>14} {total:6d} {um:9.0f} " + " ".join(f"{100 * overall[l] / um:5.1f}" for l in layers) +
          f" {r:6.1f} {c:6.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
