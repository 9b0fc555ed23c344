#!/usr/bin/env python3
"""Answer of an equivalence proof of the SRAM test points, from the checker's report"""

import argparse
import json
import re
import sys
from pathlib import Path

# The checker leaves a register out of the proof when nothing reads it, so
# the proof copies carry each observe register's data input on an output
# port of its own, and the answer counts only where those ports were
# compared with every other output.
OBSERVE_PORT = re.compile(r"^\s*output\s+\[(\d+):0\]\s+(observe_lane\d+_(?:state|param))\s*;", re.M)


def say(message):
    print(f"check_test_point_proof: {message}", flush=True)


def observe_bits(path):
    return sum(int(high) + 1 for high, _ in OBSERVE_PORT.findall(Path(path).read_text()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the proof's folder, with in/ and equiv.json")
    parser.add_argument("--status", type=int, required=True, help="the checker's exit code")
    parser.add_argument("--expect", choices=["equal", "differ"], required=True)
    parser.add_argument("--observe-bits", type=int, required=True, help="observe register bits of the design")
    parser.add_argument("--differ-at", help="start of the name of the point where the difference must show")
    parser.add_argument("--differ-match", help="pattern that the name of that point must match from its start")
    parser.add_argument("--unpaired-at-most", type=int,
                        help="with registers paired, the netlist's registers that may stay unpaired")
    args = parser.parse_args()

    folder = Path(args.dir)
    faults = []
    report_file = folder / "equiv.json"
    if not report_file.is_file():
        say(f"FAIL: no report {report_file} (exit {args.status})")
        sys.exit(1)
    report = json.loads(report_file.read_text())

    # Ports of both designs
    golden_bits, candidate_bits = observe_bits(folder / "in/ref.v"), observe_bits(folder / "in/net.v")
    for side, bits in (("reference", golden_bits), ("netlist", candidate_bits)):
        if bits != args.observe_bits:
            faults.append(f"the {side} carries {bits} observe bits, {args.observe_bits} expected")

    # Points compared
    counted = report.get("counted", {})
    golden, candidate = (design["compare_points"] for design in report["designs"])
    say(f"verdict {report['verdict']} (exit {args.status}), {report['resources']['wall_s']:.0f} s")
    say(f"  outputs compared {counted.get('outputs_compared')} of {golden['top_outputs']}, "
        f"{args.observe_bits} of them observe register inputs")
    say(f"  SRAM pins compared {counted.get('box_pins_compared')} of {golden['other']}")
    say(f"  registers {counted.get('stores')} (reference, netlist)")
    say(f"  assumed: {'; '.join(report.get('assumes', []))}")
    if args.unpaired_at_most is not None:
        pairing = report.get("registers") or {}
        if "paired" not in pairing:
            faults.append("the report pairs no registers")
        else:
            unpaired = pairing["unpaired"]
            say(f"  registers paired {pairing['paired']}, unpaired {unpaired[0]} (reference) and {unpaired[1]} (netlist)")
            if unpaired[1] > args.unpaired_at_most:
                faults.append(f"{unpaired[1]} registers of the netlist are unpaired, at most {args.unpaired_at_most} may be")
    if report["verdict"] in ("EQUIVALENT", "NOT-EQUIVALENT"):
        if counted.get("outputs_compared") != golden["top_outputs"] or golden["top_outputs"] != candidate["top_outputs"]:
            faults.append("not every output was compared")
        if counted.get("box_pins_compared") != golden["other"]:
            faults.append("not every SRAM pin was compared")

    # Answer
    differences = report["comparison"]["differences"]
    if args.expect == "equal":
        if args.status != 0 or report["verdict"] != "EQUIVALENT":
            faults.append(f"the designs were to be equal, and the checker answered {report['verdict']}: "
                          f"{report.get('why', '')}")
    else:
        if args.status != 1 or report["verdict"] != "NOT-EQUIVALENT":
            faults.append(f"the designs were to differ, and the checker answered {report['verdict']} "
                          f"(exit {args.status}) {report.get('why', '')}")
        elif not differences:
            faults.append("the report names no difference")
        else:
            first = differences[0]
            say(f"  first difference at {first['golden']} in frame {first.get('frames')}")
            if args.differ_at and not first["golden"].startswith(args.differ_at):
                faults.append(f"the difference is at {first['golden']}, not at {args.differ_at}")
            if args.differ_match and not re.match(args.differ_match, first["golden"]):
                faults.append(f"the difference is at {first['golden']}, which does not match {args.differ_match}")

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
