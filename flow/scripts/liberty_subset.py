#!/usr/bin/env python3
"""Run-time copies of Liberty files that keep only the named cells."""

import argparse
import gzip
import os
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def cell_groups(text):
    """Header, cell groups by name, and the text after the last group."""
    opening = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', re.M)
    matches = list(opening.finditer(text))
    if not matches:
        return text, {}, ""
    header = text[:matches[0].start()]
    groups = {}
    end = matches[0].start()
    for match in matches:
        depth = 0
        position = match.end() - 1
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        groups[match.group(1)] = text[match.start():position + 1]
        end = position + 1
    return header, groups, text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    found = set()
    for path in args.liberty:
        with open_text(path) as handle:
            text = handle.read()
        header, groups, tail = cell_groups(text)
        kept = [name for name in args.cells if name in groups]
        if not kept:
            continue
        found.update(kept)
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(args.out, name), "w") as copy:
            copy.write(header)
            for cell in kept:
                copy.write(groups[cell] + "\n")
            copy.write(tail if tail.strip() else "}\n")
        print("%s: %s" % (name, " ".join(kept)))

    missing = sorted(set(args.cells) - found)
    if missing:
        sys.exit("liberty_subset: no Liberty has %s" % " ".join(missing))


if __name__ == "__main__":
    main()
