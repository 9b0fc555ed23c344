#!/usr/bin/env python3
"""Bad input of the four-state check on revision B1's RTL

A copy of revision B1's patched RTL in which the second XOFF register is never
loaded, so that it stays unknown after the reset and reaches grant_valid
through the grant condition. The four-state check, given the copy's design
description, must fail on it, and must name the copy's sources.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from rtl_copy import edited_copy

ROOT = Path(__file__).resolve().parent.parent
LOAD = "xoff_q2 <= xoff_q;"
HELD = "xoff_q2 <= xoff_q2;"
REPORT = r"check_unknown_outputs:   grant_valid unknown at \d+ edges, first at \S+ ns"


def say(message):
    print(f"test_revb1_unknowns: {message}", flush=True)


def unloaded_copy(design_path, build_dir):
    """A copy of the design's RTL whose second XOFF register holds itself"""
    copy = edited_copy(design_path, build_dir, "grant_stage.sv", re.escape(LOAD), HELD)
    return copy, build_dir / "rtl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="revision B1's design description")
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()
    build_dir = Path(args.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    copy, copy_dir = unloaded_copy(args.design, build_dir / "unloaded")
    say(f"unloaded: the four-state check on {copy}, whose xoff_q2 is never loaded")
    command = [sys.executable, str(ROOT / "scripts/check_unknown_outputs.py"), "--design", str(copy),
               "--build-dir", str(build_dir / "unloaded" / "check")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    named = f"check_unknown_outputs: design {copy}: " in output and f"sources from {copy_dir}" in output
    reported = re.search(REPORT, output)
    if result.returncode == 1 and named and reported:
        say("unloaded: failed as it must, with the report")
        say(f"  {reported.group(0)}")
        sys.exit(0)
    say(f"unloaded: MISSED, exit code {result.returncode}")
    if not named:
        say(f"  the check did not name {copy} and its sources in {copy_dir}")
    if not reported:
        say(f"  no line matching '{REPORT}'")
    print(output)
    sys.exit(1)


if __name__ == "__main__":
    main()
