#!/usr/bin/env python3
"""Four-state check of the RTL outputs after reset

The RTL is the one that the design description names: the frozen design's by
default, or a patched copy's, so that each database is judged on its own RTL.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402

ROOT = simulation.ROOT
TB = ROOT / "tests/unknown_outputs_tb.sv"
HARNESS = ROOT / "tests/harness/scheduler_harness.sv"
UNKNOWN_LINE = re.compile(r"^(\w+) unknown at (\d+) edges, first at (\S+) ns$", re.M)
SUMMARY_LINE = re.compile(r"^(\d+) edges watched, (\d+) words accepted, (\d+) status words, "
                          r"grants per lane (\d+) (\d+) (\d+) (\d+)$", re.M)


def say(message):
    print(f"check_unknown_outputs: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--x-input", choices=["xoff"],
                        help="leave this input unknown after the reset; the check must then fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="the design description whose RTL is simulated")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/signoff_scripts/unknowns"))
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        say(f"FAIL: {len(missing)} sources of {args.design} are missing, the first {missing[0]}")
        sys.exit(1)
    files = [simulation.quiet_sram_model(args.build_dir)] + sources + [HARNESS, TB]
    plusargs = [f"+x_input={args.x_input}"] if args.x_input else []
    log = Path(args.build_dir) / ("unknowns.log" if not args.x_input else f"unknowns_{args.x_input}.log")
    say(f"design {args.design}: {len(sources)} sources from {os.path.commonpath(sources)}")
    say(f"simulating {design['top']} in four states{' with ' + args.x_input + ' unknown' if args.x_input else ''}, "
        f"log in {log}")
    status, text = simulation.simulate("unknown_outputs_tb", files, log, plusargs, cells=True, seed=args.seed)

    faults = []
    summary = SUMMARY_LINE.search(text)
    if summary:
        edges, accepted, answers, *grants = summary.groups()
        say(f"{edges} clock edges watched, {accepted} event words, {answers} status words, "
            f"grants per lane {' '.join(grants)}")
    else:
        faults.append("the run printed no traffic summary")
    for name, count, first in UNKNOWN_LINE.findall(text):
        faults.append(f"{name} unknown at {count} edges, first at {first} ns")
    if "XCHECK PASS" not in text or status != 0:
        faults.append(f"the run ended with exit code {status} and without XCHECK PASS (see {log})")

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
