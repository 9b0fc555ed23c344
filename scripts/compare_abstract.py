#!/usr/bin/env python3
"""Abstract of a database against the released one"""

import argparse
import difflib
import re
import sys
from pathlib import Path

# Antenna figures follow each layout's wiring inside the block, so they are
# left out; size, pins, their shapes and the obstructions must be equal.
SKIPPED = re.compile(r"^\s*(#|ANTENNA)")


def geometry(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        if SKIPPED.match(line) or not line.strip():
            continue
        lines.append(" ".join(line.split()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the database")
    parser.add_argument("--reference", required=True, help="released abstract")
    args = parser.parse_args()

    for path in (args.lef, args.reference):
        if not Path(path).is_file():
            print(f"compare_abstract: {path} is missing")
            print("compare_abstract: FAIL")
            sys.exit(1)
    ours, theirs = geometry(args.lef), geometry(args.reference)
    if not any(line.startswith("MACRO ") for line in ours):
        print(f"compare_abstract: {args.lef} holds no macro")
        print("compare_abstract: FAIL")
        sys.exit(1)
    print(f"compare_abstract: {args.lef}: {len(ours)} lines of geometry, {args.reference}: {len(theirs)}")
    differences = [line for line in difflib.unified_diff(theirs, ours, "released", "database", n=0, lineterm="")
                   if not line.startswith("@@")]
    if differences:
        for line in differences[:20]:
            print(f"compare_abstract:   {line}")
        print(f"compare_abstract: FAIL ({sum(1 for l in differences if l[:1] in '+-') - 2} lines differ)")
        sys.exit(1)
    print("compare_abstract: PASS: size, pins, pin shapes and obstructions equal the released abstract")


if __name__ == "__main__":
    main()
