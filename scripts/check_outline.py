#!/usr/bin/env python3
"""Outline, aspect ratio and starting utilization of a layout"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

ROOT = floorplan.ROOT
plan = floorplan.plan


def say(message):
    print(f"check_outline: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/synth/synth.v"),
                        help="synthesized netlist, whose area sets the starting utilization")
    parser.add_argument("--floorplan", default=str(ROOT / "flow/floorplan.mk"))
    parser.add_argument("--liberty", default=str(plan.CELL_LIBRARY))
    args = parser.parse_args()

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
    say("PASS" if not report.failed else "FAIL")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
