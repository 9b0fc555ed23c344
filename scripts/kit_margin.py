#!/usr/bin/env python3
"""Timing margin of the frozen layout under the kit update's RC"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock_trees as clock_trees  # noqa: E402
import layout_analysis as layout  # noqa: E402

ROOT = layout.ROOT
SLOW_CORNER = "ss_100C_1v60"
SLACK = re.compile(r"^kit_margin: (setup|hold) worst slack (-?[\d.]+) ns from (\S+) to (\S+)$", re.M)
TREE_CLOCK = re.compile(r"^kit_margin: tree (\w+) clock (\S+)$", re.M)
COUNT_LINE = re.compile(r"^eco_timing: (\S+)\s+(\S+)\s+setup\s+(-?[\d.]+) ns\s+tns\s+-?[\d.]+ ns\s+"
                        r"hold\s+(-?[\d.]+) ns.*$", re.M)
VARIANTS = ["kit", "updated"]

# The count report rounds to 1 ps and the sessions here to 0.1 ps, so a
# larger gap means that the report was not timed on these parasitics.
AGREEMENT = 0.001


def say(message):
    print(f"kit_margin: {message}", flush=True)


def rules_file(folder, corner):
    return Path(folder) / f"rules.openrcx.sky130A.{layout.CORNERS[corner]}.calibre"


def count_stage(count_dir, def_file, rules, sdcs, corners, modes):
    """Slack of each mode and corner from the count stage's report, and its
    parasitics, with the faults that keep them from this layout and these rules"""
    report = count_dir / "timing.rpt"
    stamp = count_dir / "timing.inputs.sha256"
    database = count_dir / "count.odb"
    spefs = {corner: count_dir / f"{corner}.spef" for corner in corners}
    missing = [path for path in [report, stamp, database, *spefs.values()] if not path.is_file()]
    if missing:
        return {}, {}, [f"{path} is missing; run the ECO's count stage first" for path in missing]

    # Check that the count stage read this layout, these rules and constraints
    faults = []
    listed = set(re.findall(r"^([0-9a-f]{64})\s", stamp.read_text(), re.M))
    for path in [def_file, database, *rules, *sdcs]:
        say(f"looking for {path} in {stamp}")
        if layout.sha256(path) not in listed:
            faults.append(f"{stamp} does not list {path}; the count stage timed other inputs")

    # Check that the report and parasitics come from one run after the stamp
    if report.stat().st_mtime < stamp.stat().st_mtime:
        faults.append(f"{report} is older than {stamp}; the count stage has not run since its inputs changed")
    for corner, spef in spefs.items():
        if not stamp.stat().st_mtime <= spef.stat().st_mtime <= report.stat().st_mtime:
            faults.append(f"{spef} was not written by the run that wrote {report}")

    # Read the slack of each mode and corner
    slacks = {}
    text = report.read_text()
    for mode, corner, setup, hold in COUNT_LINE.findall(text):
        if (mode, corner) in slacks:
            faults.append(f"{report} holds {mode} at {corner} twice")
        slacks[(mode, corner)] = {"setup slack": float(setup), "hold slack": float(hold)}
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in slacks:
                faults.append(f"{report} has no line for {mode} at {corner}")
    wanted = {(mode, corner) for mode in modes for corner in corners}
    lines = [line for line in text.splitlines() if COUNT_LINE.match(line) and tuple(line.split()[1:3]) in wanted]
    return {"slacks": slacks, "lines": lines, "database": database}, spefs, faults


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
    lines = [f"{'mode':12s} {'corner':13s} {'figure':34s} {'kit':>8s} {'updated':>8s} {'loss':>7s}"]
    for mode in modes:
        for corner in corners:
            kit, updated = results.get((mode, corner, "kit")), results.get((mode, corner, "updated"))
            if not kit or not updated:
                continue
            for name in kit:
                if name.endswith("path") or name not in updated:
                    continue
                label = f"{name} (ns)"
                lines.append(f"{mode:12s} {corner:13s} {label:34s} {kit[name]:8.3f} {updated[name]:8.3f} "
                             f"{loss(name, kit[name], updated[name]):+7.3f}")
            for check in ("setup", "hold"):
                if f"{check} path" in updated:
                    lines.append(f"{mode:12s} {corner:13s} worst {check} path, updated: {updated[f'{check} path']}")
    return lines


def targets(results, modes, corners, setup_aim, insertion_aim):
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
                checked.append((f"{mode} {corner} setup slack at least {setup_aim} ns", value, value - setup_aim))
            insertions = {name: value for name, value in updated.items()
                          if name.startswith("insertion ") and len(name.split()) == 3}
            if insertions:
                name, value = max(insertions.items(), key=lambda item: item[1])
                checked.append((f"{mode} {corner} {name} at most {insertion_aim} ns", value, insertion_aim - value))
    return checked


def mode_sdc(text):
    name, _, sdc = text.partition("=")
    if not name or not sdc:
        raise argparse.ArgumentTypeError(f"'{text}' is not MODE=SDC")
    return name, Path(sdc).resolve()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--count-dir", default=str(ROOT / "build/cell_scheduler_eco/count"),
                        help="the ECO count stage's folder, whose report and parasitics give the updated side")
    parser.add_argument("--rules-dir", default=str(ROOT / "build/kit_update/rules"),
                        help="the updated rules, as make kit-update writes them")
    parser.add_argument("--kit-spef-dir", action="append", default=[],
                        help="take the kit's CORNER.spef from here if it is newer than the layout, else extract it")
    parser.add_argument("--corners", nargs="+", default=list(layout.CORNERS), choices=list(layout.CORNERS))
    parser.add_argument("--mode", dest="modes", action="append", type=mode_sdc, metavar="MODE=SDC",
                        help="a mode and its constraints, once for each; the default is func and scan_shift")
    parser.add_argument("--setup-aim", type=float, default=0.4)
    parser.add_argument("--insertion-aim", type=float, default=clock_trees.ECO_INSERTION)
    parser.add_argument("--layout-shell", default=os.environ.get("OPENROAD_EXE"),
                        help="the executable that times the count stage's database (default $OPENROAD_EXE)")
    parser.add_argument("--build-dir", default=str(ROOT / "build/kit_update/margin"))
    parser.add_argument("--judge", action="store_true", help="fail on a missed target as well")
    args = parser.parse_args()

    modes = dict(args.modes or layout.MODES.items())
    build_dir = Path(args.build_dir)
    count_dir = Path(args.count_dir)
    for folder in VARIANTS:
        (build_dir / folder).mkdir(parents=True, exist_ok=True)
    (build_dir / "margin.rpt").unlink(missing_ok=True)

    # Check the inputs
    rules = [rules_file(args.rules_dir, corner) for corner in args.corners]
    needed = [Path(args.def_file), *rules, *modes.values(), *layout.LEF_FILES]
    faults = [f"{path} is missing" for path in needed if not Path(path).is_file()]
    if not args.layout_shell or not os.access(args.layout_shell, os.X_OK):
        faults.append(f"no layout shell to run ({args.layout_shell}); give --layout-shell or set OPENROAD_EXE")
    if layout.RC_RULES.resolve() == Path(args.rules_dir).resolve():
        faults.append(f"the kit's rules are taken from {layout.RC_RULES}, the updated rules; unset RC_RULES_DIR")
    if faults:
        finish(faults, [])

    # Take the updated side from the count stage
    say(f"reading the count stage in {count_dir}")
    count, spefs_updated, faults = count_stage(count_dir, args.def_file, rules, modes.values(), args.corners,
                                                list(modes))
    if faults:
        finish(faults, [])

    # Extract or take the kit's side
    spefs = {"updated": spefs_updated}
    spefs["kit"], faults = layout.parasitics(args.def_file, args.corners, args.kit_spef_dir + [build_dir / "kit"],
                                             build_dir / "kit", say)

    # Time both sides on the count stage's database
    results = {}
    for corner in args.corners:
        for mode, sdc in modes.items():
            for variant in VARIANTS:
                if corner not in spefs[variant]:
                    continue
                log = build_dir / variant / f"{mode}_{corner}.log"
                say(f"timing {mode} at {corner} with the {variant} parasitics, log in {log}")
                status, text = layout.openroad(ROOT / "scripts/kit_margin.tcl", {
                    "LIB_FILES": layout.lib_files(corner), "DB_FILE": count["database"],
                    "SPEF_FILE": spefs[variant][corner], "SDC_FILE": sdc, "SIGNOFF_MODE": mode}, log,
                    shell=args.layout_shell)
                if status != 0:
                    faults.append(f"{mode} {corner} {variant}: the timing session ended with exit code {status}"
                                  f" (see {log})")
                figures, more = read_figures(mode, corner, variant, text, log)
                faults += more
                results[(mode, corner, variant)] = figures

            # Replace the updated slack with the count report's
            updated = results.get((mode, corner, "updated"), {})
            for name, value in count["slacks"][(mode, corner)].items():
                if name in updated and abs(updated[name] - value) > AGREEMENT:
                    faults.append(f"{mode} {corner}: the count report gives {name} {value:.3f} ns, this session "
                                  f"{updated[name]:.4f} ns on the same parasitics")
                updated[name] = value

    # Write the report
    lines = [f"Layout {args.def_file}", f"Database {count['database']}",
             f"Kit rules {layout.RC_RULES}, parasitics {' '.join(str(spefs['kit'][c]) for c in sorted(spefs['kit']))}",
             f"Updated rules {args.rules_dir}, parasitics and slack from {count_dir}", ""]
    lines += table(results, list(modes), args.corners)
    lines += ["", f"Updated slack from {count_dir / 'timing.rpt'}"]
    lines += [f"  {line}" for line in count["lines"]]
    lines += ["", "Targets under the updated RC"]
    missed = []
    for name, value, margin in targets(results, list(modes), args.corners, args.setup_aim, args.insertion_aim):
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
