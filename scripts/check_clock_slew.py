#!/usr/bin/env python3
"""Register clock-pin slew of a layout"""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CORNERS = ("tt_025C_1v80", "ss_100C_1v60", "ff_n40C_1v95")


def say(text):
    print(f"check_clock_slew: {text}", flush=True)


def corner_slews(args, corner, build_dir):
    """Worst register clock-pin slew at a corner, in ps, with its pin and driver"""
    out = build_dir / f"{corner}.tsv"
    log = build_dir / f"{corner}.log"
    spef = Path(args.spef_dir) / f"{corner}.spef"
    if not spef.is_file():
        return None, f"{spef} is missing"
    env = dict(os.environ, LIB_FILES=f"{KIT_LIB}/sky130_fd_sc_hd__{corner}.lib {args.sram_lib}",
               DB_FILE=args.db, SPEF_FILE=str(spef), SDC_FILE=args.sdc, OUT_FILE=str(out))
    command = [args.layout_shell, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
               str(ROOT / "scripts/clock_slews.tcl")]
    with open(log, "w") as file:
        status = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT).returncode
    if status or not out.is_file():
        return None, f"the timing session at {corner} failed, see {log}"
    worst = None
    with open(out) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["kind"] != "register":
                continue
            slew = max(float(row["rise_ps"]), float(row["fall_ps"]))
            if worst is None or slew > worst[0]:
                worst = (slew, row["pin"], row["driver"], row["driver_master"], row["loads"])
    if worst is None:
        return None, f"no register clock pin in {out}"
    return worst, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--spef-dir", required=True, help="folder with CORNER.spef")
    parser.add_argument("--sdc", default=str(ROOT / "flow/cell_scheduler.sdc"))
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--aim-ps", type=float, default=135.0, help="bound at tt")
    parser.add_argument("--layout-shell", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    faults = []
    for corner in CORNERS:
        worst, fault = corner_slews(args, corner, build_dir)
        if fault:
            faults.append(fault)
            continue
        slew, pin, driver, master, loads = worst
        judged = corner.startswith("tt_")
        say(f"{corner}: worst register clock-pin slew {slew:.1f} ps at {pin}, driven by {driver} ({master}, "
            f"{loads} loads){f', aim {args.aim_ps:g} ps' if judged else ', reported'}")
        if judged and slew > args.aim_ps:
            faults.append(f"{corner}: {slew:.1f} ps at {pin}, over {args.aim_ps:g} ps")
    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
