#!/usr/bin/env python3
"""Global routing overflow, from the router's log of the route stage"""

import argparse
import re
import sys
from pathlib import Path

# Each pass begins with its command. A pass over capacity ends with GRT-9010;
# one without overflow stores no congestion marker and says so in GRT-1279,
# and its report file then still holds the markers of an earlier pass, so the
# log and not the report tells the overflow.
PASS_START = re.compile(r"^global_route(?: -end_incremental| -congestion_report_file)", re.M)
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
CLEAR = re.compile(r"\[WARNING GRT-1279\]")
REPORT = re.compile(r"-congestion_report_file \S*?([\w.-]+\.rpt)")


def say(message):
    print(f"check_route_log: {message}", flush=True)


def passes(text):
    """Overflow of each global routing pass, in tracks, with its report name"""
    starts = [found.start() for found in PASS_START.finditer(text)] + [len(text)]
    result = []
    for begin, end in zip(starts, starts[1:]):
        part = text[begin:end]
        report = REPORT.search(part.splitlines()[0])
        name = report.group(1) if report else "pass"
        over = OVERFLOW.search(part)
        if over:
            result.append((name, int(over.group(2)), int(over.group(1))))
        elif CLEAR.search(part):
            result.append((name, 0, 0))
        else:
            result.append((name, None, None))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the route stage's global routing")
    args = parser.parse_args()

    if not Path(args.log).is_file():
        say(f"FAIL: {args.log} is missing")
        sys.exit(1)
    found = passes(Path(args.log).read_text())
    faults = []
    if not found:
        faults.append("no global routing pass in the log")
    for name, tracks, edges in found:
        if tracks is None:
            faults.append(f"{name}: no overflow figure in the log")
        else:
            say(f"{name}: {tracks} tracks over capacity on {edges} gcell edges")
    if found and found[-1][1]:
        faults.append(f"the last pass ({found[-1][0]}) ends with {found[-1][1]} tracks of overflow")
    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
