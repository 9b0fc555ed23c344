#!/usr/bin/env python3
"""MBIST registers of a netlist copy as free inputs"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"\bmodule\s+\w+\s*\((.*?)\);", re.S)

# Instance: cell, parameters, name and connections
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[\w$]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[\w$]+)\s*\(((?:[^;])*?)\);[ \t]*\n?",
                      re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")

# Register bits of the sequencers, the comparators' fail flags and the run
# register, by instance name
MBIST_REGISTER = re.compile(r"^\\?(u_lane\[\d+\][./]u_mbist_sequencer[./]\S+"
                            r"|u_lane\[\d+\][./]u_(?:state|param)_ram[./]u_comparator[./]fail(?:\$\S*)?"
                            r"|u_decoder[./]u_mbist_control[./]run(?:\$\S*)?)$")
CLOCK_PINS = {"CLK", "C", "CLK_N"}
PORT = "mbist_register"


def say(message):
    print(f"free_mbist_registers: {message}", flush=True)


def find_registers(text):
    """Each MBIST register bit: its instance's span and the net on its output"""
    found = []
    for match in INSTANCE.finditer(text):
        name, body = match.group(2), match.group(3)
        if not MBIST_REGISTER.match(name):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "Q" not in pins or not CLOCK_PINS & set(pins):
            continue
        if pins.get("Q_N"):
            sys.exit(f"free_mbist_registers: {name} drives its inverted output {pins['Q_N']}")
        if not pins["Q"]:
            sys.exit(f"free_mbist_registers: {name} has no output net")
        found.append((name.lstrip("\\"), match.span(), pins["Q"]))
    return sorted(found)


def add_input(text, width):
    header = HEADER.search(text)
    if not header:
        sys.exit("free_mbist_registers: no module header found")
    ports = header.group(1).rstrip() + f", {PORT}"
    declaration = f"\n  input [{width - 1}:0] {PORT};"
    return text[:header.start(1)] + ports + text[header.end(1):header.end()] + declaration + text[header.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unused", type=int, metavar="WIDTH",
                        help="add the input alone, unread, to a design without MBIST registers")
    parser.add_argument("--expect", type=int, help="number of MBIST register bits")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    registers = find_registers(text)
    if args.unused is not None:
        if registers:
            sys.exit(f"free_mbist_registers: {args.netlist} has MBIST registers of its own")
        Path(args.output).write_text(add_input(text, args.unused))
        say(f"{PORT}[{args.unused - 1}:0] unread, written to {args.output}")
        return
    if args.expect is not None and len(registers) != args.expect:
        sys.exit(f"free_mbist_registers: {len(registers)} MBIST register bits found, {args.expect} expected")
    if not registers:
        sys.exit(f"free_mbist_registers: {args.netlist} has no MBIST registers")

    # Take the registers out, last first so that the spans hold, and drive
    # each output net from a bit of the new input
    assigns = [f"  assign {net} = {PORT}[{index}];\n" for index, (_, _, net) in enumerate(registers)]
    for _, (start, end), _ in sorted(registers, key=lambda entry: entry[1][0], reverse=True):
        text = text[:start] + text[end:]
    end = list(re.finditer(r"^\s*endmodule\b", text, re.M))
    text = text[:end[-1].start()] + "\n" + "".join(assigns) + text[end[-1].start():]
    text = add_input(text, len(registers))
    Path(args.output).write_text(text)
    say(f"{len(registers)} MBIST register bits taken out and driven from {PORT}, written to {args.output}")


if __name__ == "__main__":
    main()
