#!/usr/bin/env python3
"""Standard-cell idle power against the workload's"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_analysis as layout  # noqa: E402
import simulation  # noqa: E402
from netlist import CELL_LEF, Netlist  # noqa: E402
from pin_activity import convert  # noqa: E402

ROOT = simulation.ROOT
IDLE_TB = ROOT / "tests/idle_power_tb.sv"
HARNESS = ROOT / "tests/harness/scheduler_harness.sv"
JUDGED_CORNER = "ss_100C_1v60"
IDLE_LIMIT = 0.15
ANNOTATED_LEAST = 0.95
IDLE_START_NS = 20000.0
IDLE_NS = 100000.0
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
CLOCKED = re.compile(r"^power: (gates|trees|sinks)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", re.M)
ANNOTATION = re.compile(r"^(saif|unannotated)\s+(\d+)\s*$", re.M)
BENCH_ERROR = re.compile(r"^ERROR: .*$", re.M)


def say(message):
    print(f"check_idle_power: {message}", flush=True)


def workload_plusargs(design_file):
    """The bench's workload run, as the design description lists it"""
    design = json.loads(Path(design_file).read_text())
    runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]
    if len(runs) != 1:
        raise ValueError(f"{design_file} lists no single workload run")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period}"], design["bench"]["files"]


def bench_faults(text):
    """Errors of the bench"""
    errors = BENCH_ERROR.findall(text)
    return [f"the bench reports: {line}" for line in errors[:3]] + \
        ([f"and {len(errors) - 3} more errors"] if len(errors) > 3 else [])


def simulate_workload(netlist_file, sram_model, build_dir, design_file):
    plusargs, bench_files = workload_plusargs(design_file)
    files = [sram_model, netlist_file] + [ROOT / name for name in bench_files]
    log = build_dir / "workload.log"
    say(f"simulating the workload on the netlist ({' '.join(plusargs)}), log in {log}")
    _, text = simulation.simulate("cell_scheduler_tb", files, log, plusargs, cells=True)
    faults = bench_faults(text)
    figures = simulation.figures(text)
    for name in ("window_start_ns", "window_end_ns", "grant_rate_pct"):
        if name not in figures:
            faults.append(f"the workload printed no FIGURE {name} (see {log})")
    if faults:
        return None, faults
    start = figures["window_start_ns"]
    saif = build_dir / "workload.saif"
    log = build_dir / "workload_activity.log"
    say(f"window {start:.1f} to {figures['window_end_ns']:.1f} ns at {figures['grant_rate_pct']:.1f}% grants; "
        f"simulating again for activity from {start:.1f} ns")
    _, text = simulation.simulate("cell_scheduler_tb", files, log, plusargs, cells=True,
                                  activity=saif, activity_from_ns=start)
    faults = bench_faults(text)
    if simulation.figures(text).get("window_start_ns") != start:
        faults.append("the second workload run opened its window at another time")
    if not saif.is_file():
        faults.append(f"no activity written (see {log})")
    return saif, faults


def simulate_idle(netlist_file, sram_model, build_dir, gates_open):
    name = "idle_open" if gates_open else "idle"
    plusargs = [f"+idle_start_ns={IDLE_START_NS}", f"+idle_ns={IDLE_NS}"] + (["+scan_en"] if gates_open else [])
    saif = build_dir / f"{name}.saif"
    log = build_dir / f"{name}.log"
    say(f"simulating {IDLE_NS / 1000:.0f} us of idle lanes{' with scan_en high' if gates_open else ''}, "
        f"log in {log}")
    status, text = simulation.simulate("idle_power_tb", [sram_model, netlist_file, HARNESS, IDLE_TB], log, plusargs,
                                       cells=True, activity=saif, activity_from_ns=IDLE_START_NS)
    faults = []
    if status != 0 or "IDLE PASS" not in text:
        faults.append(f"the idle run ended with exit code {status} and without IDLE PASS (see {log})")
    if not saif.is_file():
        faults.append(f"no activity written (see {log})")
    return saif, faults


def read_reports(text, names):
    """Groups, clock-gate figures and annotation of each run's power report,
    each group as internal, switching, leakage and total power"""
    reports = {}
    for name in names:
        found = re.search(rf"^power: run {name}$(.*?)^power: end of run {name}$", text, re.M | re.S)
        if not found:
            continue
        section = found.group(1)
        groups = {group: tuple(float(value) for value in values) for group, *values in GROUP.findall(section)}
        clocked = {group: (int(count), *(float(value) for value in values))
                   for group, count, *values in CLOCKED.findall(section)}
        annotation = {kind: int(count) for kind, count in ANNOTATION.findall(section)}
        reports[name] = (groups, clocked, annotation)
    return reports


