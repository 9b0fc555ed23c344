#!/usr/bin/env python3
"""Spare check on a copy of the routed layout with a spare output read"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_spares.py"
SPARE = "spare_000_nand0"
NEW_NET = "spare_000_nand0_read"


def say(message):
    print(f"test_spares_routed_copy: {message}", flush=True)


def check(args, def_file, netlist, report):
    command = [sys.executable, str(CHECK), "--list", args.list, "--def", str(def_file), "--netlist", str(netlist),
               "--lef", args.lef, "--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()
    build = Path(args.build_dir)
    build.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).read_text()
    layout = Path(args.def_file).read_text()

    # Pick a buffer of the layout whose input the spare's output takes over
    found = re.search(r"^ sky130_fd_sc_hd__buf_\d+ (rebuffer\d+) \(\.A\(([\w$]+)\),", netlist, re.M)
    if not found:
        say("FAIL: no buffer with a plain name to connect")
        sys.exit(1)
    victim, old_net = found.groups()
    say(f"connecting {SPARE}/Y to {victim}/A in place of {old_net}")

    # Netlist: the spare drives a new net, which the buffer reads
    spare = re.search(rf"^ sky130_fd_sc_hd__nand2_2 {SPARE} \((.*?)\);", netlist, re.M | re.S)
    if not spare or ".Y(" in spare.group(1):
        say(f"FAIL: {SPARE} is missing or already drives a net")
        sys.exit(1)
    body = spare.group(1) + f",\n    .Y({NEW_NET})"
    copy = netlist[:spare.start(1)] + body + netlist[spare.end(1):]
    copy = copy.replace(f" {victim} (.A({old_net}),", f" {victim} (.A({NEW_NET}),", 1)
    copy = re.sub(r"^( wire .*;)$", rf"\1\n wire {NEW_NET};", copy, count=1, flags=re.M)

    # DEF: the same change in the nets
    nets_start = layout.index("\nNETS ")
    statement = re.compile(rf"^\s*- {re.escape(old_net)} (.*?);", re.M | re.S).search(layout, nets_start)
    pin = f"( {victim} A )"
    if not statement or pin not in statement.group(1):
        say(f"FAIL: the DEF net {old_net} does not hold {pin}")
        sys.exit(1)
    changed = statement.group(1).replace(pin, "", 1)
    layout_copy = layout[:statement.start(1)] + changed + layout[statement.end(1):]
    count = re.search(r"^NETS (\d+) ;", layout_copy, re.M)
    layout_copy = (layout_copy[:count.start(1)] + str(int(count.group(1)) + 1) + layout_copy[count.end(1):])
    layout_copy = layout_copy.replace("\nEND NETS", f"\n    - {NEW_NET} ( {SPARE} Y ) {pin} + USE SIGNAL ;\nEND NETS", 1)

    (build / "read.v").write_text(copy)
    (build / "read.def").write_text(layout_copy)

    # The unmodified layout is the spare check's own run (make revb-spares),
    # which make requires to pass before this one
    failures = 0
    status, output = check(args, build / "read.def", build / "read.v", build / "read.rpt")
    named = victim in output and NEW_NET in output
    bad = status != 0 and named
    say(f"{'ok  ' if bad else 'FAIL'} the copy with {SPARE}/Y read by {victim} fails"
        f"{'' if named else ', but without naming the reader'}")
    for line in output.splitlines():
        if victim in line:
            say(f"  {line.strip()}")
    failures += not bad
    say("PASS" if not failures else f"FAIL ({failures} cases)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
