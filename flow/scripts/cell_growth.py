#!/usr/bin/env python3
"""Cells that layout added to a synthesized netlist, by the step that named them."""

import argparse
import collections
import os
import re
import sys

# Instance name prefixes of the layout steps
STEPS = [
    ("hold repair", r"hold\d+$"),
    ("setup repair, rebuffering", r"rebuffer\d+$"),
    ("setup repair, split loads", r"split\d+$"),
    ("setup repair, logic remapped", r"remap\d+$"),
    ("slew and load buffering", r"load_slew\d+$"),
    ("long-wire buffering", r"max_length\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan port buffers", r"scan_(in|out)_\d+_buffer$"),
    ("clock tree", r"clkbuf_.*|clkload\d+$|.*_clock_buffer$|.*_clock_delay_\d+$"),
    ("tie cells", r".*_\d+$"),
]
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP|TAP|PHY_EDGE|ENDCAP)", re.I)
SPARE = re.compile(r"^spare_")

# Cell sizes come from the LEFs that the build exports for synthesis, which
# hold the masters of every spare cell.
DEFAULT_LEFS = os.environ.get("SYNTH_LEFS", "").split()


def instances(path):
    """Instance name and cell of every standard cell in a flat netlist."""
    text = open(path).read()
    found = {}
    for cell, name in re.findall(r"^\s*([A-Za-z]\w*ASAP7\w*)\s+(\\?\S+)\s*\(", text, re.M):
        found[name.lstrip("\\")] = cell
    return found


def spare_cells(found, lefs):
    """Count and area in um2 of the spare cells among a netlist's instances."""
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    cells = [cell for name, cell in found.items() if SPARE.match(name)]
    unknown = sorted({cell for cell in cells if cell not in sizes})
    if unknown:
        raise SystemExit(f"no size in the LEFs ({' '.join(lefs) or 'none given'}) for the spare cells' "
                         f"masters {', '.join(unknown)}")
    return len(cells), sum(sizes[cell] for cell in cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("routed")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS, help="cell LEFs, for the spare cells' area")
    args = parser.parse_args()

    before = instances(args.synthesized)
    after = instances(args.routed)
    added = {name: cell for name, cell in after.items()
             if name not in before and not SKIP.match(cell) and not SPARE.match(name)}
    spares, spare_area = spare_cells(after, args.lef)
    removed = [name for name in before if name not in after]

    counts = collections.Counter()
    for name, cell in added.items():
        step = next((label for label, pattern in STEPS if re.fullmatch(pattern, name)), None)
        if step == "tie cells" and not cell.startswith("TIE"):
            step = None
        counts[step or "other"] += 1

    print(f"synthesized {len(before):,} cells, routed {len(after):,} without taps and fill")
    print(f"added {len(added):,}, removed {len(removed):,} (buffers taken out by repair, merged logic)")
    print(f"spare cells {spares:,}, {spare_area:.3f} um2, placed by the flow and not counted as added")
    for label, count in counts.most_common():
        print(f"{count:8,}  {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
