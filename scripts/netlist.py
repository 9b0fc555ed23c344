"""Gate netlist reader"""

import os
import re
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$")
INVERTER = re.compile(r"__(bufinv|inv|clkinv|clkinvlp)_\d+$")


def plain(name):
    """A Verilog name without the escape that it may carry"""
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def read_pin_directions(lef_files):
    """Output pins of every cell, from the LEF views"""
    outputs = {}
    for lef in lef_files:
        master = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return outputs


class Netlist:
    """Instances, ports and connections of one flat module"""

    def __init__(self, path, lef_files):
        text = Path(path).read_text()
        self.outputs = read_pin_directions(lef_files)
        self.inputs = set()
        self.output_ports = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.output_ports).update(bits)
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}

        unknown = sorted({master for master, _ in self.cells.values() if master not in self.outputs})
        if unknown:
            raise ValueError(f"no LEF view for {', '.join(unknown)}")

        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def net(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def resolve(self, net):
        """The net that an assign statement names as the source of net"""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def through_repeaters(self, net):
        """Walk back from a net through buffers and inverters. Returns the
        first net not driven by one, and whether the walk inverted."""
        inverted = False
        seen = set()
        net = self.resolve(net)
        while net in self.driver and net not in seen:
            seen.add(net)
            cell, _ = self.driver[net]
            master = self.master(cell)
            if not REPEATER.search(master):
                break
            inverted ^= bool(INVERTER.search(master))
            net = self.resolve(self.net(cell, "A"))
        return net, inverted
