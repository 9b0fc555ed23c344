#!/usr/bin/env python3
"""Outline, aspect ratio, starting utilization and size of a layout"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
import spare_connections  # noqa: E402

ROOT = floorplan.ROOT
plan = floorplan.plan

# Placed cells, as the requirements count them: standard cells other than
# fill, decap and tap cells, macros left out
PLANNED_CELLS = 38000
PLANNED_TOLERANCE = 0.05
NOT_COUNTED = re.compile(r"__(fill|decap|tapvpwrvgnd)_|^sky130_sram_")


def say(message):
    print(f"check_outline: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/synth/synth.v"),
                        help="synthesized netlist, whose area sets the starting utilization")
    parser.add_argument("--floorplan", default=str(ROOT / "flow/floorplan.mk"))
    parser.add_argument("--liberty", default=str(plan.CELL_LIBRARY))
    parser.add_argument("--planned-cells", type=int, default=PLANNED_CELLS,
                        help="placed cells that the requirements plan for")
    parser.add_argument("--spares", help="name pattern of spare cells, counted apart as well")
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()
    if args.connections and not args.spares:
        parser.error(f"{spare_connections.OPTION} needs --spares")

    missing = [path for path in (args.def_file, args.netlist, args.floorplan, args.liberty) if not Path(path).is_file()]
    if missing:
        for path in missing:
            say(f"  {path} is missing")
        say("FAIL")
        sys.exit(1)

    say(f"reading {args.def_file} and {args.netlist}")
    layout = floorplan.Def(args.def_file)
    settings = floorplan.read_make_settings([args.floorplan])
    sram_size = plan.read_macro_size(plan.SRAM_LEF, plan.SRAM)
    cells, _, macros = plan.cell_area(plan.read_netlist(args.netlist), plan.read_cell_areas(args.liberty))
    netlist_area = cells + macros * sram_size[0] * sram_size[1]
    say(f"{cells:.0f} um2 of cells and {macros} SRAMs, against {100 * plan.UTILIZATION:.0f}% and an aspect ratio "
        f"of {plan.ASPECT_RATIO}")

    report = floorplan.Report()
    floorplan.check_outline(report, layout, settings, netlist_area)

    # Placed cells against the plan
    placed = sum(1 for item in layout.components.values()
                 if item["status"] != "UNPLACED" and not NOT_COUNTED.search(item["master"]))
    share = placed / args.planned_cells - 1
    detail = f"{placed} placed cells, {100 * share:+.1f}% against {args.planned_cells}"
    if args.spares:
        matching = {name for name, item in layout.components.items()
                    if item["status"] != "UNPLACED" and not NOT_COUNTED.search(item["master"])
                    and fnmatch.fnmatchcase(name, args.spares)}
        if not matching:
            report.check("spare cells", [f"no placed cell matches {args.spares}"])

        # Count the spares that the fix uses as ordinary cells
        used = set()
        if args.connections:
            try:
                connections = spare_connections.read(args.connections)
            except spare_connections.ListError as error:
                report.check("connection list", error.problems)
                connections = None
            if connections:
                names = {floorplan.unescape(name) for name in layout.components}
                absent = connections.absent(names)
                report.check("connection list", [f"{name} is not in the DEF" for name in absent],
                             f"{len(connections)} pins of {len(connections.pins)} instances")
                used = connections.used(matching)
        spares = len(matching - used)
        counted = f", {len(used)} spares in use counted as cells" if args.connections else ""
        say(f"{placed - spares} placed cells without the {spares} spare cells ({args.spares}{counted}), "
            f"{100 * ((placed - spares) / args.planned_cells - 1):+.1f}% against {args.planned_cells}")
    report.check("placed cells", [] if abs(share) <= PLANNED_TOLERANCE else
                 [f"{detail}, outside {100 * PLANNED_TOLERANCE:.0f}%"], detail)
    say("PASS" if not report.failed else "FAIL")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
