#!/usr/bin/env python3
"""Observe register inputs as output ports of a netlist copy"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = re.compile(r"\bmodule\s+\w+\s*\((.*?)\);", re.S)
ENDMODULE = re.compile(r"^\s*endmodule\b", re.M)

# Instance: cell, parameters, name and connections
INSTANCE = re.compile(r"^[ \t]*(\\\S+|[\w$]+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|\w+)\s*\(((?:[^;])*?)\);",
                      re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")

# Register bits of a gate netlist, or the word register of a reference
BIT_NAME = re.compile(r"^\\u_lane\[(\d+)\]\.u_(state|param)_ram\.u_test_points\.observe\[(\d+)\]")
WORD_NET = re.compile(r"^\\u_lane\[(\d+)\]\.u_(state|param)_ram\.u_test_points\.observe$")


def say(message):
    print(f"observe_ports: {message}", flush=True)


def port_name(lane, ram):
    return f"observe_lane{lane}_{ram}"


def find_inputs(text):
    """Each wrapper's observe register inputs: a word net, or one net a bit"""
    words, bits = {}, defaultdict(dict)
    for match in INSTANCE.finditer(text):
        name, body = match.group(2), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        bit = BIT_NAME.match(name)
        if bit and "D" in pins:
            lane, ram, index = bit.groups()
            bits[port_name(lane, ram)][int(index)] = pins["D"]
            continue
        word = WORD_NET.match(pins.get("Q", ""))
        if word and "D" in pins:
            words[port_name(*word.groups())] = pins["D"]
    return words, bits


def word_widths(text, words):
    widths = {}
    for port, net in words.items():
        declaration = re.search(r"\bwire\s+\[(\d+):0\]\s+" + re.escape(net) + r"\s*;", text)
        if not declaration:
            sys.exit(f"observe_ports: no declaration of {net}, the input of {port}")
        widths[port] = int(declaration.group(1)) + 1
    return widths


def read_like(path):
    """The observe ports and widths of a netlist that already has them"""
    text = Path(path).read_text()
    return {name: int(high) + 1 for high, name in
            re.findall(r"^\s*output\s+\[(\d+):0\]\s+(observe_lane\d+_(?:state|param))\s*;", text, re.M)}


def add_ports(text, drivers, widths):
    header = HEADER.search(text)
    if not header:
        sys.exit("observe_ports: no module header found")
    names = sorted(widths)
    ports = header.group(1).rstrip() + "".join(f", {name}" for name in names)
    declarations = "".join(f"\n  output [{widths[name] - 1}:0] {name};" for name in names)
    text = text[:header.start(1)] + ports + text[header.end(1):header.end()] + declarations + text[header.end():]
    end = list(ENDMODULE.finditer(text))
    if not end:
        sys.exit("observe_ports: no endmodule")
    assigns = "".join(f"  assign {name} = {drivers[name]};\n" for name in names)
    return text[:end[-1].start()] + assigns + text[end[-1].start():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie-low", metavar="NETLIST",
                        help="give the ports of this netlist, held at 0, to a design without test points")
    parser.add_argument("--expect", type=int, help="number of register bits that the ports must carry")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if args.tie_low:
        widths = read_like(args.tie_low)
        if not widths:
            sys.exit(f"observe_ports: {args.tie_low} has no observe ports")
        if any(BIT_NAME.match(match.group(2)) for match in INSTANCE.finditer(text)):
            sys.exit(f"observe_ports: {args.netlist} has observe registers of its own")
        drivers = {name: f"{width}'d0" for name, width in widths.items()}
        say(f"{len(widths)} ports held at 0, as in {args.tie_low}")
    else:
        words, bits = find_inputs(text)
        if words and bits:
            sys.exit("observe_ports: both word and bit registers found")
        widths, drivers = word_widths(text, words), dict(words)
        for port, inputs in bits.items():
            if sorted(inputs) != list(range(len(inputs))):
                sys.exit(f"observe_ports: {port} has register bits {sorted(inputs)}")
            widths[port] = len(inputs)
            # An escaped name ends only at white space, so each keeps one
            # ahead of the comma or brace that follows it
            drivers[port] = "{" + ", ".join(inputs[index].strip() + " " for index in reversed(range(len(inputs)))) + "}"
        for port in sorted(widths):
            say(f"{port}[{widths[port] - 1}:0] from the register inputs")
    total = sum(widths.values())
    if args.expect is not None and total != args.expect:
        sys.exit(f"observe_ports: {total} register bits found, {args.expect} expected")

    Path(args.output).write_text(add_ports(text, drivers, widths))
    say(f"{len(widths)} ports, {total} bits, written to {args.output}")


if __name__ == "__main__":
    main()
