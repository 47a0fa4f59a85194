#!/usr/bin/env python3
"""What an ECO changed against the base layout, read from both DEF files."""

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD = re.compile(r"_ASAP7_75t_")
SIZE = re.compile(r"x\d+(p\d+)?[a-zA-Z]*(_ASAP7_75t_\w+)$")


def statements(lines, section):
    """The statements of a DEF section, each as one line of text."""
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            break
        text = line.strip()
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"die": None, "components": {}, "pins": {}, "nets": {}, "special": {}}
    for line in lines:
        if line.startswith("DIEAREA"):
            design["die"] = line.strip()
            break
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    for text in statements(lines, "PINS"):
        name = text.split()[1]
        # Shapes and places only: a port may change its net in a fix
        design["pins"][name] = re.sub(r"\+ NET \S+ ", "", text)
    for text in statements(lines, "NETS"):
        name = text.split()[1]
        head, _, routing = text.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        segments = sorted(part.strip() for part in re.split(r"\bNEW\b", routing))
        design["nets"][name] = (pins, "+ USE CLOCK" in head, tuple(segments))
    for text in statements(lines, "SPECIALNETS"):
        name = text.split()[1]
        _, _, routing = text.partition("+ ROUTED")
        design["special"][name] = sorted(part.strip() for part in re.split(r"\bNEW\b", routing))
    return design


def digest(special):
    text = "\n".join("%s %s" % (name, " ".join(shapes)) for name, shapes in sorted(special.items()))
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def family(master):
    return SIZE.sub(r"\2", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    args = parser.parse_args()

    base = read_def(args.base)
    eco = read_def(args.eco)
    errors = []

    # Cells, without fill and taps
    def logic(design):
        return {name: data for name, data in design["components"].items() if not PHYSICAL.match(data[0])}

    base_cells = logic(base)
    eco_cells = logic(eco)
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    remapped = []
    moved = []
    for name in sorted(set(base_cells) & set(eco_cells)):
        old, new = base_cells[name], eco_cells[name]
        if old[0] != new[0]:
            (resized if family(old[0]) == family(new[0]) else remapped).append(name)
        if old[1:] != new[1:]:
            moved.append(name)
    fill_base = {name for name, data in base["components"].items() if PHYSICAL.match(data[0])}
    fill_eco = {name for name, data in eco["components"].items() if PHYSICAL.match(data[0])}
    taps_base = {name: data for name, data in base["components"].items() if data[0].startswith("TAPCELL")}
    taps_eco = {name: data for name, data in eco["components"].items() if data[0].startswith("TAPCELL")}

    # Frozen parts
    if base["die"] != eco["die"]:
        errors.append("the outline changed: %s against %s" % (eco["die"], base["die"]))
    if base["pins"] != eco["pins"]:
        changed = sorted(name for name in set(base["pins"]) | set(eco["pins"])
                         if base["pins"].get(name) != eco["pins"].get(name))
        errors.append("%d pins changed, first %s" % (len(changed), changed[0]))
    if base["special"] != eco["special"]:
        changed = sorted(name for name in set(base["special"]) | set(eco["special"])
                         if base["special"].get(name) != eco["special"].get(name))
        errors.append("the shapes of the supply nets %s changed" % ", ".join(changed))
    if taps_base != taps_eco:
        errors.append("taps and end caps changed")
    for name, data in base_cells.items():
        if not STANDARD.search(data[0]) and eco_cells.get(name) != data:
            errors.append("macro %s changed or moved" % name)

    # Clock tree: the clock nets keep their pins, but for the clock pins of
    # new registers, and no cell on them changes or moves.
    added_set = set(added)
    clock_cells = set()
    for name, (pins, clock, _) in base["nets"].items():
        if not clock:
            continue
        if name not in eco["nets"]:
            errors.append("clock net %s is gone" % name)
            continue
        eco_pins = eco["nets"][name][0]
        lost = pins - eco_pins
        gained = {pin for pin in eco_pins - pins if not (pin[0] in added_set and pin[1] == "CLK")}
        if lost or gained:
            errors.append("clock net %s changed its pins: %s" % (name, sorted(lost | gained)[:4]))
        clock_cells |= {inst for inst, _ in pins if inst != "PIN"}
    for name, (pins, clock, _) in eco["nets"].items():
        if clock and name not in base["nets"]:
            errors.append("new clock net %s" % name)
    for name in sorted(clock_cells):
        if name in eco_cells and name in base_cells and eco_cells[name] != base_cells[name]:
            errors.append("cell %s of the clock network changed or moved" % name)
        if name not in eco_cells:
            errors.append("cell %s of the clock network is gone" % name)

    # Nets routed again
    rerouted = sorted(name for name in eco["nets"]
                      if name not in base["nets"] or eco["nets"][name][2] != base["nets"][name][2])
    gone = sorted(set(base["nets"]) - set(eco["nets"]))

    if len(added) > args.max_added:
        errors.append("%d cells added, over the limit of %d" % (len(added), args.max_added))
    if len(moved) > args.max_moved:
        errors.append("%d cells moved, over the limit of %d" % (len(moved), args.max_moved))

    rows = [
        ("cells in the base", len(base_cells)),
        ("cells in the ECO", len(eco_cells)),
        ("cells added", len(added)),
        ("cells removed", len(removed)),
        ("cells resized", len(resized)),
        ("cells remapped in place", len(remapped)),
        ("cells moved", len(moved)),
        ("nets routed again or new", len(rerouted)),
        ("nets removed", len(gone)),
        ("fill cells removed", len(fill_base - fill_eco)),
        ("fill cells added", len(fill_eco - fill_base)),
        ("supply shapes", "unchanged" if base["special"] == eco["special"] else "changed"),
        ("supply shapes, base", digest(base["special"])),
        ("supply shapes, ECO", digest(eco["special"])),
        ("pins", "unchanged" if base["pins"] == eco["pins"] else "changed"),
        ("outline", "unchanged" if base["die"] == eco["die"] else "changed"),
    ]
    with open(args.report, "w") as report:
        for label, value in rows:
            report.write("%-26s %s\n" % (label, value))
        for title, names in (("added", added), ("removed", removed), ("resized", resized),
                             ("remapped", remapped), ("moved", moved)):
            for name in names:
                old = base_cells.get(name, ("-",))[0]
                new = eco_cells.get(name, ("-",))[0]
                report.write("%s %s %s %s\n" % (title, name, old, new))
        for error in errors:
            report.write("error: %s\n" % error)
    for label, value in rows:
        print("%-26s %s" % (label, value))
    for error in errors:
        print("eco_compare: error: " + error, file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
