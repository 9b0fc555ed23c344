#!/usr/bin/env python3
"""Bad netlist copies for the SRAM test point proofs"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\\\S+|[\w$]+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")
OBSERVE = re.compile(r"^\\(u_lane\[(\d+)\]\.u_(state|param)_ram)\.u_test_points\.observe\[(\d+)\]")

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def say(message):
    print(f"test_point_netlists: {message}", flush=True)


def net_key(net):
    return net.strip()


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
            pins = {pin: net_key(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def inputs(self, name):
        cell, pins, _ = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin not in OUTPUTS}

    def polarities(self, port):
        """Nets that carry the port through buffers and inverters, with 1
        where the net is the port's complement"""
        found = {port: 0}
        todo = [port]
        while todo:
            net = todo.pop()
            for name, _ in self.readers.get(net, []):
                cell, pins, _ = self.cells[name]
                kind = cell.split("__")[-1]
                if len(self.inputs(name)) != 1 or not re.match(r"(clk)?(buf|inv)", kind):
                    continue
                flip = 1 if "inv" in kind else 0
                for pin, out in pins.items():
                    if pin in OUTPUTS and out not in found:
                        found[out] = found[net] ^ flip
                        todo.append(out)
        return found

    def gates(self, register, test_mode):
        """The gates ahead of a register's XOR tree, each with its test_mode
        pin and its tap pin"""
        _, pins, _ = self.cells[register]
        leaves, todo, seen = [], [pins["D"]], set()
        while todo:
            net = todo.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            cell = self.cells[name][0].split("__")[-1]
            inputs = self.inputs(name)
            held = [pin for pin, source in inputs.items() if source in test_mode]
            if re.match(r"x(n)?or", cell) or (len(inputs) == 1 and not held):
                todo.extend(inputs.values())
            elif len(held) == 1 and len(inputs) == 2:
                tap = next(pin for pin in inputs if pin != held[0])
                leaves.append((name, held[0], tap))
            else:
                sys.exit(f"test_point_netlists: {name} ({cell}) ahead of {register} is neither XOR nor a tap gate")
        return sorted(leaves)

    def reconnect(self, name, pin, net):
        """The text with one pin of one instance on another net"""
        start, end = self.cells[name][2]
        body = self.text[start:end]
        pattern = re.compile(r"(\." + pin + r"\s*\(\s*)((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)(\s*\))")
        body, count = pattern.subn(lambda m: m.group(1) + (net + " " if net.startswith("\\") else net) + m.group(3),
                                   body, count=1)
        if count != 1:
            sys.exit(f"test_point_netlists: no pin {pin} on {name}")
        return self.text[:start] + body + self.text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    test_mode = netlist.polarities("test_mode")
    registers = {}
    for name in netlist.cells:
        match = OBSERVE.match(name)
        if match:
            registers[(match.group(1), int(match.group(4)))] = name
    if not registers:
        sys.exit(f"test_point_netlists: {args.netlist} has no observe registers")
    say(f"{len(registers)} observe registers, test_mode on {len(test_mode)} nets")
    output_dir = Path(args.output_dir)
    output_dir.mkdir(parents=True, exist_ok=True)

    def write(copy, text, port, change):
        (output_dir / f"{copy}.v").write_text(text)
        (output_dir / f"{copy}.expect").write_text(port + "\n")
        say(f"{copy}: {change}; the proof must differ at {port}")

    # Move the first tap of lane 0's state register 1 onto the net of the
    # same tap in lane 1
    victim = netlist.gates(registers[("u_lane[0].u_state_ram", 1)], test_mode)[0]
    donor = netlist.gates(registers[("u_lane[1].u_state_ram", 1)], test_mode)[0]
    source = netlist.inputs(donor[0])[donor[2]]
    old = netlist.inputs(victim[0])[victim[2]]
    write("moved_tap", netlist.reconnect(victim[0], victim[2], source), "observe_lane0_state[1]",
          f"{victim[0]}/{victim[2]} moved from {old} to {source}, the tap of {donor[0]}")

    # Hold one AND gate of lane 2's parameter register 3 by scan_en
    for name, held, _ in netlist.gates(registers[("u_lane[2].u_param_ram", 3)], test_mode):
        kind = netlist.cells[name][0].split("__")[-1]
        if kind.startswith("and2") and test_mode[netlist.inputs(name)[held]] == 0:
            write("scan_en_gate", netlist.reconnect(name, held, "scan_en"), "observe_lane2_param[3]",
                  f"{name}/{held} ({kind}) moved from {netlist.inputs(name)[held]} to scan_en")
            break
    else:
        sys.exit("test_point_netlists: no AND gate on test_mode ahead of lane 2's parameter register 3")


if __name__ == "__main__":
    main()
