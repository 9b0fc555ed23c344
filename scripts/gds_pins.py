#!/usr/bin/env python3
"""Pin shapes of a block's GDS on the drawing datatype"""

import argparse
import sys

import klayout.db as db

PIN = 16
DRAWING = 20


def say(message):
    print(f"gds_pins: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    say(f"read {args.gds}, top cell {top.name}")

    # Copy the top cell's pins only; the cells and SRAMs inside keep their own
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN or top.shapes(index).is_empty():
            continue
        drawing = layout.layer(info.layer, DRAWING)
        count = top.shapes(index).size()
        top.shapes(drawing).insert(top.shapes(index))
        say(f"  {info.layer}/{PIN} to {info.layer}/{DRAWING}: {count} shapes")
        copied += count

    if not copied:
        say("no pin shapes in the top cell")
        sys.exit(1)
    layout.write(args.output)
    say(f"wrote {args.output} with {copied} pin shapes copied")


if __name__ == "__main__":
    main()
