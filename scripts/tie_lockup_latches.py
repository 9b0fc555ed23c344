#!/usr/bin/env python3
"""Scan lock-up latches of a netlist copy tied low"""

import argparse
import re
import sys
from pathlib import Path

# The stitching names each lock-up latch scan_lockup_N; its output reaches
# only the scan data pin of the next flop in its chain
LATCH = re.compile(r"^[ \t]*(\\\S+|[\w$]+)\s+(scan_lockup_\d+)\s*\(((?:[^;])*?)\);[ \t]*\n?", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")
READER = re.compile(r"\.(\w+)\s*\(\s*{}\s*\)")


def say(message):
    print(f"tie_lockup_latches: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    latches = list(LATCH.finditer(text))
    assigns = []
    for match in reversed(latches):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        net = pins.get("Q")
        if not net:
            sys.exit(f"tie_lockup_latches: {match.group(2)} has no output net")
        readers = READER.pattern.format(re.escape(net))
        pins_read = [pin for pin in re.findall(readers, text) if pin != "Q"]
        if any(pin != "SCD" for pin in pins_read):
            sys.exit(f"tie_lockup_latches: {net} reaches {pins_read}, not only scan data pins")
        text = text[:match.start()] + text[match.end():]
        assigns.append(f"  assign {net} = 1'b0;\n")
    end = list(re.finditer(r"^\s*endmodule\b", text, re.M))
    if not end:
        sys.exit("tie_lockup_latches: no endmodule")
    text = text[:end[-1].start()] + "\n" + "".join(assigns) + text[end[-1].start():]
    Path(args.output).write_text(text)
    say(f"{len(latches)} lock-up latches tied low, written to {args.output}")


if __name__ == "__main__":
    main()
