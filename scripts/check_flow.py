#!/usr/bin/env python3
"""Flow checks after global placement."""

import re
import sys
from pathlib import Path

EXPECTED_MACROS = 8
COUNTS = {
    "unconstrained_endpoints": "unconstrained endpoints",
    "illegal_macros": "illegal macros",
    "unconnected_supply_pins": "unconnected supply pins",
    "broken_supply_nets": "supply nets with open shapes",
    "name_clashes": "nets named like an instance",
}
DETAILS = ("unconstrained ", "illegal_macro ", "unconnected_supply ", "broken_supply ", "name_clash ")
UNMATCHED = re.compile(r"WARNING.*(not found|does nothing|matches nothing|no objects)", re.I)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_flow.py CHECK_REPORT FLOW_LOG...")
    report = Path(sys.argv[1])
    logs = [Path(name) for name in sys.argv[2:]]
    faults = []

    print(f"check_flow: reading {report}")
    text = report.read_text()
    counts = {key: int(value) for key, value in re.findall(r"^count (\w+) (\d+)$", text, re.M)}
    for key, label in COUNTS.items():
        if key not in counts:
            faults.append(f"{label}: not in the report, so the check did not run")
        elif counts[key]:
            faults.append(f"{label}: {counts[key]}")
        else:
            print(f"check_flow: no {label}")
    if counts.get("macros") != EXPECTED_MACROS:
        faults.append(f"{counts.get('macros', 'no')} macros placed, {EXPECTED_MACROS} expected")
    for line in text.splitlines():
        if line.startswith(DETAILS):
            print(f"  {line}")

    # Constraints that match nothing, in the checks' own reading and in the flow's
    missing = [path for path in logs if not path.is_file()]
    for path in missing:
        faults.append(f"{path}: no such log, so its constraints were not checked")
    for path in [report] + [path for path in logs if path.is_file()]:
        for line in path.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                faults.append(f"{path.name}: {line.strip()}")
    print(f"check_flow: read {len(logs)} flow logs for constraints that match nothing")

    for fault in faults:
        print(f"check_flow: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_flow: PASS")


if __name__ == "__main__":
    main()
