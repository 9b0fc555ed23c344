#!/usr/bin/env python3
"""Worst setup and hold paths of each mode and corner"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_analysis as layout  # noqa: E402
from netlist import REPEATER  # noqa: E402

ROOT = layout.ROOT
PATHS = 5
CHECKS = {"setup": "max", "hold": "min"}
SRAM_CELL = re.compile(r"^sky130_sram_")
WORST = re.compile(r"^worst slack (max|min) (-?[\d.]+)\s*$", re.M)
HEADING = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)")
TWO_NUMBERS = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(\S.*?)\s*$")
ONE_NUMBER = re.compile(r"^\s+(-?[\d.]+)\s+(?:[v^]\s+)?(\S.*?)\s*$")
BORROWING = re.compile(r"^\S.*?\s+-?[\d.]+$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN = re.compile(r"^(\S+)/([^/\s]+) \((\S+)\)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
LATENCY = re.compile(r"^clock (network delay \((propagated|ideal)\)|source latency)$")
LIBRARY = re.compile(r"^library (setup|hold|recovery|removal) time$")
PASSED = {"clock uncertainty", "clock reconvergence pessimism", "time borrowed from endpoint", "max_delay",
          "min_delay"}
TERMS = (("cells", "cell delay"), ("wires", "wire delay"), ("sram", "SRAM arc"), ("clock", "clock skew"),
         ("port", "port budget"))


class ParseError(Exception):
    pass


def say(message):
    print(f"worst_paths: {message}", flush=True)


def new_path(start):
    return {"start": start, "end": None, "group": None, "type": None, "arrival": None, "required": None,
            "slack": None, "latency": [None, None], "cells": 0.0, "wires": 0.0, "sram": 0.0, "port": 0.0,
            "depth": 0, "repeaters": 0, "pins": [], "sums": [0.0, 0.0], "lines": [0, 0], "section": 0, "time": 0.0,
            "end_pin": None}


def add_point(path, delay, description):
    """Put one line with a delay into its term of the path"""
    section = path["section"]
    path["sums"][section] += delay
    path["lines"][section] += 1
    if EDGE.match(description) or description in PASSED:
        return
    if LATENCY.match(description):
        path["latency"][section] = (path["latency"][section] or 0.0) + delay
    elif description in ("input external delay", "output external delay"):
        path["port"] += abs(delay)
    elif LIBRARY.match(description):
        if path["end_pin"] and SRAM_CELL.match(path["end_pin"][2]):
            path["sram"] += abs(delay)
    elif section == 0 and PORT.match(description):
        name, direction = PORT.match(description).groups()
        if direction == "in":
            path["port"] += delay
        else:
            path["wires"] += delay
        path["pins"].append((name, None, None))
        path["end_pin"] = (name, None, "port")
    elif section == 0 and PIN.match(description):
        instance, pin, cell = PIN.match(description).groups()
        previous = path["pins"][-1][0] if path["pins"] else None
        path["pins"].append((instance, pin, cell))
        path["end_pin"] = (f"{instance}/{pin}", pin, cell)
        if len(path["pins"]) == 1 and instance == path["start"]:
            return
        if instance != previous:
            path["wires"] += delay
        elif SRAM_CELL.match(cell):
            path["sram"] += delay
        else:
            path["cells"] += delay
            if len(path["pins"]) > 2 or path["pins"][0][0] != path["start"]:
                path["depth"] += 1
                path["repeaters"] += bool(REPEATER.search(cell))
    else:
        raise ParseError(f"a line that cannot be read: '{description}'")


def finish_path(path, check):
    """Checks that every delay was counted, then sets the clock term and the
    dominant one"""
    for section, total in enumerate((path["arrival"], path["required"])):
        if total is None:
            raise ParseError(f"{path['start']}: no data {('arrival', 'required')[section]} time")
        tolerance = 0.0001 * (path["lines"][section] + 1)
        if abs(path["sums"][section] - total) > tolerance:
            raise ParseError(f"{path['start']}: the delays add up to {path['sums'][section]:.4f} ns, "
                             f"not {total:.4f} ns")
    if path["end_pin"] is None or path["group"] is None or path["type"] != CHECKS[check]:
        raise ParseError(f"{path['start']}: no end point, path group or {CHECKS[check]} path type")
    launch, capture = path["latency"]
    if launch is None or capture is None:
        path["clock"] = None
    else:
        path["clock"] = launch - capture if check == "setup" else capture - launch
    candidates = {key: path[key] or 0.0 for key, _ in TERMS}
    largest = max(candidates, key=candidates.get)
    path["dominant"] = dict(TERMS)[largest] if candidates[largest] > 0 else "none"
    return path


def parse_paths(text, check):
    """The paths of one report_checks listing"""
    paths = []
    path = None
    borrowing = False
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped.startswith("Delay") or stripped == "No paths found.":
            continue
        # A latch endpoint's path is followed by its time borrowing figures
        if path is None and stripped == "Time Borrowing Information" and paths:
            borrowing = True
            continue
        if borrowing and BORROWING.match(stripped):
            continue
        heading = HEADING.match(line)
        if heading:
            key, value = heading.groups()
            if key == "Startpoint":
                if path is not None:
                    raise ParseError(f"{path['start']}: no slack before the next path")
                path = new_path(value)
                borrowing = False
            elif path is None:
                raise ParseError(f"'{stripped}' ahead of any start point")
            else:
                path[{"Endpoint": "end", "Path Group": "group", "Path Type": "type"}[key]] = \
                    line.split(": ", 1)[1].strip() if key == "Path Group" else value
            continue
        if path is None:
            raise ParseError(f"'{stripped}' ahead of any start point")
        if stripped.startswith("(") and path["section"] == 0 and not path["pins"]:
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            paths.append(finish_path(path, check))
            path = None
            continue
        numbers = TWO_NUMBERS.match(line)
        if numbers:
            delay, time = float(numbers.group(1)), float(numbers.group(2))
            if abs(path["time"] + delay - time) > 0.00015:
                raise ParseError(f"{path['start']}: {time:.4f} ns does not follow {path['time']:.4f} ns "
                                 f"and {delay:.4f} ns")
            path["time"] = time
            add_point(path, delay, numbers.group(3))
            continue
        single = ONE_NUMBER.match(line)
        if not single:
            raise ParseError(f"a line that cannot be read: '{stripped}'")
        value, description = float(single.group(1)), single.group(2)
        # The closing sum repeats both times, the arrival with its sign
        # turned, and must agree with them
        if description == "data arrival time" and path["section"] == 0:
            path["arrival"] = value
            path["section"] = 1
            path["time"] = 0.0
        elif description == "data arrival time":
            if abs(value + path["arrival"]) > 0.0001:
                raise ParseError(f"{path['start']}: two data arrival times")
        elif description == "data required time":
            if path["required"] is not None and abs(value - path["required"]) > 0.0001:
                raise ParseError(f"{path['start']}: two data required times")
            path["required"] = value
        elif not (path["section"] == 1 and PIN.match(description)):
            raise ParseError(f"a line that cannot be read: '{stripped}'")
    if path is not None:
        raise ParseError(f"{path['start']}: the listing ends before its slack")
    return paths


def read_session(text, paths_wanted):
    """Worst paths of each check in one session's log. Returns the paths of
    each check and any faults."""
    faults = []
    worst = {side: float(value) for side, value in WORST.findall(text)}
    found = {}
    for check, side in CHECKS.items():
        section = re.search(rf"^worst_paths: {check} paths$(.*?)^worst_paths: end of {check} paths$", text,
                            re.M | re.S)
        if not section:
            faults.append(f"no {check} listing")
            continue
        try:
            paths = parse_paths(section.group(1), check)
        except ParseError as error:
            faults.append(f"{check}: {error}")
            continue
        if not paths:
            faults.append(f"no {check} paths")
            continue
        paths.sort(key=lambda path: path["slack"])
        found[check] = paths[:paths_wanted]
        if side not in worst:
            faults.append(f"no worst {check} slack")
        elif abs(worst[side] - paths[0]["slack"]) > 0.0005:
            faults.append(f"the worst {check} slack is {worst[side]:+.4f} ns, but the worst listed path has "
                          f"{paths[0]['slack']:+.4f} ns")
    return found, faults


def figure(value, signed=False):
    if value is None or (not signed and not value):
        return f"{'-':>7s}"
    return f"{value:+7.3f}" if signed else f"{value:7.3f}"


def table(mode, corner, check, paths):
    """Rows of one mode, corner and check"""
    heading = ["  slack", "group       ", "depth", "repeaters", "  cells", "  wires", "   SRAM", "  clock",
               "   port", "dominated by", "start point -> end point"]
    lines = [f"{mode} {corner} {check}: worst {paths[0]['slack']:+.3f} ns", "  " + " ".join(heading)]
    for path in paths:
        row = [f"{path['slack']:+7.3f}", f"{path['group']:12s}", f"{path['depth']:5d}", f"{path['repeaters']:9d}",
               figure(path["cells"]), figure(path["wires"]), figure(path["sram"]), figure(path["clock"], True),
               figure(path["port"]), f"{path['dominant']:12s}", f"{path['start']} -> {path['end_pin'][0]}"]
        lines.append("  " + " ".join(row))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--spef-dir", action="append", default=[],
                        help="take CORNER.spef from here if it is newer than the layout, else extract it "
                             "(default: sign-off's parasitics)")
    parser.add_argument("--corners", nargs="+", default=list(layout.CORNERS), choices=list(layout.CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(layout.PATH_MODES), choices=list(layout.PATH_MODES))
    parser.add_argument("--paths", type=int, default=PATHS, help="endpoints of each check")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/worst_paths"))
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    spef_dirs = args.spef_dir or [ROOT / "build/signoff/cell_scheduler/parasitics"]
    faults = [f"{path} is missing" for path in [args.def_file] + [layout.PATH_MODES[mode] for mode in args.modes]
              if not Path(path).is_file()]
    if faults:
        finish(faults, [], build_dir)
    spefs, faults = layout.parasitics(args.def_file, args.corners, spef_dirs, build_dir, say)

    rows = [f"layout {args.def_file}"] + [f"parasitics {spefs[corner]}" for corner in args.corners if corner in spefs]
    sessions = 0
    for mode in args.modes:
        for corner in args.corners:
            if corner not in spefs:
                continue
            log = build_dir / f"{mode}_{corner}.log"
            say(f"{mode} {corner}: timing the layout, log in {log}")
            status, text = layout.openroad(ROOT / "scripts/worst_paths.tcl", {
                "LEF_FILES": layout.LEF_FILES, "LIB_FILES": layout.lib_files(corner), "DEF_FILE": args.def_file,
                "SPEF_FILE": spefs[corner], "SDC_FILE": layout.PATH_MODES[mode], "SIGNOFF_MODE": mode,
                "PATHS": args.paths}, log)
            if status != 0:
                faults.append(f"{mode} {corner}: the timing session ended with exit code {status} (see {log})")
                continue
            found, more = read_session(text, args.paths)
            faults += [f"{mode} {corner}: {fault} (see {log})" for fault in more]
            sessions += 1
            for check in CHECKS:
                if check in found:
                    block = table(mode, corner, check, found[check])
                    for line in block:
                        say(line)
                    rows += [""] + block
    if sessions == 0:
        faults.append("no timing session ran")
    finish(faults, rows, build_dir)


def finish(faults, rows, build_dir):
    report = build_dir / "worst_paths.rpt"
    report.write_text("\n".join(rows + [""] + [f"fault: {fault}" for fault in faults]) + "\n")
    for fault in faults:
        say(f"  {fault}")
    say(f"table in {report}")
    say("done" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
