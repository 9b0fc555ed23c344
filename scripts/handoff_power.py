#!/usr/bin/env python3
"""Workload and idle power of a database for its hand-off"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_idle_power as idle_power  # noqa: E402
import layout_analysis as layout  # noqa: E402
import simulation  # noqa: E402
from netlist import CELL_LEF, Netlist  # noqa: E402
from pin_activity import convert  # noqa: E402

RUNS = {"workload": "cell_scheduler_tb/dut", "idle": "idle_power_tb/harness/dut"}
LOGS = {"workload": "workload_activity.log", "idle": "idle.log"}


def say(message):
    print(f"handoff_power: {message}", flush=True)


def newer(path, than):
    return path.is_file() and path.stat().st_mtime >= than.stat().st_mtime


def simulated_on(log, netlist_file):
    """Whether a simulation log's command line names the netlist"""
    if not log.is_file():
        return False
    with open(log) as text:
        command = text.readline().split()
    return any(Path(word).resolve() == netlist_file.resolve() for word in command if word.endswith(".v"))


def reused_activity(netlist_file, folders):
    """SAIF of each run from the first folder that holds both, simulated on
    this netlist after it was written, or None"""
    netlist_file = Path(netlist_file)
    for folder in folders:
        files = {name: Path(folder) / f"{name}.saif" for name in RUNS}
        logs = {name: Path(folder) / LOGS[name] for name in RUNS}
        if all(newer(files[name], netlist_file) and simulated_on(logs[name], netlist_file) for name in RUNS):
            return files
        say(f"no workload and idle activity of {netlist_file} newer than it in {folder}")
    return None


def simulate(netlist_file, build_dir, design_file):
    sram_model = simulation.quiet_sram_model(build_dir)
    workload, faults = idle_power.simulate_workload(netlist_file, sram_model, build_dir, design_file)
    idle, more = idle_power.simulate_idle(netlist_file, sram_model, build_dir, gates_open=False)
    return {"workload": workload, "idle": idle}, faults + more


def pin_activity(netlist_file, saifs, build_dir):
    """Each run's SAIF with the counts of every net on the pins of its
    cells, converted again only where the netlist or the SAIF is newer"""
    netlist = None
    activity = []
    for name, scope in RUNS.items():
        pins_file = Path(build_dir) / f"{name}.pins.saif"
        if newer(pins_file, saifs[name]) and newer(pins_file, Path(netlist_file)):
            say(f"{name}: taking pin activity from {pins_file}")
        else:
            netlist = netlist or Netlist(netlist_file, [CELL_LEF, layout.LEF_FILES[-1]])
            pins, missing = convert(saifs[name], pins_file, netlist, scope)
            say(f"{name}: activity of {pins} pins, {missing} connected pins on nets without activity")
        activity += [name, scope, pins_file]
    return activity


def table(results):
    heading = (f"{'corner':14s} {'run':9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'cells':>9s} "
               f"{'SRAMs':>9s} {'total':>9s} {'idle/workload':>13s}")
    rows = ["power in mW, leakage in uW; cells is the standard cells' internal, switching and leakage power, "
            "and the SRAMs have their typical view at every corner", heading]
    for corner, figures in results.items():
        for name in RUNS:
            internal, switching, leakage, cells = figures[name]["cells"]
            sram = figures[name]["sram"]
            ratio = ""
            if name == "idle":
                ratio = f"{100 * cells / figures['workload']['cells'][3]:12.1f}%"
            rows.append(f"{corner:14s} {name:9s} {internal:9.3f} {switching:9.3f} {1000 * leakage:9.2f} {cells:9.3f} "
                        f"{sram:9.3f} {cells + sram:9.3f} {ratio:>13s}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef-dir", required=True, help="the database's sign-off parasitics, CORNER.spef")
    parser.add_argument("--activity-dir", action="append", default=[],
                        help="take workload.saif and idle.saif from here if they are newer than the netlist")
    parser.add_argument("--corners", nargs="+", required=True, choices=list(layout.CORNERS))
    parser.add_argument("--design", required=True,
                        help="the database's design description, whose bench lists the workload run")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Check the inputs
    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    spefs = {corner: Path(args.spef_dir) / f"{corner}.spef" for corner in args.corners}
    missing = [str(path) for path in [Path(args.netlist), Path(args.def_file), Path(args.design), *spefs.values()]
               if not path.is_file()]
    if missing:
        finish([f"{path} is missing" for path in missing])
    stale = [f"{path} is older than {args.def_file}" for path in spefs.values() if not newer(path, Path(args.def_file))]
    if stale:
        finish(stale)

    # Simulate only where no folder, this one included, holds the runs of
    # this netlist
    saifs = reused_activity(args.netlist, args.activity_dir + [build_dir])
    if saifs:
        say(f"taking the workload and idle activity from {saifs['workload'].parent}")
    else:
        say(f"simulating the workload and idle runs on {args.netlist}")
        saifs, faults = simulate(args.netlist, build_dir, args.design)
        if faults:
            finish(faults)
    activity = pin_activity(args.netlist, saifs, build_dir)

    # Analyse both runs at each corner
    faults = []
    results = {}
    for corner in args.corners:
        figures, more = idle_power.analyse_corner(corner, spefs[corner], args.def_file, activity, build_dir)
        faults += more
        if set(figures) == set(RUNS):
            results[corner] = figures
    if faults:
        finish(faults)

    # Write the report with the files that it rests on
    lines = [f"netlist {Path(args.netlist).resolve()}", f"layout {Path(args.def_file).resolve()}"]
    lines += [f"parasitics {corner} {spefs[corner].resolve()}" for corner in args.corners]
    lines += [f"activity {name} {saifs[name].resolve()}" for name in RUNS]
    lines += [""] + table(results)
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    finish([])


def finish(faults):
    for fault in faults:
        say(f"  {fault}")
    say("done" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
