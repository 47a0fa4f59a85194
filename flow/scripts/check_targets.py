#!/usr/bin/env python3
"""The targets of the requirements that sign-off does not measure."""

import argparse
import functools
import json
import re
import sys
import tomllib

# Targets
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
SLICES = 6
SLVT_PCT = 28.0
TOP_LAYER = {"cre_slice": "M6", "cre_top": "M7"}
# The planned size is the measured one at NCAND = 16: 12,500 synthesized
# cells a slice and 16,500 at the top, about 110,000 once placed. The
# requirements' first estimate was about 146,000.
PLANNED_CELLS = 110000
PLANNED_SRAMS = 30
SIZE_TOLERANCE = 0.10
IR_LIMIT_PCT = {"cre_slice": 1.0, "cre_top": 2.0}
IR_TOTAL_PCT = 3.0


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def layer_rank(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def layer_span(layers):
    if not layers:
        return "none"
    ordered = sorted(layers, key=layer_rank)
    return ordered[0] if len(ordered) == 1 else f"{ordered[0]} to {ordered[-1]}"


@functools.cache
def lef_masters(paths):
    """Class and size of every macro and site."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^(?:MACRO|SITE)\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"CLASS\s+([^;]+);", body).group(1).split()
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
            masters[name] = (" ".join(kind), float(width), float(height))
    return masters


@functools.cache
def read_def(path, lefs):
    """Placed instances by kind, the core from the rows, and the layers in use."""
    text = open(path).read()
    masters = lef_masters(lefs)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"cells": [], "blocks": [], "area": 0.0, "unplaced": 0, "spares": 0, "spare_area": 0.0}

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        name, master = match.groups()
        if master not in masters:
            raise ValueError(f"{path}: master {master} of {name} is in no LEF")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            design["unplaced"] += 1
            continue
        kind, width, height = masters[master]
        if kind == "CORE SPACER":
            continue
        design["area"] += width * height
        if kind == "BLOCK":
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["blocks"].append((name, master, x, y, x + width, y + height))
        elif name.startswith("spare_"):
            design["spares"] += 1
            design["spare_area"] += width * height
        elif kind != "CORE WELLTAP":
            design["cells"].append(master)

    # A DEF holds no core box, so the rows' extent stands for it.
    boxes = []
    rows = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0"
    for site, x, y, count, step in re.findall(rows, text, re.M):
        x_low, y_low = int(x) / units, int(y) / units
        boxes.append((x_low, y_low, x_low + int(count) * int(step) / units, y_low + masters[site][2]))
    design["core"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))

    routes = r"(?:ROUTED|FIXED|COVER|NEW|RECT|POLYGON)\s+([A-Za-z]\w*)"
    metal = re.compile(r"M\d+|Pad")
    design["pin_layers"] = set(re.findall(r"LAYER\s+(\w+)", section(text, "PINS")))
    design["supply_layers"] = {layer for layer in re.findall(routes, section(text, "SPECIALNETS"))
                               if metal.fullmatch(layer)}
    design["wire_layers"] = {layer for layer in re.findall(routes, section(text, "NETS"))
                             if metal.fullmatch(layer)}
    return design


def config_value(path, name):
    match = re.search(rf"^(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path} sets no {name}")
    return match.group(1)


def limits(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-placed-def", required=True,
                        help="the placed slice, before the clock tree and the repair after it")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, as the top reads it")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--slice-config", default="flow/cre_slice/config.mk")
    parser.add_argument("--top-config", default="flow/cre_top/config.mk")
    parser.add_argument("--slice-limits", default="signoff/cre_slice.limits.toml")
    parser.add_argument("--top-limits", default="signoff/cre_top.limits.toml")
    parser.add_argument("--slice-report", default="build/signoff/cre_slice-base/report.json")
    parser.add_argument("--top-report", default="build/signoff/cre_top-base/report.json")
    args = parser.parse_args()

    lefs = tuple(args.lef)
    top_lefs = lefs + (args.slice_lef,)
    levels = {
        "cre_slice": (lambda: read_def(args.slice_def, lefs), args.slice_config, args.slice_limits,
                      args.slice_report),
        "cre_top": (lambda: read_def(args.top_def, top_lefs), args.top_config, args.top_limits,
                    args.top_report),
    }
    slice_def = levels["cre_slice"][0]
    top_def = levels["cre_top"][0]

    def slice_size():
        core = slice_def()["core"]
        return core[2] - core[0], core[3] - core[1]

    def utilization():
        # Judged on the placed design, before the tree and its repair, as the
        # outline was sized; the routed figure is reported beside it.
        width, height = slice_size()
        placed = read_def(args.slice_placed_def, lefs)
        value = 100 * placed["area"] / (width * height)
        routed = 100 * slice_def()["area"] / (width * height)
        added = len(slice_def()["cells"]) - len(placed["cells"])
        return (abs(value - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"placed {value:.2f}% (cells, spare cells, taps and macros over the "
                f"{width:.3f} x {height:.3f} um core), "
                f"target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE} points; routed {routed:.2f}%, "
                f"{added:+,} cells from the clock tree and repair")

    def aspect():
        width, height = slice_size()
        value = height / width
        return (abs(value / ASPECT - 1) <= ASPECT_TOLERANCE,
                f"core height over width {value:.4f}, target {ASPECT} within {100 * ASPECT_TOLERANCE:.0f}%")

    def slices():
        slice_name = next((name for name, (kind, _, _) in lef_masters((args.slice_lef,)).items()
                           if kind == "BLOCK"), None)
        if slice_name is None:
            raise ValueError(f"{args.slice_lef} holds no block")
        boxes = [block for block in top_def()["blocks"] if block[1] == slice_name]
        if len(boxes) != SLICES:
            raise ValueError(f"{len(boxes)} instances of {slice_name} in {args.top_def}, expected {SLICES}")
        return boxes

    def channels():
        # The gap from each slice to its nearest neighbour east and north
        boxes = slices()
        gaps = []
        overlaps = 0
        for name, _, x_low, y_low, x_high, y_high in boxes:
            east = [other[2] - x_high for other in boxes
                    if other[2] >= x_high - 1e-6 and other[3] < y_high and y_low < other[5]]
            north = [other[3] - y_high for other in boxes
                     if other[3] >= y_high - 1e-6 and other[2] < x_high and x_low < other[4]]
            gaps += [(min(east), "between columns", f"east of {name}")] if east else []
            gaps += [(min(north), "between rows", f"north of {name}")] if north else []
            overlaps += sum(other[0] != name and other[2] < x_high and x_low < other[4]
                            and other[3] < y_high and y_low < other[5] for other in boxes)

        # Two rows of three slices leave four channels between columns and
        # three between rows.
        widest, _, where = max(gaps)
        spans = {side: sorted({f"{gap:.3f}" for gap, kind, _ in gaps if kind == side})
                 for side in ("between columns", "between rows")}
        return (widest <= CHANNEL_UM + 1e-6 and overlaps == 0 and len(gaps) == 7,
                f"{len(gaps)} channels, widest {widest:.3f} um {where}, "
                + ", ".join(f"{side} {' and '.join(values)} um" for side, values in spans.items())
                + f", {overlaps // 2} overlaps, target {CHANNEL_UM:.0f} um or less")

    def slvt(level):
        cells = levels[level][0]()["cells"]
        count = sum(master.endswith("_SL") for master in cells)
        value = 100 * count / len(cells)
        return (value <= SLVT_PCT,
                f"{value:.1f}% ({count:,} of {len(cells):,} cells, taps, fill and spare cells left out), "
                f"target {SLVT_PCT:.0f}% or less")

    def layers(level):
        read, config, limit_file, _ = levels[level]
        target = TOP_LAYER[level]
        setting = config_value(config, "MAX_ROUTING_LAYER")
        limit = limits(limit_file)["routing"]["top_layer"]
        design = read()
        used = design["pin_layers"] | design["supply_layers"] | design["wire_layers"]
        wires = layer_span(design["wire_layers"]) if design["wire_layers"] else "none (not routed)"
        above = sorted(layer for layer in used if layer_rank(layer) > layer_rank(target))
        ok = setting == target and limit == target and not above
        return (ok, f"setting {setting}, limits {limit}, pins {layer_span(design['pin_layers'])}, "
                    f"supply {layer_span(design['supply_layers'])}, signal wires {wires}, "
                    f"target nothing above {target}")

    def size():
        slice_design = slice_def()
        top_design = top_def()
        count = len(slices())
        slice_cells = len(slice_design["cells"])
        top_cells = len(top_design["cells"])
        slice_srams = len(slice_design["blocks"])
        top_srams = len(top_design["blocks"]) - count
        cells = count * slice_cells + top_cells
        srams = count * slice_srams + top_srams
        unplaced = slice_design["unplaced"] + top_design["unplaced"]
        ok = abs(cells / PLANNED_CELLS - 1) <= SIZE_TOLERANCE and srams == PLANNED_SRAMS and unplaced == 0
        return (ok,
                f"{cells:,} placed cells ({count} x {slice_cells:,} + {top_cells:,}, "
                f"taps, fill and spare cells left out), "
                f"{srams} SRAMs ({count} x {slice_srams} + {top_srams}), {unplaced} unplaced, "
                f"target the planned {PLANNED_CELLS:,} cells (within {100 * SIZE_TOLERANCE:.0f}%) and {PLANNED_SRAMS} SRAMs")

    def ir_limits():
        values = {level: limits(levels[level][2])["limits"]["ir_drop_pct"] for level in levels}
        total = sum(values.values())
        return (values == IR_LIMIT_PCT and total <= IR_TOTAL_PCT,
                f"slice {values['cre_slice']}% + top {values['cre_top']}% = {total}%, "
                f"target {IR_LIMIT_PCT['cre_slice']}% + {IR_LIMIT_PCT['cre_top']}%, {IR_TOTAL_PCT}% or less")

    def ir_drop():
        figures = {}
        for level, (_, _, _, path) in levels.items():
            try:
                report = json.load(open(path))
            except OSError:
                report = {}
            figures[level] = report.get("figures", {}).get("ir_drop_pct")
        missing = [level for level, value in figures.items() if value is None]
        if missing:
            return False, f"not run (no ir_drop_pct for {', '.join(missing)} in the sign-off reports)"
        total = sum(figures.values())
        return (total <= IR_TOTAL_PCT,
                f"slice {figures['cre_slice']:.2f}% + top {figures['cre_top']:.2f}% = {total:.2f}%, "
                f"target {IR_TOTAL_PCT}% or less")

    items = [
        ("cre_slice utilization", utilization),
        ("cre_slice aspect", aspect),
        ("cre_top channels", channels),
        ("cre_slice SLVT", lambda: slvt("cre_slice")),
        ("cre_top SLVT", lambda: slvt("cre_top")),
        ("cre_slice routing layers", lambda: layers("cre_slice")),
        ("cre_top routing layers", lambda: layers("cre_top")),
        ("size", size),
        ("IR limits", ir_limits),
        ("IR drop", ir_drop),
    ]
    print(f"slice {args.slice_def}, top {args.top_def}")
    failed = 0
    for name, check in items:
        try:
            ok, text = check()
        except (OSError, KeyError, ValueError, AttributeError, ZeroDivisionError) as error:
            ok, text = False, f"cannot be checked: {error}"
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    # Spare cells, listed apart
    try:
        spares = [f"{level} {design['spares']:,} cells, {design['spare_area']:.3f} um2"
                  for level, design in (("cre_slice placed", read_def(args.slice_placed_def, lefs)),
                                        ("cre_slice", slice_def()), ("cre_top", top_def()))]
        print(f"NOTE spare cells: {'; '.join(spares)}; in the slice's utilization, out of the SLVT shares and the size")
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"NOTE spare cells: cannot be read: {error}")

    print(f"{'FAIL' if failed else 'PASS'}: {len(items) - failed} of {len(items)} met, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
