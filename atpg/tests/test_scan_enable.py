#!/usr/bin/env python3
"""Held scan enables graded against every start state of a small netlist"""

import argparse
import copy
import os
import random
import sys
import tempfile
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(1, str(ROOT / "atpg"))

from atpg import chains as chain_reader  # noqa: E402
from atpg import liberty, patterns, sequence  # noqa: E402
from atpg.engine import Model as Engine  # noqa: E402
from atpg.generate import Generator  # noqa: E402
from atpg.model import AND, BUF, CONST1, NAND, NOR, NOT, OR, SOURCE, XNOR, Model  # noqa: E402
from atpg.tests.checks import Checks  # noqa: E402
import apply_patterns  # noqa: E402

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
HD = "sky130_fd_sc_hd__"
X = sequence.X

# Two chains of three flops. Flop f takes its data enable from u, f and b,
# and b lies after it on chain 0; flop w takes its data enable from y, which
# lies after it on chain 1. The buffer se_buffer drives the scan enables of
# u and f.
NETLIST = f"""module top (clk, scan_en, test_mode, a, b, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input [1:0] scan_in;
 output [1:0] scan_out;
 {HD}buf_1 se_buffer (.A(scan_en), .X(se_low));
 {HD}sdfxtp_1 u (.CLK(clk), .D(fq), .SCD(scan_in[0]), .SCE(se_low), .Q(uq));
 {HD}sedfxtp_1 f (.CLK(clk), .D(vq), .DE(de), .SCD(uq), .SCE(se_low), .Q(fq));
 {HD}sdfxtp_1 b_reg (.CLK(clk), .D(a), .SCD(fq), .SCE(scan_en), .Q(bq));
 {HD}and2_1 fb_gate (.A(fq), .B(bq), .X(fb));
 {HD}or2_1 de_gate (.A(uq), .B(fb), .X(de));
 {HD}and2_1 out0 (.A(bq), .B(test_mode), .X(scan_out[0]));
 {HD}sdfxtp_1 v (.CLK(clk), .D(b), .SCD(scan_in[1]), .SCE(scan_en), .Q(vq));
 {HD}sedfxtp_1 w (.CLK(clk), .D(a), .DE(yq), .SCD(vq), .SCE(scan_en), .Q(wq));
 {HD}sdfxtp_1 y (.CLK(clk), .D(vq), .SCD(wq), .SCE(scan_en), .Q(yq));
 {HD}and2_1 out1 (.A(yq), .B(test_mode), .X(scan_out[1]));
endmodule
"""

# A pattern after which f's machine can pass every compare, while the
# loaded contents would show its fault in the unload
LOADS = [["101", "111"]]
FORCES = ["0001"]

CUT = "f/SCE"
SETTLED = "w/SCE"


def say(message):
    print(f"test_scan_enable: {message}", flush=True)


check = Checks(say)


