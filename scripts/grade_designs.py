#!/usr/bin/env python3
"""Design descriptions of the 935 MHz speed grade.

Each grade's design description sets the clock that the sign-off bench and
power run take, so that each grade's power and drop are taken at its own
clock. The 935 MHz descriptions are those of 850 MHz with the core clock's
period changed; this script writes them (design_935.json and
designs/cre_slice_935.json), and `make designs-check` holds the committed
files to what it writes.
"""

import argparse
import json

GRADES = {"935": 1.069}
DESIGNS = {"design.json": "design_935.json", "designs/cre_slice.json": "designs/cre_slice_935.json"}


def graded(description, period_ns):
    clocks = description["clocks"]
    if [clock["port"] for clock in clocks] != ["clk"]:
        raise SystemExit("grade_designs: expected one clock, clk, in each design description")
    for clock in clocks:
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
    return description


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", default="935", choices=sorted(GRADES))
    args = parser.parse_args()
    for source, target in DESIGNS.items():
        with open(source) as handle:
            description = graded(json.load(handle), GRADES[args.grade])
        with open(target, "w") as handle:
            json.dump(description, handle, indent=1)
            handle.write("\n")
        print(f"wrote {target}")


if __name__ == "__main__":
    main()
