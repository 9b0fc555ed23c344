#!/usr/bin/env python3
"""MBIST registers in a synthesized netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Each register's unit: a lane's sequencer, an SRAM's comparator or the
# decoder's control
UNITS = [
    re.compile(r"^(u_lane\[\d+\]\.u_mbist_sequencer)\."),
    re.compile(r"^(u_lane\[\d+\]\.u_(?:state|param)_ram\.u_comparator)\.fail$"),
    re.compile(r"^(u_decoder\.u_mbist_control)\.run$"),
]


def say(message):
    print(f"mbist_registers: {message}", flush=True)


def unit_of(source):
    for pattern in UNITS:
        match = pattern.match(source)
        if match:
            return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="flat register record of the synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of MBIST register bits")
    args = parser.parse_args()

    # Read the record
    kept, lost = {}, []
    for line in Path(args.registers).read_text().splitlines():
        if line.startswith("#"):
            continue
        source, fate, instance, *_ = line.split("\t")
        if unit_of(source) is None:
            continue
        if fate == "kept" and instance != "-":
            kept[source] = instance
        else:
            lost.append(f"{source} {fate}")

    # Find each kept register among the netlist's instances
    netlist = Path(args.netlist).read_text()
    missing = [instance for instance in kept.values() if f"\\{instance} " not in netlist]

    units = Counter(unit_of(source) for source in kept)
    for unit, count in sorted(units.items()):
        say(f"{unit}: {count} registers")

    faults = [f"{entry}, not kept" for entry in lost]
    faults += [f"{instance} is not in {args.netlist}" for instance in missing]
    if len(kept) != args.expect:
        faults.append(f"{len(kept)} MBIST registers kept, {args.expect} expected")
    for fault in faults:
        say(f"  {fault}")
    say(f"PASS: {len(kept)} MBIST registers kept" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
