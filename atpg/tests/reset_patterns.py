#!/usr/bin/env python3
"""Reset patterns from the scan chains of a netlist"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

ATPG = Path(__file__).resolve().parent.parent
ROOT = ATPG.parent
sys.path.insert(0, str(ATPG))
sys.path.insert(0, str(ROOT / "scripts"))
import patterns  # noqa: E402
from check_scan_chains import CHAINS, LOCKUP, OUTPUT_GATE, trace_chain  # noqa: E402
from netlist import CELL_LEF, Netlist  # noqa: E402
from simulation import SRAM_LEF  # noqa: E402

RESET_TO_ZERO = re.compile(r"__sdfrtp_\d+$")
SET_TO_ONE = re.compile(r"__sdfstp_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]+_\d+$")
PLAIN_FLOP = re.compile(r"__sdf[rsx]tp_\d+$")
TIE = re.compile(r"__conb_\d+$")
CLOCKS = ("clk", "ref_clk")
INPUTS = ([f"scan_in[{index}]" for index in range(CHAINS)] + ["evt_valid"]
          + [f"evt_data[{index}]" for index in range(32)] + ["sts_ready"]
          + [f"xoff[{index}]" for index in range(4)])
OUTPUTS = ([f"scan_out[{index}]" for index in range(CHAINS)] + ["evt_ready", "sts_valid"]
           + [f"sts_data[{index}]" for index in range(32)] + [f"grant_valid[{index}]" for index in range(4)]
           + [f"grant_flow[{index}]" for index in range(32)])


def say(message):
    print(f"reset_patterns: {message}", flush=True)


class Chain:
    """The flops of one chain from its scan input, what reset leaves in
    each, and the inversions between them and the ports"""

    def __init__(self, netlist, index):
        cells, start, _, gated = trace_chain(netlist, index)
        if start != f"scan_in[{index}]" or not gated:
            raise RuntimeError(f"chain {index} does not run from scan_in[{index}] to a gated scan_out[{index}]")
        self.flops = []
        self.reset = []
        self.in_inverted = []
        inverted = False
        for cell in cells:
            master = netlist.master(cell)
            pin = "D" if LOCKUP.search(master) else "SCD"
            _, more = netlist.through_repeaters(netlist.net(cell, pin))
            inverted ^= more
            if LOCKUP.search(master):
                continue
            if not SCAN_FLOP.search(master) or netlist.net(cell, "Q") is None:
                raise RuntimeError(f"chain {index}: {cell} ({master}) has no Q output")
            self.flops.append(cell)
            self.in_inverted.append(inverted)
            self.reset.append(0 if RESET_TO_ZERO.search(master) else 1 if SET_TO_ONE.search(master) else None)

        # Scan output: AND gate with test_mode, maybe behind repeaters
        net, inverted = netlist.through_repeaters(f"scan_out[{index}]")
        gate = netlist.driver[net][0]
        if not OUTPUT_GATE.search(netlist.master(gate)):
            raise RuntimeError(f"scan_out[{index}] is not driven by an AND gate")
        for pin in ("A", "B"):
            source, more = netlist.through_repeaters(netlist.net(gate, pin))
            if source != "test_mode":
                self.out_inverted = inverted ^ more
        self.length = len(self.flops)

    def loaded(self, load):
        """Flop values, from the scan input side, after load (first
        character driven first)"""
        return [int(load[self.length - 1 - position]) ^ self.in_inverted[position]
                for position in range(self.length)]

    def unload(self, values):
        """What scan_out shows of values (None for unknown), last flop
        first, given the inversions between each flop and the next"""
        text = []
        inverted = self.out_inverted
        for position in reversed(range(self.length)):
            text.append("X" if values[position] is None else str(values[position] ^ inverted))
            if position:
                inverted ^= self.in_inverted[position] ^ self.in_inverted[position - 1]
        return "".join(text)

    def after_reset(self, values):
        return [value if reset is None else reset for value, reset in zip(values, self.reset)]


def captured(netlist, chains, values):
    """Flop values after a capture edge where they follow from the loaded
    values alone: a plain flop on an ungated clock whose D is tied or taken
    from another flop's Q. Every other flop is unknown."""
    where = {cell: (index, position) for index, chain in enumerate(chains)
             for position, cell in enumerate(chain.flops)}
    after = [[None] * chain.length for chain in chains]
    known = 0
    for index, chain in enumerate(chains):
        for position, cell in enumerate(chain.flops):
            if not PLAIN_FLOP.search(netlist.master(cell)):
                continue
            clock, _ = netlist.through_repeaters(netlist.net(cell, "CLK"))
            if clock not in CLOCKS:
                continue
            source, inverted = netlist.through_repeaters(netlist.net(cell, "D"))
            driver, pin = netlist.driver.get(source, (None, None))
            if driver in where and pin == "Q":
                other = values[where[driver][0]][where[driver][1]]
                after[index][position] = other ^ int(inverted)
            elif driver and TIE.search(netlist.master(driver)):
                after[index][position] = int(pin == "HI") ^ inverted
            else:
                continue
            known += 1
    return after, known


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--random", type=int, default=4, help="reset patterns with random loads")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, [CELL_LEF, SRAM_LEF])
    chains = [Chain(netlist, index) for index in range(CHAINS)]
    longest = max(chain.length for chain in chains)
    for index, chain in enumerate(chains):
        say(f"chain {index}: {chain.length} flops, {chain.reset.count(0)} reset to 0, "
            f"{chain.reset.count(1)} set to 1")
    generator = random.Random(args.seed)

    # Flush: pairs of ones and zeros, a different phase on every chain
    cycles = 2 * longest
    flush_in = ["".join("1" if (cycle + index) % 4 < 2 else "0" for cycle in range(cycles))
                for index in range(CHAINS)]
    flush_out = []
    for chain, text in zip(chains, flush_in):
        inverted = chain.in_inverted[-1] ^ chain.out_inverted
        shown = "".join(str(int(value) ^ inverted) for value in text[:cycles - chain.length])
        flush_out.append("X" * chain.length + shown)
    flush = patterns.Flush(cycles, flush_in, flush_out)

    # Loads: all ones, all zeros, alternating, then random ones
    def fill(make):
        return [make(chain) for chain in chains]
    loads = [fill(lambda chain: "1" * chain.length), fill(lambda chain: "0" * chain.length),
             fill(lambda chain: ("10" * chain.length)[:chain.length])]
    loads += [fill(lambda chain: "".join(generator.choice("01") for _ in range(chain.length)))
              for _ in range(args.random)]

    # Each load as a reset pattern
    pattern_list = []
    for load in loads:
        values = [chain.loaded(text) for chain, text in zip(chains, load)]
        unload = [chain.unload(chain.after_reset(value)) for chain, value in zip(chains, values)]
        pattern_list.append(patterns.Pattern(len(pattern_list) + 1, "reset", load, unload))

    # The random loads as capture patterns: scan_out strobed before the
    # capture edge shows the last flop of each chain
    for load in loads[3:]:
        values = [chain.loaded(text) for chain, text in zip(chains, load)]
        strobe = "".join(chain.unload(value)[0] for chain, value in zip(chains, values))
        strobe += "X" * (len(OUTPUTS) - CHAINS)
        after, known = captured(netlist, chains, values)
        unload = [chain.unload(value) for chain, value in zip(chains, after)]
        pattern_list.append(patterns.Pattern(len(pattern_list) + 1, "capture", load, unload,
                                             "0" * len(INPUTS), strobe))
    say(f"capture patterns expect {known} flops that follow from the load alone")
    pattern_list.append(patterns.Pattern(len(pattern_list) + 1, "reset", loads[0], pattern_list[0].unload))

    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    pattern_set = patterns.PatternSet(
        design="cell_scheduler", netlist=digest, period_ns=40,
        hold={"test_mode": 1, "rst_n": 1, "ref_rst_n": 1},
        chains=[patterns.Chain(index, chain.length, f"scan_in[{index}]", f"scan_out[{index}]")
                for index, chain in enumerate(chains)],
        inputs=INPUTS, outputs=OUTPUTS, flush=flush, patterns=pattern_list)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    patterns.write(args.output, pattern_set,
                   [f"Written by atpg/tests/reset_patterns.py from {Path(args.netlist).name}",
                    "Reset patterns expect sdfrtp flops at 0, sdfstp at 1 and the rest as loaded"])
    say(f"wrote {args.output}: flush of {cycles} cycles, {len(pattern_list)} patterns")


if __name__ == "__main__":
    main()
