#!/usr/bin/env python3
"""Loads of the test-point observe registers in a routed netlist

Every observe register must reach, through buffers and inverters, only the
scan input of a scan flop or a chain's scan_out gate. With scan_en low a scan
flop ignores that input, so nothing that the registers capture at speed
reaches another register or an output, which is what takes the paths into
them off in mode mbist.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import CELL_LEF, REPEATER, Netlist  # noqa: E402

OBSERVE = re.compile(r"\.u_test_points\.observe\[\d+\]\$")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")


def say(message):
    print(f"check_observe_loads: {message}", flush=True)


def loads_beyond_repeaters(netlist, net):
    """The loads of a net, followed through buffers and inverters"""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.output_ports:
            found.append(("port", net))
        for alias, source in netlist.aliases.items():
            if source == net:
                pending.append(alias)
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if REPEATER.search(master):
                for out_pin in netlist.outputs[master]:
                    out = netlist.net(cell, out_pin)
                    if out:
                        pending.append(out)
            else:
                found.append((cell, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF views besides the kit's cells")
    parser.add_argument("--expect", type=int, required=True, help="number of observe registers")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, [CELL_LEF] + args.lef)
    registers = sorted(cell for cell in netlist.cells if OBSERVE.search(cell))
    say(f"{len(registers)} observe registers in {args.netlist}")
    if len(registers) != args.expect:
        say(f"FAIL: {args.expect} observe registers expected")
        sys.exit(1)

    faults = 0
    for register in registers:
        output = netlist.net(register, "Q")
        if output is None:
            say(f"FAIL: {register} has no Q")
            faults += 1
            continue
        for cell, pin in loads_beyond_repeaters(netlist, output):
            if cell == "port":
                say(f"FAIL: {register} reaches output {pin}")
                faults += 1
            elif pin == "SCD" or (SCAN_OUT_GATE.match(cell) and pin in ("A", "B")):
                continue
            else:
                say(f"FAIL: {register} reaches {cell}/{pin} ({netlist.master(cell)})")
                faults += 1
    if faults:
        say(f"FAIL: {faults} loads outside the chains")
        sys.exit(1)
    say("PASS: every observe register reaches only scan inputs and scan_out gates")


if __name__ == "__main__":
    main()
