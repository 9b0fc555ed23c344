#!/usr/bin/env python3
"""Observe registers of the SRAM test points in a synthesized netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OBSERVE = re.compile(r"^(u_lane\[\d+\]\.u_(?:state|param)_ram)\.u_test_points\.observe\[(\d+)\]$")


def say(message):
    print(f"test_point_registers: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="flat register record of the synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of observe registers")
    args = parser.parse_args()

    # Read the record
    kept, lost = {}, []
    for line in Path(args.registers).read_text().splitlines():
        if line.startswith("#"):
            continue
        source, fate, instance, *_ = line.split("\t")
        if not OBSERVE.match(source):
            continue
        if fate == "kept" and instance != "-":
            kept[source] = instance
        else:
            lost.append(f"{source} {fate}")

    # Find each kept register among the netlist's instances
    netlist = Path(args.netlist).read_text()
    missing = [instance for instance in kept.values() if f"\\{instance} " not in netlist]

    wrappers = Counter(OBSERVE.match(source).group(1) for source in kept)
    for wrapper, count in sorted(wrappers.items()):
        say(f"{wrapper}: {count} observe registers")

    faults = [f"{entry}, not kept" for entry in lost]
    faults += [f"{instance} is not in {args.netlist}" for instance in missing]
    if len(kept) != args.expect:
        faults.append(f"{len(kept)} observe registers kept, {args.expect} expected")
    for fault in faults:
        say(f"  {fault}")
    say(f"PASS: {len(kept)} observe registers kept" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
