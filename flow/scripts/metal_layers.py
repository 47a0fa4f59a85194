#!/usr/bin/env python3
"""Routing and via layers whose shapes differ between two routed DEF files, net
by net: the router's wires and vias, counted on the via's cut layer. The
mask count is metal_masks.py's, which reads the GDS."""

import argparse
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "BLOCKWIRE",
            "IOWIRE", "RING", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "TAPER", "TAPERRULE",
            "MASK", "RECT", "VIRTUAL", "STYLE", "SPECIAL", "NOSHIELD", "SHIELD"}


def statements(lines, section):
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        text = line.strip()
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    if section in ("NETS",) and not inside:
        raise SystemExit("metal_layers: no %s section" % section)


def via_layers(lines):
    """Cut layer of each via that the DEF defines."""
    layers = {}
    for statement in statements(lines, "VIAS"):
        name = statement.split()[1]
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        if cut:
            layers[name] = cut.group(1)
            continue
        rects = re.findall(r"\+ RECT (\S+)", statement)
        cuts = [layer for layer in rects if layer.startswith("V")]
        if not cuts:
            raise SystemExit("metal_layers: via %s has no cut layer" % name)
        layers[name] = cuts[0]
    return layers


def via_layer(name, defined):
    if name in defined:
        return defined[name]
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return "V%s" % match.group(1)
    raise SystemExit("metal_layers: via %s of unknown layer" % name)


def shapes(path, section):
    """Counter of (layer, net, shape) for every wire and via of a section."""
    with open(path) as handle:
        lines = handle.readlines()
    defined = via_layers(lines)
    found = Counter()
    nets = 0
    for statement in statements(lines, section):
        nets += 1
        net = statement.split()[1]
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", statement)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            vias = 0
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    points.append(" ".join(tokens[index + 1:end]))
                    index = end + 1
                    continue
                if token in (";", "+") or token in KEYWORDS:
                    break
                if re.match(r"^-?\d+$", token):
                    index += 1
                    continue
                found[(via_layer(token, defined), net, "%s at %s" % (token, points[-1] if points else ""))] += 1
                vias += 1
                index += 1
            if len(points) > 1 or (points and not vias):
                found[(layer, net, " ".join(points))] += 1
    return found, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    total = defaultdict(lambda: [0, set()])
    for section in ("NETS", "SPECIALNETS"):
        before, _ = shapes(args.before, section)
        after, count = shapes(args.after, section)
        if section == "NETS" and count == 0:
            sys.exit("metal_layers: %s has no routed nets" % args.after)
        for key in set(before) | set(after):
            difference = abs(before[key] - after[key])
            if difference:
                layer, net, _ = key
                total[layer][0] += difference
                total[layer][1].add(net)

    order = sorted(total, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0)))
    print("layers with changed wire or via shapes of a net, by net %d" % len(order))
    for layer in order:
        shapes_changed, nets = total[layer]
        print("  %-4s %6d shapes on %5d nets" % (layer, shapes_changed, len(nets)))


if __name__ == "__main__":
    main()
