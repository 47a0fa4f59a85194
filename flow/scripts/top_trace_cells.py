#!/usr/bin/env python3
"""Added cells of the top by repair step and by where their paths run, from
the files that top_trace_cells.tcl writes.

Usage: top_trace_cells.py CELLS [--before CELLS_OF_AN_EARLIER_STAGE]
With --before, cells already in the earlier stage are counted apart, so that
the table shows which stage added them.
"""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])

STEPS = [("hold", "hold repair"), ("load_slew", "slew and load buffering"),
         ("max_length", "long-wire buffering"), ("rebuffer", "setup repair, rebuffering"),
         ("split", "setup repair, split loads")]


def unit(pin):
    if pin == "-":
        return "-"
    if "/" not in pin:
        return "port"
    inst = pin.split("/")[0]
    if inst.startswith("u_slice"):
        name = pin.split("/")[1].split("[")[0]
        return "slice " + name.split("_")[0] if "_" in name else "slice " + name
    inst = inst.lstrip("\\")
    if re.fullmatch(r"_\d+_", inst):
        return "top gate"
    if re.fullmatch(r"(input|output)\d+", inst):
        return "port buffer"
    if re.fullmatch(r"remap\d+", inst):
        return "remapped gate"
    return inst.split(".")[0]


def load(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        name, master, origin, sink, count, net, hpwl = fields
        rows.append(dict(name=name, master=master, origin=origin, sink=sink, loads=int(count), net=net,
                         hpwl=float(hpwl)))
    if not rows:
        raise SystemExit(f"{path}: no cells")
    return rows


def step(name):
    for prefix, label in STEPS:
        if re.fullmatch(prefix + r"\d+", name):
            return label
    raise SystemExit(f"cell {name} of no known step")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--before")
    parser.add_argument("--top", type=int, default=8, help="rows per step")
    parser.add_argument("--def", dest="def_file", help="routed DEF: the layers of each step's output nets")
    args = parser.parse_args()
    rows = load(args.cells)
    routed = {}
    if args.def_file:
        import net_layers
        routed = {name: (lengths, dbu) for name, lengths, dbu in net_layers.nets(args.def_file)}
    earlier = {row["name"] for row in load(args.before)} if args.before else set()

    by_step = collections.defaultdict(list)
    for row in rows:
        by_step[step(row["name"])].append(row)
    for label in [label for _, label in STEPS]:
        cells = by_step.get(label, [])
        if not cells:
            continue
        new = [row for row in cells if row["name"] not in earlier]
        print(f"{label}: {len(cells)} cells" + (f", {len(new)} of them added after the earlier stage" if
                                                 args.before else ""))
        pairs = collections.Counter((unit(row["origin"]), unit(row["sink"])) for row in cells)
        hpwl = collections.defaultdict(list)
        for row in cells:
            hpwl[(unit(row["origin"]), unit(row["sink"]))].append(row["hpwl"])
        print(f"  {'from':22} {'to':22} {'cells':>6} {'later':>6} {'mean net hpwl um':>17}")
        later = collections.Counter((unit(r["origin"]), unit(r["sink"])) for r in new)
        if routed:
            layers = collections.Counter()
            lengths = []
            for row in cells:
                name = row["net"].replace("\\", "")
                if name not in routed:
                    continue
                per_layer, dbu = routed[name]
                layers.update({layer: value / dbu for layer, value in per_layer.items()})
                lengths.append(sum(per_layer.values()) / dbu)
            total = sum(layers.values())
            if not lengths:
                raise SystemExit(f"no routed net of the {label} cells found in {args.def_file}")
            share = " ".join(f"{layer} {100 * layers[layer] / total:.0f}%" for layer in
                             sorted(layers, key=lambda text: int(text[1:])))
            lengths.sort()
            print(f"  output nets routed: {len(lengths)}, median {lengths[len(lengths) // 2]:.1f} um, "
                  f"longest {lengths[-1]:.1f} um; {share}")
        for (src, dst), count in pairs.most_common(args.top):
            values = hpwl[(src, dst)]
            print(f"  {src:22} {dst:22} {count:6d} {later[(src, dst)] if args.before else 0:6d} "
                  f"{sum(values) / len(values):17.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
