#!/usr/bin/env python3
"""Pin activity from net activity"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CELL_LEF, Netlist  # noqa: E402

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
COUNTS = ("T0", "T1", "TX", "TC", "IG")


def say(message):
    print(f"pin_activity: {message}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Dots and dollars stay as they are, since the power analysis looks up
# an escaped dot literally and finds no instance.
def escape(name):
    return re.sub(r"([^A-Za-z0-9_.$])", r"\\\1", name)


def parse(text):
    """The SAIF file as nested lists"""
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced parentheses")
    return stack[0][0]


def find_instance(node, path):
    """The INSTANCE entry at a path of instance names"""
    for name in path:
        for child in node[1:] if node[0] == "SAIFILE" else node[2:]:
            if isinstance(child, list) and child[0] == "INSTANCE" and unescape(child[1]) == name:
                node = child
                break
        else:
            raise ValueError(f"no instance {name} in the activity file")
    return node


def net_counts(instance):
    counts = {}
    for child in instance[2:]:
        if isinstance(child, list) and child and child[0] == "NET":
            for entry in child[1:]:
                values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and item[0] in COUNTS}
                counts[unescape(entry[0])] = values
    return counts


def convert(saif, output, netlist, scope):
    """Write the activity of every pin of the netlist from that of its net.
    Returns the count of pins written and of connected pins left out."""
    root = parse(Path(saif).read_text())
    if root[0] != "SAIFILE":
        raise ValueError(f"{saif} is not a SAIF file")
    path = scope.split("/")
    counts = net_counts(find_instance(root, path))

    def entry(name, values):
        return f"({escape(name)} " + " ".join(f"({key} {values[key]})" for key in COUNTS if key in values) + ")"

    lines = ["(SAIFILE"]
    for item in root[1:]:
        if isinstance(item, list) and item[0] != "INSTANCE":
            lines.append("(" + " ".join(str(word) for word in item) + ")")
    lines += [f"(INSTANCE {escape(name)}" for name in path]
    ports = sorted(port for port in netlist.inputs | netlist.output_ports if netlist.resolve(port) in counts)
    lines.append("(NET")
    lines += [entry(port, counts[netlist.resolve(port)]) for port in ports]
    lines.append(")")

    pins = missing = 0
    for cell, (_, connections) in sorted(netlist.cells.items()):
        entries = []
        for pin, net in sorted(connections.items()):
            if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
                continue
            values = counts.get(netlist.resolve(net))
            if values is None:
                missing += 1
                continue
            entries.append(entry(pin, values))
        if entries:
            lines += [f"(INSTANCE {escape(cell)}", "(NET"] + entries + ["))"]
            pins += len(entries)
    lines.append(")" * (len(path) + 1))
    Path(output).write_text("\n".join(lines) + "\n")
    return pins + len(ports), missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="activity of the nets")
    parser.add_argument("output", help="activity of the pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, [CELL_LEF] + args.lef)
    pins, missing = convert(args.saif, args.output, netlist, args.scope)
    say(f"{pins} pins and ports written to {args.output}, {missing} connected pins on nets with no activity")


if __name__ == "__main__":
    main()
