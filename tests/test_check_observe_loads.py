#!/usr/bin/env python3
"""The observe-register check on a netlist and on a copy with a functional load"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(message):
    print(f"test_check_observe_loads: {message}", flush=True)


def run(netlist, lef, expect):
    command = [sys.executable, str(ROOT / "scripts/check_observe_loads.py"), "--netlist", str(netlist),
               "--expect", str(expect)] + [item for path in lef for item in ("--lef", path)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()

    # The netlist itself
    code, _ = run(args.netlist, args.lef, args.expect)
    if code != 0:
        say("FAIL: the netlist does not pass")
        sys.exit(1)

    # A copy in which an observe register also drives an AND gate's input
    text = Path(args.netlist).read_text()
    register = re.search(r"\\(u_lane\[\d\]\.u_\w+_ram\.u_test_points\.observe\[\d+\])\$\S*\s*\((.*?)\);", text, re.S)
    output = re.search(r"\.Q\((\\\S+ |\w+)\)", register.group(2)).group(1)
    gate = re.search(r"(sky130_fd_sc_hd__and2_\d\s+_\d+_\s*\(\.A\()(\\\S+ |\w+)(\))", text)
    if not register or not gate:
        say("FAIL: found no observe register or AND gate to change")
        sys.exit(1)
    bad = text[:gate.start(2)] + output + text[gate.end(2):]
    folder = Path(args.build_dir)
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "functional_load.v"
    copy.write_text(bad)
    say(f"bad input: {copy}, {register.group(1)} on an AND gate's input")
    code, out = run(copy, args.lef, args.expect)
    if code == 0 or "FAIL" not in out:
        say("FAIL: the check passed a netlist in which an observe register drives logic")
        sys.exit(1)
    say("PASS: the netlist passes and the bad input fails")


if __name__ == "__main__":
    main()
