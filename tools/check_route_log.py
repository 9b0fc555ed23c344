#!/usr/bin/env python3
"""Global routing overflow, from the router's log of the route stage"""

import argparse
import re
import sys
from pathlib import Path

# In the flow's log each pass begins with its command. A pass over capacity
# ends with GRT-9010; one without overflow stores no congestion marker and
# says so in GRT-1279, and its report file then still holds the markers of an
# earlier pass, so the log and not the report tells the overflow. A script of
# the project's own echoes no command, so there each call ends at the
# router's run-time line, and the call that opens an incremental session on
# routes read from the database says what they carry in GRT-1276, or says
# nothing where they carry none.
PASS_START = re.compile(r"^global_route(?: -end_incremental| -congestion_report_file)", re.M)
CALL_END = re.compile(r"^\[INFO LPN-0001\] global_route: .*$", re.M)
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
CLEAR = re.compile(r"\[WARNING GRT-1279\]")
READ_IN = re.compile(r"\[WARNING GRT-1276\] The global routes already in memory overflow their gcell edges by (\d+) tracks")
# An incremental pass with no net to reroute prints nothing, and the flow
# goes on after it, so its routes are those of the pass before. A pass that
# the log ends in is a failed run.
# A full pass that ends without overflow may say so only in the last column
# of its final congestion table
FINAL_TOTAL = re.compile(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$",
                         re.M | re.S)
ROUTER_MESSAGE = re.compile(r"\[(?:INFO|WARNING|ERROR) GRT-\d+\]")
REPORT = re.compile(r"-congestion_report_file \S*?([\w.-]+\.rpt)")


def say(message):
    print(f"check_route_log: {message}", flush=True)


def parts(text):
    """The text of each pass, with its name"""
    starts = [found.start() for found in PASS_START.finditer(text)]
    if starts:
        starts.append(len(text))
        for begin, end in zip(starts, starts[1:]):
            part = text[begin:end]
            report = REPORT.search(part.splitlines()[0])
            yield (report.group(1) if report else "pass"), part
        return
    begin = 0
    number = 0
    for number, found in enumerate(CALL_END.finditer(text), 1):
        yield f"call {number}", text[begin:found.end()]
        begin = found.end()

    # The run-time line is left out of a call that takes under 0.1 s. Router
    # messages after the last one form a call of their own where the script
    # went on after them, and a cut-off run where the log ends in them.
    lines = text[begin:].splitlines(keepends=True)
    taken = 0
    if not number:
        # Skip the preamble ahead of a log's only call
        while taken < len(lines) and not ROUTER_MESSAGE.search(lines[taken]):
            taken += 1
        lines = lines[taken:]
        taken = 0
    while taken < len(lines) and (ROUTER_MESSAGE.search(lines[taken]) or lines[taken].startswith("wrote ")
                                  or not lines[taken].strip()):
        taken += 1
    chunk = "".join(lines[:taken])
    if ROUTER_MESSAGE.search(chunk) and taken < len(lines):
        yield f"call {number + 1}", chunk


def passes(text):
    """Overflow of each global routing pass, in tracks, with its report name"""
    result = []
    for name, part in parts(text):
        read_in = READ_IN.search(part)
        if read_in and not OVERFLOW.search(part) and not CLEAR.search(part):
            say(f"{name}: routes read from the database carry {read_in.group(1)} tracks of overflow")
            continue
        if name.startswith("call ") and not ROUTER_MESSAGE.search(part):
            say(f"{name}: opens a session on routes without overflow, or routes nothing")
            continue
        over = OVERFLOW.search(part)
        if over:
            result.append((name, int(over.group(2)), int(over.group(1))))
        elif CLEAR.search(part):
            result.append((name, 0, 0))
        elif FINAL_TOTAL.search(part):
            result.append((name, int(FINAL_TOTAL.search(part).group(1)), None))
        elif result and result[-1][1] is not None and "-end_incremental" in part.splitlines()[0] \
                and len(part.strip().splitlines()) > 1 and not ROUTER_MESSAGE.search(part):
            say(f"{name}: no net changed, so the routes of the pass before stand")
            result.append((name, result[-1][1], result[-1][2]))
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
            say(f"{name}: {tracks} tracks over capacity" + (f" on {edges} gcell edges" if edges is not None else ""))
    if found and found[-1][1]:
        faults.append(f"the last pass ({found[-1][0]}) ends with {found[-1][1]} tracks of overflow")
    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
