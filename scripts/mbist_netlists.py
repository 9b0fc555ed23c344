#!/usr/bin/env python3
"""Bad netlist copies for the MBIST proofs"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(((?:[^;])*?)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}


def say(message):
    print(f"mbist_netlists: {message}", flush=True)


def bits(net):
    """The bits of a pin's connection, a concatenation read from the left"""
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in net[1:-1].split(" , ")] if " , " in net else \
               [part.strip() for part in net[1:-1].split(",")]
    return [net]


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.driver = {}
        self.readers = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.readers[net].append((name, pin))

    def find(self, pattern):
        names = [name for name in self.cells if re.match(pattern, name.lstrip("\\"))]
        if len(names) != 1:
            sys.exit(f"mbist_netlists: {len(names)} instances match {pattern}")
        return names[0]

    def inputs(self, name):
        _, pins, _ = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in OUTPUTS}

    def macro_net(self, macro, port, bit):
        """The net on one bit of a macro pin"""
        _, pins, _ = self.cells[macro]
        nets = bits(pins[port])
        return nets[len(nets) - 1 - bit]

    def logic_driver(self, net):
        """The first cell behind buffers that drives a net"""
        while net in self.driver:
            name = self.driver[net]
            cell = self.cells[name][0].split("__")[-1]
            inputs = self.inputs(name)
            if len(inputs) == 1 and re.match(r"(clk)?buf", cell):
                net = next(iter(inputs.values()))
                continue
            return name
        sys.exit(f"mbist_netlists: no cell drives {net}")

    def reconnect(self, changes):
        """The text with pins of instances on other nets: (name, pin, net)"""
        text = self.text
        for name, pin, net in sorted(changes, key=lambda change: self.cells[change[0]][2][0], reverse=True):
            start, end = self.cells[name][2]
            body = text[start:end]
            pattern = re.compile(r"(\." + pin + r"\s*\(\s*)((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)(\s*\))")
            body, count = pattern.subn(lambda m: m.group(1) + (net + " " if net.startswith("\\") else net) + m.group(3),
                                       body, count=1)
            if count != 1:
                sys.exit(f"mbist_netlists: no pin {pin} on {name}")
            text = text[:start] + body + text[end:]
        return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--copies", default="collar_swap,status_entry",
                        help="copies to write, of collar_swap, status_entry and pin_swap")
    args = parser.parse_args()
    copies = args.copies.split(",")

    netlist = Netlist(Path(args.netlist).read_text())
    output_dir = Path(args.output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)

    def write(copy, text, where, change):
        (output_dir / f"{copy}.v").write_text(text)
        (output_dir / f"{copy}.expect").write_text(where + "\n")
        say(f"{copy}: {change}; the proof must differ at {where}")

    macro = netlist.find(r"u_lane\[1\]\.u_state_ram\.u_macro$")

    # Swap the nets on lane 1's state SRAM pins addr0[3] and addr0[4], for a
    # netlist whose collar logic is not a plain multiplexer a pin
    if "pin_swap" in copies:
        _, pins, _ = netlist.cells[macro]
        nets = bits(pins["addr0"])
        if len(nets) != 8 or not pins["addr0"].strip().startswith("{"):
            sys.exit(f"mbist_netlists: {macro}/addr0 is {pins['addr0']}, eight bits expected")
        third, fourth = len(nets) - 1 - 3, len(nets) - 1 - 4
        nets[third], nets[fourth] = nets[fourth], nets[third]
        concatenation = "{" + " , ".join(nets) + " }"
        write("pin_swap", netlist.reconnect([(macro, "addr0", concatenation)]),
              r"u_lane\[1\]\.u_state_ram\.u_macro\.addr0\[[34]\]",
              f"{macro} has the nets of addr0[3] and addr0[4] swapped")
    if "collar_swap" not in copies and "status_entry" not in copies:
        return

    # Swap the two data inputs of the multiplexer on lane 1's state SRAM
    # pin addr0[3]. The select nets are those that the multiplexer of the
    # next pin reads too.
    mux = netlist.logic_driver(netlist.macro_net(macro, "addr0", 3))
    neighbour = netlist.logic_driver(netlist.macro_net(macro, "addr0", 4))
    shared = set(netlist.inputs(neighbour).values())
    data = [(pin, net) for pin, net in netlist.inputs(mux).items() if net not in shared]
    if len(data) != 2:
        sys.exit(f"mbist_netlists: {mux} has data inputs {data}, two expected")
    (first_pin, first_net), (second_pin, second_net) = data
    write("collar_swap", netlist.reconnect([(mux, first_pin, second_net), (mux, second_pin, first_net)]),
          r"(u_lane\[1\]\.u_state_ram\.u_macro\.addr0\[3\]|observe_lane1_state\[0\])",
          f"{mux} ({netlist.cells[mux][0]}) has {first_pin} and {second_pin} swapped")

    # Load status entry 2's bit 12, the state SRAM fail flag of lane 0, from
    # the input of entry 1's, as if its flag logic were built for entry 1
    source = netlist.find(r"u_decoder\.status_mem\[1\]\[12\]\$")
    target = netlist.find(r"u_decoder\.status_mem\[2\]\[12\]\$")
    net = netlist.inputs(source)["D"]
    write("status_entry", netlist.reconnect([(target, "D", net)]),
          r"(u_decoder\.status_mem\[2\]\[12\]|sts_data)",
          f"{target}/D moved from {netlist.inputs(target)['D']} to {net}, the input of {source}")


if __name__ == "__main__":
    main()
