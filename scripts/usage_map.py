#!/usr/bin/env python3
"""Routing usage map from the global router's gcell grid"""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

# Share of a gcell edge's tracks in use, by colour
BANDS = ((0.0, (255, 255, 255)), (0.6, (255, 240, 150)), (0.9, (255, 160, 60)), (0.999, (220, 0, 0)),
         (1.0001, (90, 0, 90)))
BLOCKED = (170, 170, 170)


def read_grid(path):
    layers = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            try:
                cells = [tuple(int(v) for v in field.split("/")) for field in fields[2:]]
                layers.setdefault(fields[0], {})[int(fields[1])] = cells
            except (ValueError, IndexError):
                sys.exit(f"usage_map: {path}:{number}: cannot read the line")
    return layers


def share(layers, names):
    usage = capacity = 0
    for name in names:
        if name not in layers:
            sys.exit(f"usage_map: no {name} in the grid file")
        rows = [layers[name][row] for row in sorted(layers[name])]
        usage = usage + np.array([[u for u, _ in row] for row in rows], float)
        capacity = capacity + np.array([[c for _, c in row] for row in rows], float)
    return np.where(capacity > 0, usage / np.maximum(capacity, 1), 0), capacity


def picture(ratio, capacity):
    image = np.zeros(ratio.shape + (3,), np.uint8)
    for low, colour in BANDS:
        image[ratio >= low] = colour
    image[capacity == 0] = BLOCKED
    return image[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid", help="usage file that scripts/channel_usage.tcl writes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layers = read_grid(args.grid)
    vertical = picture(*share(layers, ("met2", "met4")))
    horizontal = picture(*share(layers, ("met1", "met3")))
    gap = np.zeros((vertical.shape[0], 4, 3), np.uint8)
    image = np.concatenate([vertical, gap, horizontal], axis=1)
    with tempfile.TemporaryDirectory() as work:
        raw = Path(work) / "map.ppm"
        raw.write_bytes(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]) + image.tobytes())
        subprocess.run(["convert", str(raw), "-scale", "200%", args.output], check=True)
    print(f"usage_map: vertical (met2 and met4) left, horizontal (met1 and met3) right, wrote {args.output}")


if __name__ == "__main__":
    main()
