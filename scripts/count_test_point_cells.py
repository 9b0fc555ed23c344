#!/usr/bin/env python3
"""Cells by type of the SRAM test points' gate netlists"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", re.M)
TAPS = re.compile(r"^\s*input\s+\[(\d+):0\]\s+taps\s*;", re.M)
REGISTER = re.compile(r"^\\?observe\[(\d+)\]")


def say(message):
    print(f"count_test_point_cells: {message}", flush=True)


def read_banned(path):
    if not path:
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--banned", help="cells that the kit update bars")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    faults, counts, widths = [], {}, {}
    for path in args.netlist:
        text = Path(path).read_text()
        taps = TAPS.search(text)
        if not taps:
            sys.exit(f"count_test_point_cells: {path} has no taps input")
        width = int(taps.group(1)) + 1
        groups = (width + 7) // 8
        instances = INSTANCE.findall(text)
        kinds = Counter(cell.split("__")[-1] for cell, _ in instances)
        registers = sorted(int(found.group(1)) for _, name in instances if (found := REGISTER.match(name)))
        widths[path], counts[path] = width, kinds

        # Hold the counts to the structure: a gate a tap, an XOR tree a group
        gates = sum(count for kind, count in kinds.items() if kind.startswith("and2"))
        trees = sum(count for kind, count in kinds.items() if re.match(r"x(n)?or2_", kind))
        if registers != list(range(groups)):
            faults.append(f"{path}: observe registers {registers}, 0 to {groups - 1} expected")
        if gates != width:
            faults.append(f"{path}: {gates} AND gates for {width} taps")
        if trees != width - groups:
            faults.append(f"{path}: {trees} two-input XOR and XNOR cells, {width - groups} expected")
        for cell, _ in instances:
            if cell in banned:
                faults.append(f"{path}: {cell} is barred by the kit update")

    # Table by type, one column a width
    kinds = sorted(set().union(*counts.values()))
    say("cell type" + "".join(f"{widths[path]:>8}" for path in args.netlist))
    for kind in kinds:
        say(f"  {kind:<16}" + "".join(f"{counts[path].get(kind, 0):>8}" for path in args.netlist))
    say("  total           " + "".join(f"{sum(counts[path].values()):>8}" for path in args.netlist))

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
