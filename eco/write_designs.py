#!/usr/bin/env python3
"""Design descriptions of the ECO revision, on the patched copy's sources."""

import argparse
import json
import os
import sys


def in_copy(path, source):
    copied = os.path.join(source, path)
    if not os.path.isfile(copied):
        sys.exit(f"write_designs: {copied} is not in the patched copy")
    return copied


def rewrite(description, source):
    description["files"] = [in_copy(path, source) for path in description["files"]]
    bench = description["bench"]
    bench["files"] = [in_copy(path, source) for path in bench["files"]]
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the patched copy")
    parser.add_argument("designs", nargs="+", help="design descriptions of the base revision")
    args = parser.parse_args()

    # The bench's data, the specification, the model and the flow settings
    # stay at the checkout, since no ECO patch changes them.
    for design in args.designs:
        with open(design) as base:
            description = rewrite(json.load(base), args.source)
        target = os.path.join(args.source, design)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        with open(target, "w") as written:
            json.dump(description, written, indent=1)
            written.write("\n")
        print(f"wrote {target}")


if __name__ == "__main__":
    main()
