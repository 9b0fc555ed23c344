#!/usr/bin/env python3
"""Cells by type of the MBIST modules' gate netlists"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "LO", "HI"}

# Macro inputs that each collar selects, with the ones it passes through
COLLAR_PINS = {
    "sram_collar_state": (["csb0", "web0", "csb1"] + [f"addr0[{b}]" for b in range(8)]
                          + [f"din0[{b}]" for b in range(32)] + [f"addr1[{b}]" for b in range(8)], []),
    "sram_collar_param": (["csb0", "csb1"] + [f"addr0[{b}]" for b in range(8)]
                          + [f"din0[{b}]" for b in range(32)] + [f"addr1[{b}]" for b in range(8)], ["web0"]),
}


def say(message):
    print(f"count_mbist_cells: {message}", flush=True)


def read_banned(path):
    if not path:
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def read_registers(path):
    """Register bits of the synthesis record: kept ones with their cell
    instance, and the others"""
    kept, lost = {}, []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance, *_ = line.split("\t")
        if fate == "kept" and instance != "-":
            kept[source] = instance
        else:
            lost.append(f"{source} {fate}")
    return kept, lost


def collar_faults(variant, text, instances):
    """Each selected macro input has one cell of its own that reads both the
    functional input and the select; the others are assignments"""
    selected, passed = COLLAR_PINS[variant]
    drivers = {}
    for cell, name, body in instances:
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name, pins)
    assigns = dict(ASSIGN.findall(text))
    faults = []
    for pin in selected:
        driver = drivers.get(f"macro_{pin}")
        if driver is None:
            faults.append(f"{variant}: no cell drives macro_{pin}")
            continue
        cell, name, pins = driver
        if pin not in pins.values():
            faults.append(f"{variant}: {name} ({cell}) drives macro_{pin} but does not read {pin}")
    for pin in passed:
        if assigns.get(f"macro_{pin}") != pin:
            faults.append(f"{variant}: macro_{pin} is not {pin}")
    cells = {drivers[f"macro_{pin}"][1] for pin in selected if f"macro_{pin}" in drivers}
    if len(cells) != len(selected):
        faults.append(f"{variant}: {len(selected)} selected pins, driven by {len(cells)} cells")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="VARIANT=PATH")
    parser.add_argument("--registers", action="append", default=[], metavar="VARIANT=COUNT",
                        help="register bits that the variant must keep")
    parser.add_argument("--registers-dir", required=True, help="folder of the synthesis' register records")
    parser.add_argument("--banned", help="cells that the kit update bars")
    args = parser.parse_args()

    banned = read_banned(args.banned)
    expected = {variant: int(count) for variant, count in (entry.split("=") for entry in args.registers)}
    netlists = dict(entry.split("=", 1) for entry in args.netlist)
    faults, counts = [], {}
    for variant, path in netlists.items():
        text = Path(path).read_text()
        if not re.search(rf"^module {re.escape(variant)}\(", text, re.M):
            faults.append(f"{path}: no module {variant}")
        instances = INSTANCE.findall(text)
        counts[variant] = Counter(cell.split("__")[-1] for cell, _, _ in instances)
        names = {name.lstrip("\\") for _, name, _ in instances}

        # Registers under their RTL names
        kept, lost = read_registers(Path(args.registers_dir) / f"registers_{variant}.tsv")
        faults += [f"{variant}: {entry}, not kept" for entry in lost]
        faults += [f"{variant}: {instance} is not in {path}" for instance in kept.values() if instance not in names]
        faults += [f"{variant}: {source} is kept as {instance}" for source, instance in kept.items()
                   if not instance.startswith(source)]
        if variant in expected and len(kept) != expected[variant]:
            faults.append(f"{variant}: {len(kept)} registers kept, {expected[variant]} expected")
        say(f"{variant}: {len(instances)} cells, {len(kept)} registers")

        if variant in COLLAR_PINS:
            faults += collar_faults(variant, text, instances)
        for cell, name, _ in instances:
            if cell in banned:
                faults.append(f"{variant}: {name} is a {cell}, which the kit update bars")

    # Table by type, one column a variant
    variants = list(netlists)
    kinds = sorted(set().union(*counts.values()))
    width = max(len(variant) for variant in variants) + 2
    say(f"  {'cell type':<16}" + "".join(f"{variant:>{width}}" for variant in variants))
    for kind in kinds:
        say(f"  {kind:<16}" + "".join(f"{counts[variant].get(kind, 0):>{width}}" for variant in variants))
    say(f"  {'total':<16}" + "".join(f"{sum(counts[variant].values()):>{width}}" for variant in variants))

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
