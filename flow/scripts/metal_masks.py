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
    parser.add_argument("--picture", help="PNG of the changed shapes over the die")
    parser.add_argument("--detail", help="PNG of the largest group of changed shapes, drawn at size")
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
    added = db.Region()
    removed = db.Region()
    kept = {}
    for name in order:
        before = routing_region(layouts[0], top_before, masks[name])
        after = routing_region(layouts[1], top_after, masks[name])
        if name in ("M2", "M3", "M4"):
            kept[name] = after & before
        difference = before ^ after
        if difference.is_empty():
            continue
        added += after - before
        removed += before - after
        changed.append(name)
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        lines.append("  %-3s %6d polygons differ, %.4f um2" % (name, difference.count(), area))
    print("cells placed alike: %d, besides via cells" % len(cells_before))
    print("mask layers whose shapes changed %d: %s" % (len(changed), " ".join(changed) if changed else "none"))
    for line in lines:
        print(line)
    if args.picture:
        draw(layouts[1], top_after, added, removed, args.picture)
    if args.detail:
        draw_detail(layouts[1], added, removed, kept, args.detail)


def draw_detail(layout, added, removed, kept, path):
    """The largest group of changes at size: the wires that stay on M2 to M4
    in grey, and the changed shapes of every layer, red where added and
    blue where taken away."""
    sys.path.insert(0, __import__("os").path.dirname(__file__))
    from layout_picture import Picture

    dbu = layout.dbu
    if added.is_empty() and removed.is_empty():
        sys.exit("metal_masks: no changed shape to draw")
    groups = (added + removed).sized(round(2.0 / dbu)).merged()
    window = max(groups.each(), key=lambda polygon: polygon.area()).bbox().enlarged(round(-1.0 / dbu))
    clip = db.Region(window)
    picture = Picture(dbu)
    background = picture.style("area", 0xffffff, 0x808080)
    picture.add(background, clip)
    for name, colour in (("M2", 0xe0e0e0), ("M3", 0xc8c8c8), ("M4", 0xb0b0b0)):
        picture.add(picture.style("kept " + name, colour), kept[name] & clip)
    picture.add(picture.style("removed", 0x2060d0), removed & clip)
    picture.add(picture.style("added", 0xd02020), added & clip)
    picture.save(path, (window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu), 1400)


def draw(layout, top, added, removed, path):
    """The die with the slices, and every changed shape grown by 0.4 um so
    that it shows: red where the fix adds metal or a via, blue where it takes
    some away, on any layer."""
    sys.path.insert(0, __import__("os").path.dirname(__file__))
    from layout_picture import Picture

    dbu = layout.dbu
    picture = Picture(dbu)
    die = top.bbox()
    outline = picture.style("die", 0xf4f4f4, 0x808080)
    blocks = picture.style("slices", 0xdde4ee, 0x8090a8)
    taken = picture.style("removed", 0x2060d0)
    given = picture.style("added", 0xd02020)
    picture.add(outline, db.Region(die))
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if not is_via(cell.name) and cell.bbox().width() * dbu > 20:
            picture.add(blocks, db.Region(inst.bbox()))
    grow = round(0.4 / dbu)
    picture.add(taken, removed.sized(grow).merged())
    picture.add(given, added.sized(grow).merged())
    picture.save(path, (die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu), 1200)


if __name__ == "__main__":
    main()
