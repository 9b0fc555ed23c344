#!/usr/bin/env python3
"""Bad inputs of the SRAM test point testbench"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# What the testbench must report on each variant of the patch
REPORTS = {
    "swapped_taps": r"u_lane\[\d\]\.u_state_ram csb[01] toggled: .* register [05] alone expected",
    "ungated_tap": r"observe is \d+ with test_mode low",
}


def say(message):
    print(f"test_check_test_points: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", action="append", required=True, metavar="NAME=DESIGN",
                        help="a patch variant's design description")
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()

    passed = failed = 0
    for entry in args.variant:
        name, _, design = entry.partition("=")
        if name not in REPORTS or not design:
            sys.exit(f"test_check_test_points: no expectation for '{entry}'")
        command = [sys.executable, str(ROOT / "scripts/check_test_points.py"), "--design", design,
                   "--build-dir", str(Path(args.build_dir) / name)]
        say(f"{name}: running the testbench on {design}")
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        if result.returncode == 1 and re.search(REPORTS[name], output):
            say(f"{name}: failed as it must, with the report")
            matching = [line for line in output.splitlines() if re.search(REPORTS[name], line)]
            for line in matching[:2]:
                say(f"  {line.split('check_test_points: ', 1)[-1].strip()}")
            passed += 1
        else:
            say(f"{name}: MISSED, exit code {result.returncode} without a report matching '{REPORTS[name]}'")
            print(output)
            failed += 1

    say(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
