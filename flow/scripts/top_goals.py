#!/usr/bin/env python3
"""Goals of the top's area and power recovery, judged on the built layout.

Each goal has a key of its own in signoff/pending. A missed goal whose key is
listed there is open; one that is not listed fails; a listed goal that is met
fails too, since its row must then go. An input that is missing or can't be
read fails. The top's own power and the drop are printed for the record.
"""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import cell_growth  # noqa: E402

MAX_ADDED = 5500
MIN_SETUP_PS = 35.0
MIN_HOLD_PS = 5.0


def figures(path):
    try:
        report = json.load(open(path))
        return report["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"top goals: can't read the figures of {path}: {error}")


def flat_worst(path, section):
    """Worst slack of a flat timing report's section by kind."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"top goals: {error}")
    start = text.find(f"== {section}, worst path to each endpoint by kind")
    if start < 0:
        raise SystemExit(f"top goals: {path} has no '{section}' section")
    slacks = []
    for line in text[start:].splitlines()[2:]:
        if not line.strip() or line.startswith("=="):
            break
        m = re.match(r"^\S.*?\s+(\d+)\s+(-?[\d.]+)\s+\S", line)
        if not m:
            raise SystemExit(f"top goals: unparsed line in {path}: {line}")
        slacks.append(float(m.group(2)))
    if not slacks:
        raise SystemExit(f"top goals: no kinds in the '{section}' section of {path}")
    return min(slacks)


def overflow(path):
    """Tracks over the adjusted capacity at the end of the top's global routing."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"top goals: {error}")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", text, re.M)
    if not totals:
        raise SystemExit(f"top goals: no congestion report in {path}")
    return int(totals[-1])


def violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"top goals: {error}")
    found = re.findall(r"Number of violations = (\d+)", text)
    if not found:
        raise SystemExit(f"top goals: no detailed-routing result in {path}")
    return int(found[-1])


def pending_keys(path):
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="the top's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the top's routed netlist")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--slice-report", required=True, help="sign-off report.json of the slice")
    parser.add_argument("--flat-setup", required=True, help="flat timing report at SS")
    parser.add_argument("--flat-hold", required=True, help="flat timing report at FF")
    parser.add_argument("--grt-log", required=True, help="log of the top's global routing")
    parser.add_argument("--route-log", required=True, help="log of the top's detailed routing")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--lef", nargs="+", default=cell_growth.DEFAULT_LEFS,
                        help="cell LEFs, for the spare cells' area")
    args = parser.parse_args()

    before = cell_growth.instances(args.synth)
    after = cell_growth.instances(args.routed)
    if not before or not after:
        raise SystemExit("top goals: no cells read from the netlists")
    # Spare cells are listed apart, not counted as added
    kept = [name for name, cell in after.items()
            if not cell_growth.SKIP.match(cell) and not cell_growth.SPARE.match(name)]
    added = len(kept) - len(before)
    spares, spare_area = cell_growth.spare_cells(after, args.lef)
    top = figures(args.top_report)
    part = figures(args.slice_report)
    try:
        top_setup = 1000 * top["setup_slack_func_SS_ns"]
        top_hold = 1000 * top["hold_slack_func_FF_ns"]
        slice_hold = 1000 * part["hold_slack_func_FF_ns"]
        own_power = top["power_mw"] - top["macro_power_mw"]
        drop = top["ir_drop_pct"]
    except KeyError as error:
        raise SystemExit(f"top goals: sign-off report without the figure {error}")
    flat_setup = flat_worst(args.flat_setup, "setup")
    flat_hold = flat_worst(args.flat_hold, "hold")
    over = overflow(args.grt_log)
    drc = violations(args.route_log)
    listed = pending_keys(args.pending)

    goals = [
        ("cre_top_cells_added", f"cells added by layout {added:,}, spare cells left out (at most {MAX_ADDED:,})",
         added <= MAX_ADDED),
        ("cre_top_setup_margin", f"setup at SS: top {top_setup:+.1f} ps, flat {flat_setup:+.1f} ps "
         f"(at least +{MIN_SETUP_PS:g})", min(top_setup, flat_setup) >= MIN_SETUP_PS),
        ("cre_top_hold_margin", f"hold at FF: slice {slice_hold:+.1f} ps, top {top_hold:+.1f} ps, flat "
         f"{flat_hold:+.1f} ps (at least +{MIN_HOLD_PS:g})", min(slice_hold, top_hold, flat_hold) >= MIN_HOLD_PS),
        ("cre_top_routing", f"global routing {over} tracks over, detailed routing {drc} violations (none)",
         over == 0 and drc == 0),
    ]
    failed = 0
    for key, text, met in goals:
        if met and key in listed:
            status = "FAIL (met, but listed in the pending list)"
            failed += 1
        elif met:
            status = "met"
        elif key in listed:
            status = "open (pending)"
        else:
            status = "FAIL (missed)"
            failed += 1
        print(f"{key:24} {status:18} {text}")
    print(f"{'spare cells':24} {'':18} {spares:,} cells, {spare_area:.3f} um2, not counted as added")
    print(f"{'record':24} {'':18} top's own power {own_power:.2f} mW at SS on the workload, drop {drop:.3f}%")
    print("top-goals " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
