#!/usr/bin/env python3
"""Layer taken out of an abstract LEF's obstructions"""

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"open_lef_layer: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("layer")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        say(f"{args.lef} has no OBS section")
        sys.exit(1)

    # A layer's group runs from its LAYER line to the next one or to END
    body = obstruction.group(1)
    group = re.compile(r"^\s*LAYER\s+" + re.escape(args.layer) + r"\s*;\s*\n(?:\s*RECT\s[^;]*;\s*\n)*", re.M)
    body, count = group.subn("", body)
    if count != 1:
        say(f"{args.layer} has {count} obstruction groups in {args.lef}, not one")
        sys.exit(1)

    Path(args.output).write_text(text[:obstruction.start(1)] + body + text[obstruction.end(1):])
    say(f"wrote {args.output} with {args.layer} open")


if __name__ == "__main__":
    main()