class Small:
    """The netlist, its chains, and a two-valued simulation of every start
    state at once, one bit of a Python integer a state"""

    def __init__(self, folder):
        path = Path(folder) / "top.v"
        path.write_text(NETLIST)
        self.model = Model(str(path), liberty.Library([CELLS]), clocks=("clk",))
        self.chains = chain_reader.trace_all(chain_reader.from_model(self.model), 2)
        self.inputs = list(self.model.netlist.inputs)
        self.states = 1 << len(self.model.registers)
        self.all = (1 << self.states) - 1
        self.start = [sum(1 << state for state in range(self.states) if state >> index & 1)
                      for index in range(len(self.model.registers))]

    def fault(self, site, value):
        return self.model.faults[2 * self.model.site_index[site] + value]

    def run(self, cycles, injections=(), start=None):
        """Outputs of every cycle, each an integer over the start states"""
        model = self.model
        forced = dict(injections)
        nodes, high, _ = sequence.engine_inputs(model, cycles)
        state = list(self.start if start is None else start)
        trace = []
        for cycle in range(cycles.count):
            source = {int(node): self.all if high[cycle, column] else 0 for column, node in enumerate(nodes)}
            for register, value in zip(model.registers, state):
                source[register.state] = value
            values = [0] * model.size
            for node in range(model.size):
                op = model.op[node]
                inputs = [values[fanin] for fanin in model.fanin_lists[node]]
                if op == SOURCE:
                    value = source[node]
                elif op < SOURCE:
                    value = self.all if op == CONST1 else 0
                elif op in (BUF, NOT):
                    value = inputs[0]
                elif op in (AND, NAND):
                    value = self.all
                    for term in inputs:
                        value &= term
                elif op in (OR, NOR):
                    value = 0
                    for term in inputs:
                        value |= term
                else:
                    value = 0
                    for term in inputs:
                        value ^= term
                if op in (NOT, NAND, NOR, XNOR):
                    value ^= self.all
                values[node] = (self.all if forced[node] else 0) if node in forced else value
            trace.append([values[model.outputs[port]] for port in cycles.outputs])
            state = [values[register.next] for register in model.registers]
        return trace

    def failing(self, cycles, injections):
        """The start states from which the machine fails a compare"""
        trace = self.run(cycles, injections)
        failed = 0
        for cycle, row in enumerate(trace):
            for column, value in enumerate(row):
                expected = cycles.expected[cycle, column]
                if expected != X:
                    failed |= value ^ (self.all if expected else 0)
        return failed

    def pattern_set(self, loads, forces):
        """A flush as the generator makes it and capture patterns, each
        expected bit known where every start state agrees"""
        flush = Generator.flush_sequence(SimpleNamespace(chains=self.chains))
        chains = [patterns.Chain(chain.index, chain.length, chain.scan_in, chain.scan_out) for chain in self.chains]
        unknown = ["X" * chain.length for chain in self.chains]
        pattern_set = patterns.PatternSet(
            "top", "0" * 64, 40, {"test_mode": 1}, chains, ["a", "b", "scan_in[0]", "scan_in[1]"],
            ["scan_out[0]", "scan_out[1]"], patterns.Flush(len(flush), [flush] * 2, ["X" * len(flush)] * 2),
            [patterns.Pattern(number, "capture", load, list(unknown), force, "XX")
             for number, (load, force) in enumerate(zip(loads, forces), 1)])
        cycles = sequence.tester_cycles(pattern_set, self.inputs)
        good = self.run(cycles)
        text = ["X" if value not in (0, self.all) else "1" if value else "0" for row in good for value in row]
        width = len(cycles.outputs)

        def shown(cycle, port):
            return text[cycle * width + cycles.outputs.index(port)]

        outputs = [chain.scan_out for chain in self.chains]
        pattern_set.flush.scan_out = ["".join(shown(cycle, port) for cycle in range(len(flush))) for port in outputs]
        for segment in cycles.segments:
            if segment.kind in ("load", "unload") and segment.shown:
                pattern = pattern_set.patterns[segment.shown - 1]
                pattern.unload = ["".join(shown(segment.start + cycle, chain.scan_out) for cycle in range(chain.length))
                                  for chain in self.chains]
            elif segment.kind == "capture":
                pattern = pattern_set.patterns[segment.number - 1]
                pattern.strobe = "".join(shown(segment.start, port) for port in pattern_set.outputs)
        return pattern_set


def sound_grader(small, engine, pattern_set, faults):
    """The generator's grading: the flush and the patterns in tester order
    from an unknown start, the chain registers pinned"""
    model = small.model
    held = [sequence.held_scan_enables(model, model.faults[index]) for index in faults]
    cycles = sequence.tester_cycles(pattern_set, small.inputs)
    pins = sequence.chain_pins(model, small.chains, cycles, held)
    sequence.check_pins(engine, model, small.chains, cycles, pins, cycles.count)
    first, _ = sequence.simulate(engine, model, cycles, faults, pins)
    return [int(cycle) for cycle in first]


def plain_grader(small, engine, pattern_set, faults):
    """Three-valued simulation of the same cycles without pins"""
    cycles = sequence.tester_cycles(pattern_set, small.inputs)
    first, _ = sequence.simulate(engine, small.model, cycles, faults)
    return [int(cycle) for cycle in first]


def loaded_grader(small, engine, pattern_set, faults):
    """Grading that takes every chain's loaded contents as known at each
    capture, in the faulty machine too, and looks for the fault in the
    unload. It is unsound: the faulty machine never loads the flops after
    its cut."""
    cycles = sequence.tester_cycles(pattern_set, small.inputs)
    place = {flop: (chain, position) for chain in small.chains for position, flop in enumerate(chain.flops)}
    found = [-1] * len(faults)
    for segment in cycles.segments:
        if segment.kind != "capture":
            continue
        pattern = pattern_set.patterns[segment.number - 1]
        start = []
        for register in small.model.registers:
            chain, position = place[register.name]
            bit = int(pattern.load[chain.index][chain.length - 1 - position]) ^ chain.load_inversion[position]
            start.append(small.all if bit else 0)
        span = slice(segment.start, segment.start + 1 + max(chain.length for chain in small.chains))
        part = sequence.Cycles(cycles.inputs, cycles.outputs, cycles.values[span], cycles.expected[span],
                               cycles.edge[span])
        for number, index in enumerate(faults):
            trace = small.run(part, small.model.faults[index].injections, start)
            for cycle, row in enumerate(trace):
                expected = part.expected[cycle]
                if found[number] < 0 and any(value != (small.all if want else 0)
                                             for value, want in zip(row, expected) if want != X):
                    found[number] = segment.start + cycle
    return found