def analyse_corner(corner, spef, def_file, activity, build_dir):
    """Standard-cell power of both runs at one corner. Returns the figures
    of each run and any faults."""
    log = build_dir / f"power_{corner}.log"
    say(f"reading {def_file} and {spef} at {corner}, log in {log}")
    status, text = layout.openroad(ROOT / "scripts/power.tcl", {
        "LEF_FILES": layout.LEF_FILES, "LIB_FILES": layout.lib_files(corner), "DEF_FILE": def_file,
        "SDC_FILE": layout.MODES["func"], "SPEF_FILE": spef, "ACTIVITY": activity}, log)
    faults = [] if status == 0 else [f"{corner}: the power analysis ended with exit code {status} (see {log})"]
    reports = read_reports(text, ("workload", "idle"))

    figures = {}
    for name in ("workload", "idle"):
        if name not in reports:
            faults.append(f"{corner}: no power report for the {name} run (see {log})")
            continue
        groups, clocked, annotation = reports[name]
        if not {"Total", "Macro"} <= set(groups) or not {"saif", "unannotated"} <= set(annotation):
            faults.append(f"{corner}: the {name} report lacks its totals or its annotation count (see {log})")
            continue
        if set(clocked) != {"gates", "trees", "sinks"} or clocked["gates"][0] == 0:
            faults.append(f"{corner}: the {name} report lacks the clock gates' figures (see {log})")
            continue
        share = annotation["saif"] / (annotation["saif"] + annotation["unannotated"])
        if share < ANNOTATED_LEAST:
            faults.append(f"{corner} {name}: only {100 * share:.1f}% of the pins have activity")
        cells = [1000 * (total - macro) for total, macro in zip(groups["Total"], groups["Macro"])]
        figures[name] = {"cells": cells, "sram": 1000 * groups["Macro"][3],
                         "clocked": {group: (values[0], 1000 * values[4]) for group, values in clocked.items()}}
        say(f"{corner} {name}: standard cells {cells[3]:.3f} mW (internal {cells[0]:.3f}, switching "
            f"{cells[1]:.3f}, leakage {cells[2]:.5f}), SRAMs {figures[name]['sram']:.3f} mW; "
            f"activity on {100 * share:.1f}% of the pins")
    return figures, faults


def report(results):
    """Tables of every corner, standard cells only"""
    say("standard-cell power (mW, leakage in uW)")
    say(f"  {'corner':14s} {'run':9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'idle':>7s}")
    for corner, figures in results.items():
        for name in ("workload", "idle"):
            internal, switching, leakage, total = figures[name]["cells"]
            ratio = ""
            if name == "idle" and figures["workload"]["cells"][3] > 0:
                ratio = f"{100 * total / figures['workload']['cells'][3]:6.1f}%"
                ratio += "  judged" if corner == JUDGED_CORNER else "  reported"
            say(f"  {corner:14s} {name:9s} {internal:9.3f} {switching:9.3f} {1000 * leakage:9.2f} {total:9.3f} {ratio}")
    say("lane clock gates, the trees below them and the cells that those clock, in the idle run "
        "(mW, share of idle standard-cell power)")
    say(f"  {'corner':14s} {'gates':>16s} {'trees below':>16s} {'clocked cells':>16s}")
    for corner, figures in results.items():
        idle = figures["idle"]
        parts = [f"{power:7.3f} ({100 * power / idle['cells'][3]:4.1f}%)"
                 for _, power in (idle["clocked"][group] for group in ("gates", "trees", "sinks"))]
        say(f"  {corner:14s} " + " ".join(f"{part:>16s}" for part in parts))
    counts = next(iter(results.values()))["idle"]["clocked"]
    say(f"  {counts['gates'][0]} gates, {counts['trees'][0]} buffers and inverters below them, "
        f"{counts['sinks'][0]} cells clocked by those")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/final/final.v"))
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--spef-dir", action="append", default=[],
                        help="take CORNER.spef from here if it is newer than the layout, else extract it")
    parser.add_argument("--gates-open", action="store_true",
                        help="hold scan_en high in the idle window, which opens the lane clock gates")
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="the design description whose bench lists the workload run")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/signoff_scripts/power"))
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    faults = [f"{path} is missing" for path in (args.netlist, args.def_file, args.design) if not Path(path).is_file()]
    if faults:
        layout.finish(say, faults)

    sram_model = simulation.quiet_sram_model(build_dir)
    workload_saif, faults = simulate_workload(args.netlist, sram_model, build_dir, args.design)
    idle_saif, more = simulate_idle(args.netlist, sram_model, build_dir, args.gates_open)
    faults += more
    if faults:
        layout.finish(say, faults)

    netlist = Netlist(args.netlist, [CELL_LEF, layout.LEF_FILES[-1]])
    activity = []
    for name, saif, scope in (("workload", workload_saif, "cell_scheduler_tb/dut"),
                              ("idle", idle_saif, "idle_power_tb/harness/dut")):
        pins_file = saif.with_suffix(".pins.saif")
        pins, missing = convert(saif, pins_file, netlist, scope)
        say(f"{name}: activity of {pins} pins, {missing} connected pins on nets without activity")
        activity += [name, scope, pins_file]

    corners = list(layout.CORNERS)
    spefs, faults = layout.parasitics(args.def_file, corners, args.spef_dir, build_dir, say)
    if faults:
        layout.finish(say, faults)
    results = {}
    for corner in corners:
        figures, more = analyse_corner(corner, spefs[corner], args.def_file, activity, build_dir)
        faults += more
        if set(figures) == {"workload", "idle"}:
            results[corner] = figures
    if results:
        report(results)

    if JUDGED_CORNER not in results:
        faults.append(f"no idle figure at {JUDGED_CORNER}, the corner that is judged")
    for corner, figures in results.items():
        idle, workload = figures["idle"]["cells"][3], figures["workload"]["cells"][3]
        if workload <= 0:
            faults.append(f"{corner}: the workload's standard cells draw no power")
            continue
        ratio = idle / workload
        judged = corner == JUDGED_CORNER
        say(f"{corner}: idle over workload, standard cells: {idle:.3f} / {workload:.3f} mW = {100 * ratio:.1f}%"
            + (f" (judged, at most {100 * IDLE_LIMIT:.0f}%)" if judged else " (reported)"))
        if judged and ratio > IDLE_LIMIT:
            faults.append(f"{corner}: idle power is {100 * ratio:.1f}% of the workload's, over {100 * IDLE_LIMIT:.0f}%")
    layout.finish(say, faults)


if __name__ == "__main__":
    main()
