#!/usr/bin/env python3
"""Mask layers whose drawn shapes differ between two GDS files of one top.

A metal fix keeps every cell and block where it was, so the two files must
place the same cells (other than via cells) in the same places; the script
stops if they do not. The wires and vias of the top (its own shapes and the
via cells that it places) are then merged layer by layer, and a layer counts
as changed where the exclusive-or of the two is not empty. The layer names
and numbers come from the kit's layer map in the KLayout technology file.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_map(technology):
    with open(technology) as handle:
        text = handle.read()
    entries = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", block):
            entries[name] = (int(layer), int(datatype))
    masks = {name: number for name, number in entries.items() if re.fullmatch(r"[MV]\d+", name)}
    if not masks:
        sys.exit("metal_masks: no metal or via layers in the layer map of %s" % technology)
    return masks


def is_via(cell_name):
    return cell_name.upper().startswith("VIA")


def placed_cells(layout):
    top = layout.top_cell()
    found = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if is_via(name):
            continue
        found.append((name, str(inst.trans), inst.is_regular_array() and str(inst.a) or ""))
    return top, sorted(found)


def routing_region(layout, top, number):
    index = layout.find_layer(*number)
    region = db.Region()
    if index is None:
        return region
    region.insert(top.shapes(index))
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if is_via(cell.name)])
    region.insert(shapes)
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--technology", required=True)
    args = parser.parse_args()

    masks = layer_map(args.technology)
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    (top_before, cells_before), (top_after, cells_after) = [placed_cells(layout) for layout in layouts]
    if top_before.name != top_after.name:
        sys.exit("metal_masks: top cells differ: %s and %s" % (top_before.name, top_after.name))
    if cells_before != cells_after:
        missing = sorted(set(cells_before) - set(cells_after))
        added = sorted(set(cells_after) - set(cells_before))
        sys.exit("metal_masks: the cells placed differ (%d only before, %d only after, first %s)"
                 % (len(missing), len(added), (missing or added)[0]))
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("metal_masks: database units differ")

    changed = []
    order = sorted(masks, key=lambda name: (name[0] != "M", int(name[1:])))
    lines = []
    for name in order:
        before = routing_region(layouts[0], top_before, masks[name])
        after = routing_region(layouts[1], top_after, masks[name])
        difference = before ^ after
        if difference.is_empty():
            continue
        changed.append(name)
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        lines.append("  %-3s %6d polygons differ, %.4f um2" % (name, difference.count(), area))
    print("cells placed alike: %d, besides via cells" % len(cells_before))
    print("mask layers whose shapes changed %d: %s" % (len(changed), " ".join(changed) if changed else "none"))
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
