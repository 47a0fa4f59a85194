#!/usr/bin/env python3
"""Setup slack at SS by path class: the placement's estimates against the
routed top, from the endpoint files that top_trace_slack.tcl writes.

Usage: top_trace_table.py [--below PS] ROUTED NAME=PLACED [NAME=PLACED ...]
The endpoints under PS (default 0) on the first view are the ones that a
repair with that margin works on; the table gives their slack in every view.
"""

import collections
import sys

CLASSES = [
    "slice totals and log into the reduction",
    "inside the reduction",
    "init engine to slices",
    "bins and descriptor to slices",
    "registers",
    "ports",
    "other",
]


def load(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        end, start, slack, _ = fields
        slack = float(slack)
        if end not in found or slack < found[end][1]:
            found[end] = (start, slack)
    if not found:
        raise SystemExit(f"{path}: no endpoints")
    return found


def unit(name):
    """Top unit of a pin or instance name, or None for a port."""
    if "/" not in name and "." not in name and not name.startswith("u_"):
        return None
    return name.split("/")[0].split(".")[0]


def path_class(start, end):
    su, eu = unit(start), unit(end)
    if su is None or eu is None:
        return "ports"
    slice_start = su.startswith("u_slice")
    slice_end = eu.startswith("u_slice")
    if "u_regs" in (su, eu):
        return "registers"
    if slice_start and eu in ("u_reduction", "u_log_merge"):
        return "slice totals and log into the reduction"
    if su in ("u_reduction", "u_log_merge") and eu in ("u_reduction", "u_log_merge"):
        return "inside the reduction"
    if su == "u_init_engine" and slice_end:
        return "init engine to slices"
    if su in ("u_ingress", "u_dispatcher") and slice_end:
        return "bins and descriptor to slices"
    return "other"


def stats(values):
    if not values:
        return "      -       -"
    return f"{min(values):7.1f} {sum(values) / len(values):7.1f}"


def main():
    args = sys.argv[1:]
    below = 0.0
    if args[:1] == ["--below"]:
        below = float(args[1])
        args = args[2:]
    if len(args) < 2:
        raise SystemExit(__doc__)
    routed = load(args[0])
    views = []
    for arg in args[1:]:
        name, _, path = arg.partition("=")
        views.append((name, load(path)))
    first = views[0][1]
    missing = [end for end in first if end not in routed]
    if missing:
        raise SystemExit(f"{len(missing)} endpoints of the placement are not in the routed top, e.g. {missing[0]}")

    members = collections.defaultdict(list)
    for end, (start, slack) in first.items():
        members[path_class(start, end)].append(end)

    print(f"Setup slack at SS in ps (worst, mean) of the endpoints under {below:g} ps on the first view")
    header = f"{'path class':40} {'ends':>5} {'under':>5}"
    for name, _ in views:
        header += f" {name:>15}"
    header += f" {'routed':>15} {'routed - first':>15}"
    print(header)
    for cls in CLASSES:
        ends = members.get(cls, [])
        if not ends:
            continue
        missed = [end for end in ends if first[end][1] < below]
        line = f"{cls:40} {len(ends):5d} {len(missed):5d}"
        for _, view in views:
            line += f" {stats([view[end][1] for end in missed if end in view])}"
        line += f" {stats([routed[end][1] for end in missed])}"
        deltas = [routed[end][1] - first[end][1] for end in missed]
        line += f" {stats(deltas) if deltas else '      -       -'}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
