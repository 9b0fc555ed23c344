#!/usr/bin/env python3
"""Floorplan check tests"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_floorplan.py"
CASES = ROOT / "tests/cases"

# The bad case breaks each of these, and keeps its outline and utilization
BAD_CASE_FAILS = {
    "flow settings",
    "SRAM count, orientation and grids",
    "channels and rows round the SRAMs",
    "SRAM halos",
    "pin sides and layers",
    "signal routing layers",
    "scan chains",
    "scan_en buffer tree",
}
BAD_CASE_FAULTS = [
    "MAX_ROUTING_LAYER is 'met5'",
    "u_lane\\[2\\].u_param_ram.u_macro is turned FS",
    "lane 3: 20.20 um west of the state SRAM",
    "evt_valid is on the east edge",
    "signal net evt_valid is routed on met5",
    "flops have no scan twin",
    "chain 1 does not reach scan_out[1]",
]


def run_check(arguments):
    print(f"test_floorplan_check: running {' '.join(arguments)}")
    result = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_bad_case():
    status, output = run_check(["--def", str(CASES / "bad_floorplan.def"),
                                "--config", str(CASES / "bad_floorplan.mk"),
                                "--floorplan", str(CASES / "bad_floorplan.mk")])
    failed = set(re.findall(r"FAIL (.+)", output))
    faults = []
    if status != 1:
        faults.append(f"the check exited {status} on the bad case, expected 1")
    if failed != BAD_CASE_FAILS:
        faults.append(f"failed checks {sorted(failed)}, expected {sorted(BAD_CASE_FAILS)}")
    for fault in BAD_CASE_FAULTS:
        if fault not in output:
            faults.append(f"no report of '{fault}'")
    return faults, output


def test_placed_layout(def_file):
    status, output = run_check(["--def", def_file])
    faults = [] if status == 0 else [f"the check exited {status} on {def_file}"]
    return faults, output


def main():
    tests = [("bad floorplan case fails", test_bad_case)]
    if len(sys.argv) > 1:
        tests.append((f"placed layout {sys.argv[1]} passes", lambda: test_placed_layout(sys.argv[1])))
    passed = failed = 0
    for name, test in tests:
        faults, output = test()
        if faults:
            failed += 1
            print(output)
            print(f"test_floorplan_check: FAIL {name}")
            for fault in faults:
                print(f"test_floorplan_check:   {fault}")
        else:
            passed += 1
            print(f"test_floorplan_check: ok   {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
