#!/usr/bin/env python3
"""Testbench of the SRAM test points on a patched copy of the RTL"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402

ROOT = simulation.ROOT
TB = ROOT / "tests/test_points_tb.sv"
HARNESS = ROOT / "tests/harness/scheduler_harness.sv"
FAULT_LINE = re.compile(r"^\S+ ns: FAULT (.*)$", re.M)
SUMMARY_LINE = re.compile(r"^(\d+) checks, (\d+) faults$", re.M)


def say(message):
    print(f"check_test_points: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched RTL")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = [simulation.quiet_sram_model(args.build_dir)] + [ROOT / name for name in design["files"]] + [HARNESS, TB]
    log = Path(args.build_dir) / "test_points.log"
    say(f"simulating {len(design['files'])} sources from {Path(design['files'][0]).parent}, log in {log}")
    status, text = simulation.simulate("test_points_tb", files, log, cells=True, seed=args.seed, threads=4)

    for line in re.findall(r"^\S+ ns: (?!FAULT).*$", text, re.M):
        say(f"  {line}")
    faults = FAULT_LINE.findall(text)
    summary = SUMMARY_LINE.search(text)
    if summary:
        say(f"{summary.group(1)} checks, {summary.group(2)} faults")
    else:
        faults.append("the run printed no summary")
    if "TEST POINTS PASS" not in text or status != 0:
        faults.append(f"the run ended with exit code {status} and without TEST POINTS PASS (see {log})")

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