def schedule_agrees():
    """The cycles against the bench's own schedule of a file with a reset
    pattern between two capture patterns"""
    pattern_set = patterns.PatternSet(
        "cell_scheduler", "0" * 64, 40, {"test_mode": 1, "rst_n": 1, "ref_rst_n": 1},
        [patterns.Chain(0, 3, "scan_in[0]", "scan_out[0]"), patterns.Chain(1, 4, "scan_in[1]", "scan_out[1]")],
        ["evt_valid", "scan_in[0]", "scan_in[1]"], ["evt_ready", "scan_out[0]", "scan_out[1]"],
        patterns.Flush(6, ["010101", "001100"], ["XXX010", "XXXX00"]),
        [patterns.Pattern(1, "capture", ["101", "1100"], ["X1X", "0011"], "100", "X01"),
         patterns.Pattern(2, "reset", ["000", "1111"], ["000", "X11X"]),
         patterns.Pattern(3, "capture", ["011", "0101"], ["110", "1X00"], "011", "1X0")])
    inputs = ["clk", "ref_clk", "rst_n", "ref_rst_n", "scan_en", "test_mode", "evt_valid", "scan_in[0]", "scan_in[1]"]
    cycles = sequence.tester_cycles(pattern_set, inputs)
    schedule = apply_patterns.Schedule(pattern_set)
    part = apply_patterns.Part(0, True, [1, 2, 3])
    with tempfile.TemporaryDirectory() as folder:
        schedule.build(part, Path(folder) / "vectors.txt")
        lines = (Path(folder) / "vectors.txt").read_text().split("\n")[:-1]
    check("schedule: as many cycles as the bench applies", len(lines) == cycles.count,
          f"{len(lines)} and {cycles.count}")
    column = {port: index for index, port in enumerate(inputs)}
    driven = {"scan_en": 1, "scan_in[0]": 0, "scan_in[1]": 0, "evt_valid": 0}
    faults = []
    for cycle, line in enumerate(lines[:cycles.count]):
        words = line.split()
        word = int(words[0], 16)
        if cycle + 1 < len(lines) and cycles.edge[cycle] != (int(lines[cycle + 1].split()[0], 16) >> 24 & 1):
            faults.append(f"edge after cycle {cycle}")
        if not word >> 28 & 1:
            driven["scan_en"] = word >> 25 & 1
            if word >> 27 & 1:
                force = int(words[1], 16)
                for port in ("evt_valid", "scan_in[0]", "scan_in[1]"):
                    driven[port] = force >> apply_patterns.FORCED.index(port) & 1
            else:
                driven.update({"scan_in[0]": word & 1, "scan_in[1]": word >> 1 & 1, "evt_valid": 0})
        for port, value in list(driven.items()) + [("rst_n", 0 if word >> 26 & 1 else 1)]:
            if cycles.values[cycle, column[port]] != value:
                faults.append(f"{port} in cycle {cycle}")
        for chain in range(2):
            port = cycles.outputs.index(f"scan_out[{chain}]")
            compared = word >> (16 + chain) & 1
            if word >> 27 & 1:
                strobe, mask = int(words[2], 16), int(words[3], 16)
                compared |= mask >> chain & 1
                value = strobe >> chain & 1
            else:
                value = word >> (8 + chain) & 1
            want = cycles.expected[cycle, port]
            if (want != X) != bool(compared) or (compared and want != value):
                faults.append(f"scan_out[{chain}] in cycle {cycle}")
    check("schedule: the same inputs, edges, resets and compares in every cycle", not faults, ", ".join(faults[:4]))


def held_enables(small):
    model = small.model
    cases = [("f/SCE", 0, {"f"}), ("se_buffer/A", 0, {"u", "f"}), ("se_buffer/X", 0, {"u", "f"}),
             ("se_buffer/A", 1, None), ("f/DE", 0, None), ("w/SCE", 1, None), ("fb_gate/A", 0, None),
             ("scan_en", 0, {"u", "f", "b_reg", "v", "w", "y"})]
    for site, value, want in cases:
        found = sequence.held_scan_enables(model, small.fault(site, value))
        check(f"held scan enables of {site} stuck-at-{value}: {', '.join(sorted(want)) if want else 'none'}",
              found == want, ", ".join(sorted(found)) if found else "none")


