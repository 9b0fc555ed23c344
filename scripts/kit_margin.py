#!/usr/bin/env python3
"""Timing margin of the final layout under the kit update's RC"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock_trees as clock_trees  # noqa: E402
import layout_analysis as layout  # noqa: E402

ROOT = layout.ROOT
SLOW_CORNER = "ss_100C_1v60"
SETUP_TARGET = 0.4
INSERTION_TARGET = clock_trees.ECO_INSERTION
SLACK = re.compile(r"^kit_margin: (setup|hold) worst slack (-?[\d.]+) ns from (\S+) to (\S+)$", re.M)
TREE_CLOCK = re.compile(r"^kit_margin: tree (\w+) clock (\S+)$", re.M)
VARIANTS = ["kit", "updated"]


def say(message):
    print(f"kit_margin: {message}", flush=True)


def rules_file(folder, corner):
    return Path(folder) / f"rules.openrcx.sky130A.{layout.CORNERS[corner]}.calibre"


def updated_parasitics(def_file, corners, rules_dir, build_dir):
    """SPEF of each corner extracted with the updated rules, kept from an
    earlier run while it is newer than the layout and the rules"""
    files = {}
    faults = []
    for corner in corners:
        rules = rules_file(rules_dir, corner)
        spef = build_dir / f"{corner}.spef"
        newest = max(Path(def_file).stat().st_mtime, rules.stat().st_mtime)
        if spef.is_file() and spef.stat().st_mtime >= newest:
            say(f"taking {corner} parasitics under the updated rules from {spef}")
            files[corner] = spef
            continue
        log = build_dir / f"extract_{corner}.log"
        say(f"extracting {corner} parasitics with {rules}, log in {log}")
        status, _ = layout.openroad(ROOT / "scripts/extract_parasitics.tcl", {
            "LEF_FILES": layout.LEF_FILES, "DEF_FILE": def_file, "CORNER": corner, "RC_RULES": rules,
            "SPEF_FILE": spef}, log)
        if status != 0 or not spef.is_file():
            faults.append(f"extraction at {corner} with the updated rules failed (see {log})")
        else:
            files[corner] = spef
    return files, faults


def read_figures(mode, corner, variant, text, log):
    """Slack, insertion, skew and clock slew of one session, and the sections
    that it lacks"""
    where = f"{mode} {corner} {variant}"
    figures = {}
    faults = []
    slacks = {found[0]: found for found in SLACK.findall(text)}
    for check in ("setup", "hold"):
        if check not in slacks:
            faults.append(f"{where}: no {check} slack (see {log})")
        else:
            figures[f"{check} slack"] = float(slacks[check][1])
            figures[f"{check} path"] = f"{slacks[check][2]} to {slacks[check][3]}"
    clocks = dict(TREE_CLOCK.findall(text))
    trees = {found[0]: found for found in clock_trees.TREE_LINE.findall(text) if found[0] in clock_trees.TREES}
    for tree in clock_trees.TREES:
        if tree not in trees or int(trees[tree][1]) == 0:
            faults.append(f"{where}: no report for the {tree} tree (see {log})")
            continue
        if tree not in clocks:
            faults.append(f"{where}: no clock for the {tree} tree (see {log})")
            continue
        figures[f"insertion {clocks[tree]} {tree}"] = float(trees[tree][4])
        figures[f"skew {tree}"] = float(trees[tree][5])
    for clock in sorted(set(clocks.values())):
        inserted = [value for name, value in figures.items() if name.startswith(f"insertion {clock} ")]
        if inserted:
            figures[f"insertion {clock}"] = max(inserted)
    slew = clock_trees.WORST_SLEW.search(text)
    if not slew:
        faults.append(f"{where}: no clock slew report (see {log})")
    else:
        figures["worst clock slew"] = float(slew.group(1))
    return figures, faults


def loss(name, kit, updated):
    """How much worse the updated figure is, positive when worse"""
    return kit - updated if name.endswith("slack") else updated - kit


def table(results, modes, corners):
    lines = [f"{'mode':10s} {'corner':13s} {'figure':34s} {'kit':>8s} {'updated':>8s} {'loss':>7s}"]
    for mode in modes:
        for corner in corners:
            kit, updated = results.get((mode, corner, "kit")), results.get((mode, corner, "updated"))
            if not kit or not updated:
                continue
            for name in kit:
                if name.endswith("path") or name not in updated:
                    continue
                label = f"{name} (ns)"
                lines.append(f"{mode:10s} {corner:13s} {label:34s} {kit[name]:8.3f} {updated[name]:8.3f} "
                             f"{loss(name, kit[name], updated[name]):+7.3f}")
            for check in ("setup", "hold"):
                if f"{check} path" in updated:
                    lines.append(f"{mode:10s} {corner:13s} worst {check} path, updated: {updated[f'{check} path']}")
    return lines


def targets(results, modes, corners):
    """The ECO's targets under the updated RC: each with its figure, margin
    and whether it is met"""
    checked = []
    for mode in modes:
        for corner in corners:
            updated = results.get((mode, corner, "updated"))
            if not updated:
                continue
            if corner == SLOW_CORNER and "setup slack" in updated:
                value = updated["setup slack"]
                checked.append((f"{mode} {corner} setup slack at least {SETUP_TARGET} ns", value,
                                value - SETUP_TARGET))
            insertions = {name: value for name, value in updated.items()
                          if name.startswith("insertion ") and len(name.split()) == 3}
            if insertions:
                name, value = max(insertions.items(), key=lambda item: item[1])
                checked.append((f"{mode} {corner} {name} at most {INSERTION_TARGET} ns", value,
                                INSERTION_TARGET - value))
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--rules-dir", default=str(ROOT / "build/kit_update/rules"),
                        help="the updated rules, as make kit-update writes them")
    parser.add_argument("--kit-spef-dir", action="append", default=[],
                        help="take the kit's CORNER.spef from here if it is newer than the layout, else extract it")
    parser.add_argument("--corners", nargs="+", default=list(layout.CORNERS), choices=list(layout.CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(layout.MODES), choices=list(layout.MODES))
    parser.add_argument("--build-dir", default=str(ROOT / "build/kit_update/margin"))
    parser.add_argument("--judge", action="store_true", help="fail on a missed target as well")
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    for folder in VARIANTS:
        (build_dir / folder).mkdir(parents=True, exist_ok=True)
    needed = [Path(args.def_file)] + [rules_file(args.rules_dir, corner) for corner in args.corners] + \
        [layout.MODES[mode] for mode in args.modes] + layout.LEF_FILES
    faults = [f"{path} is missing" for path in needed if not Path(path).is_file()]
    if faults:
        finish(faults, [])

    database = build_dir / "final.odb"
    log = build_dir / "database.log"
    say(f"reading {args.def_file}, log in {log}")
    status, _ = layout.openroad(ROOT / "scripts/def_to_db.tcl",
                                {"LEF_FILES": layout.LEF_FILES, "DEF_FILE": args.def_file, "DB_FILE": database}, log)
    if status != 0:
        finish([f"the layout could not be read (see {log})"], [])

    spefs = {}
    spefs["kit"], more = layout.parasitics(args.def_file, args.corners, args.kit_spef_dir + [build_dir / "kit"],
                                           build_dir / "kit", say)
    faults += more
    spefs["updated"], more = updated_parasitics(args.def_file, args.corners, args.rules_dir, build_dir / "updated")
    faults += more

    results = {}
    for corner in args.corners:
        for mode in args.modes:
            for variant in VARIANTS:
                if corner not in spefs[variant]:
                    continue
                log = build_dir / variant / f"{mode}_{corner}.log"
                say(f"timing {mode} at {corner} with the {variant} parasitics, log in {log}")
                status, text = layout.openroad(ROOT / "scripts/kit_margin.tcl", {
                    "LIB_FILES": layout.lib_files(corner), "DB_FILE": database, "SPEF_FILE": spefs[variant][corner],
                    "SDC_FILE": layout.MODES[mode], "SIGNOFF_MODE": mode}, log)
                if status != 0:
                    faults.append(f"{mode} {corner} {variant}: the timing session ended with exit code {status}"
                                  f" (see {log})")
                figures, more = read_figures(mode, corner, variant, text, log)
                faults += more
                results[(mode, corner, variant)] = figures

    lines = [f"Layout {args.def_file}", f"Updated rules {args.rules_dir}", ""]
    lines += table(results, args.modes, args.corners)
    lines += ["", "Targets under the updated RC"]
    missed = []
    for name, value, margin in targets(results, args.modes, args.corners):
        lines.append(f"  {name}: {value:.3f} ns, margin {margin:+.3f} ns, {'met' if margin >= 0 else 'MISSED'}")
        if margin < 0:
            missed.append(f"target missed: {name} ({value:.3f} ns)")
    (build_dir / "margin.rpt").write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say(f"report in {build_dir / 'margin.rpt'}")
    finish(faults + (missed if args.judge else []), missed)


def finish(faults, missed):
    for fault in faults:
        say(f"  {fault}")
    if faults:
        say(f"FAIL ({len(faults)} faults)")
    else:
        say(f"DONE, {len(missed)} targets missed" if missed else "DONE, every target met")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
