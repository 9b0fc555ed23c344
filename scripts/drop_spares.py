#!/usr/bin/env python3
"""Netlist without its spare cells"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import ROLES, SPARE_NAME, CheckError, Netlist, read_lef, readers  # noqa: E402
import spare_connections  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


def say(message):
    print(f"drop_spares: {message}", flush=True)


def refuse(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def whole_lines(text, start, end):
    """Widen a span to the lines it fills alone"""
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip() == "":
        end = line_end
    return start, end


def escape(name):
    return name if PLAIN.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True, help="netlist without the spares")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()

    # Read the netlist
    try:
        lef = read_lef(args.lef)
        netlist = Netlist(args.netlist)
    except CheckError as error:
        refuse(str(error))
    if netlist.unparsed:
        refuse(f"{len(netlist.unparsed)} statements do not parse, the first at {netlist.unparsed[0]}")

    # Find the spares
    spares = set()
    for cell in netlist.cells:
        found = SPARE_NAME.match(cell)
        if found and found.group(2) in ROLES:
            spares.add(cell)
        elif cell.startswith("spare_"):
            refuse(f"{cell} is named as a spare but has no spare role")
    if not spares:
        refuse(f"no spare cells in {args.netlist}")
    say(f"{len(spares)} spare cells in {args.netlist}")

    # Keep the spares in use and the tie cells that they or the fix read
    kept = set()
    if args.connections:
        try:
            connections = spare_connections.read(args.connections)
        except spare_connections.ListError as error:
            refuse(str(error))
        absent = connections.absent(netlist.cells)
        if absent:
            refuse(f"{absent[0]}, named in {args.connections}, is not in the netlist")
        kept = connections.used(spares)
        for cell in sorted(spares - kept):
            if not cell.endswith("_tie"):
                continue
            for pin, net in netlist.pins[cell].items():
                loads = [(other, other_pin) for other, other_pin in netlist.nets.get(net, []) if other != cell]
                if net is not None and any(other in kept or connections.net(other, other_pin) == net
                                           for other, other_pin in loads):
                    kept.add(cell)
        say(f"{len(kept)} of them kept, in use by {args.connections} or tying one that is: "
            f"{', '.join(sorted(kept)) or 'none'}")
        spares -= kept

    # Refuse a spare that something reads or a tie net with other loads
    nets = set()
    for cell in sorted(spares):
        if netlist.spans[cell][2] != 1:
            refuse(f"{cell} shares its statement with other instances")
        pins = (lef.get(netlist.cells[cell]) or {}).get("pins")
        if pins is None:
            refuse(f"no LEF gives {netlist.cells[cell]}")
        for pin, net in netlist.pins[cell].items():
            if net is None:
                continue
            others = readers(netlist, net, cell, pin)
            outside = [reader for reader in others if reader.split()[0] not in spares]
            if pins.get(pin) == "OUTPUT" and not cell.endswith("_tie") and others:
                refuse(f"{cell} {pin} (net {net}) is read by {others[0]}")
            if pins.get(pin) == "OUTPUT" and outside:
                refuse(f"tie net {net} of {cell} reaches {outside[0]}, which is no spare")
            if not outside:
                nets.add(net)

    # Cut the instances and the scalar wires of their nets
    cuts = []
    for cell in spares:
        start, end, _ = netlist.spans[cell]
        cuts.append((start, end, ""))
    for kind, bounds, names, start, end in netlist.declarations:
        if kind != "wire" or bounds is not None or not nets.intersection(names):
            continue
        kept = [name for name in names if name not in nets]
        cuts.append((start, end, "wire " + ", ".join(escape(name) for name in kept) + ";" if kept else ""))
    text = netlist.text
    pieces = []
    done = 0
    for start, end, replacement in sorted(cuts):
        if not replacement:
            start, end = whole_lines(text, start, end)
        pieces += [text[done:start], replacement]
        done = end
    pieces.append(text[done:])

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(pieces))
    say(f"removed {len(spares)} spare cells and {len(nets)} nets, wrote {args.out}")


if __name__ == "__main__":
    main()
