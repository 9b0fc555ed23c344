#!/usr/bin/env python3
"""Clock tree insertion, skew and slew of the final layout"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_analysis as layout  # noqa: E402
import spare_connections  # noqa: E402

ROOT = layout.ROOT
TREES = ["core", "lane0", "lane1", "lane2", "lane3", "reference"]
INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
ECO_INSERTION = 3.3
TREE_LINE = re.compile(r"^(\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", re.M)
CLOCK_PINS = re.compile(r"^clock_trees: (\d+) register and macro clock pins$", re.M)
BARE_NETS = re.compile(r"^clock_trees: (\d+) clock nets without parasitics$", re.M)
WORST_SLEW = re.compile(r"^clock_trees: worst clock slew ([\d.]+) ns at (\S+)$", re.M)
OVER_SLEW = re.compile(r"^clock_trees: (\d+) pins over the clock slew limit", re.M)
SLEW_FAULT = re.compile(r"^clock_trees: (slew .* over .*|no slew at .*|no parasitics on .*)$", re.M)


def say(message):
    print(f"check_clock_trees: {message}", flush=True)


def sdc_text(path, seen=None):
    """An SDC with the project's own files that it sources"""
    seen = seen or set()
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if path in seen:
        return ""
    seen.add(path)
    text = path.read_text()
    for sourced in re.findall(r"^\s*source\s+(\S+)", text, re.M):
        inner = Path(sourced) if Path(sourced).is_absolute() else ROOT / sourced
        if inner.is_file() and ROOT in inner.resolve().parents:
            text += "\n" + sdc_text(inner, seen)
    return text


def clock_slew_limit(path):
    """The clock path slew limit that an SDC sets, or None. A limit that
    cannot be read raises ValueError."""
    limits = []
    for line in sdc_text(path).splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            values = [word for word in line.split() if re.fullmatch(r"\d+(\.\d*)?|\.\d+", word)]
            if len(values) != 1:
                raise ValueError(f"cannot read the clock slew limit in '{line.strip()}'")
            limits.append(float(values[0]))
    return min(limits) if limits else None


def judge(mode, corner, text, log):
    faults = []
    trees = {found[0]: found for found in TREE_LINE.findall(text) if found[0] in TREES}
    for tree in TREES:
        if tree not in trees:
            faults.append(f"{mode} {corner}: no report for the {tree} tree (see {log})")
            continue
        _, sinks, low, mean, high, skew = trees[tree]
        sinks, high, skew = int(sinks), float(high), float(skew)
        margin = ECO_INSERTION - high
        say(f"{mode:10s} {corner}  {tree:9s} {sinks:5d} sinks  {float(low):6.3f} to {high:6.3f} ns  "
            f"skew {skew:5.3f} ns  margin to {ECO_INSERTION} ns {margin:+.3f}")
        if sinks == 0:
            faults.append(f"{mode} {corner}: the {tree} tree has no sinks")
        if high > INSERTION_LIMIT:
            faults.append(f"{mode} {corner}: {tree} insertion {high:.3f} ns, over {INSERTION_LIMIT} ns")
        if skew > SKEW_LIMIT:
            faults.append(f"{mode} {corner}: {tree} skew {skew:.3f} ns, over {SKEW_LIMIT} ns")

    clock_pins = CLOCK_PINS.search(text)
    counted = sum(int(trees[tree][1]) for tree in trees)
    if not clock_pins:
        faults.append(f"{mode} {corner}: no count of the clock pins (see {log})")
    elif int(clock_pins.group(1)) != counted:
        faults.append(f"{mode} {corner}: the trees hold {counted} sinks of {clock_pins.group(1)} clock pins")

    bare = BARE_NETS.search(text)
    if not bare:
        faults.append(f"{mode} {corner}: no parasitic annotation count (see {log})")
    elif int(bare.group(1)):
        faults.append(f"{mode} {corner}: {bare.group(1)} clock nets without parasitics")
    worst = WORST_SLEW.search(text)
    if not worst:
        faults.append(f"{mode} {corner}: no clock slew report (see {log})")
    else:
        say(f"{mode:10s} {corner}  worst clock slew {float(worst.group(1)):.3f} ns at {worst.group(2)}")
    over = OVER_SLEW.search(text)
    if over and int(over.group(1)):
        faults.append(f"{mode} {corner}: {over.group(1)} clock pins over the slew limit")
    faults += [f"{mode} {corner}: {line}" for line in SLEW_FAULT.findall(text)[:10]]
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--spef-dir", action="append", default=[],
                        help="take CORNER.spef from here if it is newer than the layout, else extract it")
    parser.add_argument("--corners", nargs="+", default=list(layout.CORNERS), choices=list(layout.CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(layout.MODES), choices=list(layout.MODES))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", help="constraints of a mode")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/signoff_scripts/clocks"))
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    sdcs = dict(layout.MODES)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        sdcs[mode] = Path(path)
    faults = [f"{path} is missing" for path in [args.def_file] + [sdcs[mode] for mode in args.modes]
              if not Path(path).is_file()]
    if faults:
        layout.finish(say, faults)

    # Count the spare flops that the fix uses among the registers
    used = []
    if args.connections:
        try:
            connections = spare_connections.read(args.connections)
        except spare_connections.ListError as error:
            layout.finish(say, error.problems)
        used = sorted(name for name in connections.pins if name.startswith("spare_"))
        say(f"{len(used)} spares in use by {args.connections}, the flops among them counted as registers: "
            f"{' '.join(used) or 'none'}")

    limits = {}
    for mode in args.modes:
        try:
            limits[mode] = clock_slew_limit(sdcs[mode])
        except ValueError as error:
            faults.append(f"{mode}: {error}")
            continue
        if limits[mode] is None:
            say(f"{mode}: {sdcs[mode]} sets no clock path slew limit, so clock slews are reported and not judged")
        else:
            say(f"{mode}: clock path slew limit {limits[mode]} ns from {sdcs[mode]}")

    database = build_dir / "final.odb"
    log = build_dir / "database.log"
    say(f"reading {args.def_file}, log in {log}")
    status, _ = layout.openroad(ROOT / "scripts/def_to_db.tcl",
                                {"LEF_FILES": layout.LEF_FILES, "DEF_FILE": args.def_file, "DB_FILE": database}, log)
    if status != 0:
        layout.finish(say, faults + [f"the layout could not be read (see {log})"])
    spefs, more = layout.parasitics(args.def_file, args.corners, args.spef_dir, build_dir, say)
    faults += more

    for corner in args.corners:
        if corner not in spefs:
            continue
        for mode in args.modes:
            if mode not in limits:
                continue
            env = {"LIB_FILES": layout.lib_files(corner), "DB_FILE": database, "SPEF_FILE": spefs[corner],
                   "SDC_FILE": sdcs[mode], "SIGNOFF_MODE": mode}
            if limits[mode] is not None:
                env["CLOCK_SLEW_LIMIT"] = limits[mode]
            if args.connections:
                env["USED_SPARES"] = used
            log = build_dir / f"{mode}_{corner}.log"
            status, text = layout.openroad(ROOT / "scripts/clock_trees.tcl", env, log)
            if status != 0:
                faults.append(f"{mode} {corner}: the timing session ended with exit code {status} (see {log})")
            faults += judge(mode, corner, text, log)
    layout.finish(say, faults)


if __name__ == "__main__":
    main()