def pin_check(small, engine):
    """The pins' chain arithmetic held against the compares, with the
    chains as traced and with two flops of chain 0 swapped"""
    pattern_set = small.pattern_set(LOADS, FORCES)
    cycles = sequence.tester_cycles(pattern_set, small.inputs)
    held = [{"f"}]
    pins = sequence.chain_pins(small.model, small.chains, cycles, held)
    count = sequence.check_pins(engine, small.model, small.chains, cycles, pins, cycles.count)
    check("pin check: every pin matches the compare it relies on", count > 0, f"{count} pins")
    swapped = [copy.copy(chain) for chain in small.chains]
    swapped[0].flops = ["u", "b_reg", "f"]
    pins = sequence.chain_pins(small.model, swapped, cycles, held)
    try:
        sequence.check_pins(engine, small.model, swapped, cycles, pins, cycles.count)
        refused = ""
    except ValueError as error:
        refused = str(error)
    check("pin check: chains with f and b_reg swapped are refused", bool(refused), refused)


def planted(small, engine, grader, name):
    """The cut case and the settled case against the truth of every start"""
    pattern_set = small.pattern_set(LOADS, FORCES)
    cycles = sequence.tester_cycles(pattern_set, small.inputs)
    cut, settled = small.fault(CUT, 0), small.fault(SETTLED, 0)
    passing = [state for state in range(small.states) if not small.failing(cycles, cut.injections) >> state & 1]
    check(f"truth: {CUT} stuck-at-0 passes every compare from {len(passing)} of {small.states} start states, "
          "so it is not detected", bool(passing), f"such as state {passing[0]}" if passing else "")
    check(f"truth: {SETTLED} stuck-at-0 fails from every start state",
          small.failing(cycles, settled.injections) == small.all)
    first = grader(small, engine, pattern_set, [cut.representative, settled.representative])
    check(f"{name}: {CUT} stuck-at-0, whose data-enable register b lies after the cut, is not counted detected",
          first[0] < 0, f"counted at cycle {first[0]}" if first[0] >= 0 else "")
    return first, cycles


def random_sets(small, engine, grader, name, trials):
    """Random patterns: every fault that the grading counts detected must
    fail from every start state"""
    chooser = random.Random(1)
    faults = [small.fault(f"{flop}/SCE", 0).representative for flop in ("u", "f", "b_reg", "v", "w", "y")]
    faults.append(small.fault("se_buffer/A", 0).representative)
    counted = wrong = 0
    example = ""
    for _ in range(trials):
        count = chooser.randint(1, 3)
        loads = [["".join(chooser.choice("01") for _ in range(chain.length)) for chain in small.chains]
                 for _ in range(count)]
        forces = ["".join(chooser.choice("01") for _ in range(4)) for _ in range(count)]
        pattern_set = small.pattern_set(loads, forces)
        cycles = sequence.tester_cycles(pattern_set, small.inputs)
        for index, cycle in zip(faults, grader(small, engine, pattern_set, faults)):
            if cycle < 0:
                continue
            counted += 1
            if small.failing(cycles, small.model.faults[index].injections) != small.all:
                wrong += 1
                example = example or f"{small.model.sites[small.model.faults[index].site].name} with loads {loads}"
    check(f"{name}: of {counted} faults counted detected over {trials} random pattern sets, every one fails "
          "from every start state", wrong == 0 and counted > 0, f"{wrong} do not, such as {example}" if wrong else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad-grader", action="store_true",
                        help="grade with the loaded contents taken as known, which the checks must fail")
    parser.add_argument("--trials", type=int, default=60)
    args = parser.parse_args()

    folder = tempfile.mkdtemp(prefix="atpg_scan_enable_")
    small = Small(folder)
    engine = Engine(small.model.op, small.model.start, small.model.fanin, threads=2)
    say(f"netlist of {len(small.model.registers)} flops, chains "
        + ", ".join("-".join(chain.flops) for chain in small.chains))
    schedule_agrees()
    held_enables(small)
    pin_check(small, engine)

    name, grader = ("grading with loaded contents", loaded_grader) if args.bad_grader else \
        ("sound grading", sound_grader)
    first, cycles = planted(small, engine, grader, name)
    if not args.bad_grader:
        check(f"sound grading: {SETTLED} stuck-at-0, whose data-enable register y lies after the cut, is detected "
              "by the flush", first[1] >= 0 and cycles.pattern_of(first[1]) is None, f"cycle {first[1]}")
        plain = plain_grader(small, engine, small.pattern_set(LOADS, FORCES),
                             [small.fault(SETTLED, 0).representative])
        check(f"three-valued grading without pins leaves {SETTLED} stuck-at-0 undetected", plain[0] < 0)
        loaded = loaded_grader(small, engine, small.pattern_set(LOADS, FORCES),
                               [small.fault(CUT, 0).representative])
        check(f"grading with loaded contents counts {CUT} stuck-at-0 detected, so the check above fails on it",
              loaded[0] >= 0, f"in cycle {loaded[0]}")
    random_sets(small, engine, grader, name, args.trials)
    check.finish()


if __name__ == "__main__":
    main()
