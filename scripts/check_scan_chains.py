#!/usr/bin/env python3
"""Scan chain check of a gate netlist"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402
import spare_connections  # noqa: E402
from netlist import CELL_LEF, Netlist  # noqa: E402

ROOT = simulation.ROOT
CHAINS = 8
FLOP = re.compile(r"__(s|se|e)?df[a-z]+_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]+_\d+$")
LATCH = re.compile(r"__dl(x|r)[a-z]+_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
OUTPUT_GATE = re.compile(r"__and2_\d+$")
CLOCK_PORTS = {"clk": "core", "ref_clk": "reference"}
TB = ROOT / "tests/scan_shift_tb.sv"
CHAIN_LINE = re.compile(r"^chain (\d+): length (\d+), (\d+) bits checked, (\d+) wrong$", re.M)


def say(message):
    print(f"check_scan_chains: {message}", flush=True)


class Domains:
    """Clock domain of a register's clock pin, traced back to a clock port"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.known = {}

    def of(self, cell, pin):
        net = self.netlist.net(cell, pin)
        seen = []
        while net not in self.known:
            seen.append(net)
            net, _ = self.netlist.through_repeaters(net)
            if net in CLOCK_PORTS:
                self.known[net] = CLOCK_PORTS[net]
                break
            driver = self.netlist.driver.get(net)
            if driver is None or not CLOCK_GATE.search(self.netlist.master(driver[0])):
                self.known[net] = f"unclocked ({net})"
                break
            net = self.netlist.net(driver[0], "CLK")
        for name in seen:
            self.known[name] = self.known[net]
        return self.known[net]


def trace_chain(netlist, index):
    """Walk from scan_out back to a scan input. Returns the chain's cells
    from its input side, where it starts and whether it inverts."""
    cells = []
    on_chain = set()
    net, inverted = netlist.through_repeaters(f"scan_out[{index}]")

    # Output gate, opened by test_mode
    gated = False
    driver = netlist.driver.get(net)
    if driver and OUTPUT_GATE.search(netlist.master(driver[0])):
        inputs = {pin: netlist.through_repeaters(netlist.net(driver[0], pin)) for pin in ("A", "B")}
        others = [pin for pin, (source, _) in inputs.items() if source != "test_mode"]
        if len(others) == 1:
            gated = True
            net, more = inputs[others[0]]
            inverted ^= more
    while True:
        if net in netlist.inputs:
            start = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            start = f"the undriven net {net}"
            break
        cell, pin = driver
        master = netlist.master(cell)
        if cell in on_chain:
            start = f"a loop through {cell}"
            break
        if SCAN_FLOP.search(master):
            inverted ^= pin == "Q_N"
            net = netlist.net(cell, "SCD")
        elif LOCKUP.search(master):
            net = netlist.net(cell, "D")
        else:
            start = f"{cell} ({master})"
            break
        cells.append(cell)
        on_chain.add(cell)
        net, more = netlist.through_repeaters(net)
        inverted ^= more
    cells.reverse()
    return cells, start, inverted, gated


def check_structure(netlist, chains, spares=None, used=()):
    """Faults of the chains. Spare flops in used are ordinary flops."""
    faults = []
    domains = Domains(netlist)
    flops = {cell for cell, (master, _) in netlist.cells.items() if FLOP.search(master)}

    # Spare flops stay off the chains and off scan_en
    if spares:
        spare_flops = {cell for cell in flops if fnmatch.fnmatchcase(cell, spares) and cell not in used}
        flops -= spare_flops
        chained = {cell for chain in chains for cell in chain["cells"]} & spare_flops
        if chained:
            faults.append(f"{len(chained)} spare flops are on a chain, such as {sorted(chained)[0]}")
        enabled = sorted(cell for cell in spare_flops
                         if netlist.through_repeaters(netlist.net(cell, "SCE"))[0] == "scan_en")
        if enabled:
            faults.append(f"{len(enabled)} spare flops take SCE from scan_en, such as {enabled[0]}")
        say(f"{len(spare_flops)} spare flops ({spares}) left out, on no chain and off scan_en")
        in_use = sorted(cell for cell in flops if fnmatch.fnmatchcase(cell, spares))
        if in_use:
            say(f"{len(in_use)} spare flops in use held as ordinary flops: {', '.join(in_use)}")
    plain_flops = sorted(cell for cell in flops if not SCAN_FLOP.search(netlist.master(cell)))
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")

    # Scan enable of every scan flop
    off_enable = [cell for cell in flops - set(plain_flops)
                  if netlist.through_repeaters(netlist.net(cell, "SCE"))[0] != "scan_en"]
    if off_enable:
        faults.append(f"{len(off_enable)} scan flops take SCE from elsewhere than scan_en, such as {off_enable[0]}")

    # Every scan_out gated by test_mode
    ungated = [f"scan_out[{index}]" for index, chain in enumerate(chains) if not chain["gated"]]
    if ungated:
        faults.append(f"{', '.join(ungated)} not driven through an AND gate with test_mode")

    # Every flop on exactly one chain
    placed = {}
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]":
            faults.append(f"chain {index} reaches scan_out[{index}] from {chain['start']}, not scan_in[{index}]")
        for cell in chain["cells"]:
            if cell in placed:
                faults.append(f"{cell} is on chains {placed[cell]} and {index}")
            placed[cell] = index
    missing = sorted(flops - set(placed))
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, such as {missing[0]}")

    # Reference flops at the head of one chain, then the lock-up latch
    latches = [cell for cell, (master, _) in netlist.cells.items() if LATCH.search(master)]
    headed = []
    for index, chain in enumerate(chains):
        cells = chain["cells"]
        kinds = []
        for cell in cells:
            if LOCKUP.search(netlist.master(cell)):
                kinds.append("lock-up")
            else:
                kinds.append(domains.of(cell, "CLK"))
        reference = [n for n, kind in enumerate(kinds) if kind == "reference"]
        lockups = [n for n, kind in enumerate(kinds) if kind == "lock-up"]
        strange = sorted({kind for kind in kinds if kind not in ("core", "reference", "lock-up")})
        if strange:
            faults.append(f"chain {index} holds flops clocked from {', '.join(strange)}")
        if not reference and not lockups:
            continue
        headed.append(index)
        count = len(reference)
        if reference != list(range(count)):
            faults.append(f"chain {index}: the reference flops are not its first {count} cells")
        if lockups != [count]:
            faults.append(f"chain {index}: lock-up latch at {lockups}, expected one right after "
                          f"the {count} reference flops")
        else:
            latch = cells[count]
            gate = domains.of(latch, "GATE_N")
            if gate != "reference":
                faults.append(f"chain {index}: lock-up latch {latch} opens on the {gate} clock")
            say(f"chain {index} starts with {count} reference flops and the lock-up latch {latch}")
    if len(headed) != 1:
        faults.append(f"{len(headed)} chains hold reference flops or a lock-up latch, expected 1")
    extra = sorted(set(latches) - set(placed))
    if extra:
        faults.append(f"latches off the chains: {', '.join(extra)}")
    return faults


def spares_in_use(path, netlist, spares):
    """The spares matching a pattern that a connection list names, and the
    list's problems"""
    try:
        connections = spare_connections.read(path)
    except spare_connections.ListError as error:
        return set(), error.problems
    problems = [f"{cell}, named in {path}, is not in the netlist" for cell in connections.absent(netlist.cells)]
    return connections.used(cell for cell in netlist.cells if fnmatch.fnmatchcase(cell, spares)), problems


def run_shift(netlist_file, chains, build_dir):
    """Shift a pattern through every chain and hold scan_out to it"""
    plusargs = []
    for index, chain in enumerate(chains):
        flops = sum(1 for cell in chain["cells"] if cell not in chain["latches"])
        plusargs += [f"+length{index}={max(flops, 1)}", f"+inverted{index}={int(chain['inverted'])}"]
    files = [simulation.quiet_sram_model(build_dir), netlist_file, TB]
    log = Path(build_dir) / "scan_shift.log"
    say(f"simulating the shift, log in {log}")
    status, text = simulation.simulate("scan_shift_tb", files, log, plusargs, cells=True)
    faults = []
    lines = {int(found[0]): found for found in CHAIN_LINE.findall(text)}
    for index in range(CHAINS):
        if index not in lines:
            faults.append(f"the simulation reports nothing on chain {index}")
            continue
        _, length, checked, wrong = (int(value) for value in lines[index])
        say(f"chain {index}: {length} flops, {checked} bits checked at scan_out, {wrong} wrong")
        if wrong:
            faults.append(f"chain {index}: {wrong} of {checked} bits wrong at scan_out[{index}]")
    if status != 0 or "SCAN PASS" not in text:
        faults.append(f"the simulation ended with exit code {status} and without SCAN PASS (see {log})")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/final/final.v"))
    parser.add_argument("--sram-lef", default=str(simulation.SRAM_LEF))
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/signoff_scripts/scan"))
    parser.add_argument("--spares", help="name pattern of spare flops, which must stay off the chains")
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()
    if args.connections and not args.spares:
        parser.error(f"{spare_connections.OPTION} needs --spares")

    faults = []
    for path in (args.netlist, args.sram_lef):
        if not Path(path).is_file():
            faults.append(f"{path} is missing")
    if faults:
        for fault in faults:
            say(f"  {fault}")
        say("FAIL")
        sys.exit(1)

    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, [CELL_LEF, args.sram_lef])

    # Take the spares that the fix uses as ordinary cells
    used = set()
    if args.connections:
        used, problems = spares_in_use(args.connections, netlist, args.spares)
        faults += problems
        say(f"{len(used)} spares in use by {args.connections}")
    chains = []
    for index in range(CHAINS):
        cells, start, inverted, gated = trace_chain(netlist, index)
        latches = {cell for cell in cells if LOCKUP.search(netlist.master(cell))}
        chains.append({"cells": cells, "start": start, "inverted": inverted, "latches": latches, "gated": gated})
        say(f"chain {index}: {len(cells) - len(latches)} flops and {len(latches)} latches from {start}"
            f"{', inverted' if inverted else ''}{', gated by test_mode' if gated else ''}")

    faults += check_structure(netlist, chains, args.spares, used)
    faults += run_shift(args.netlist, chains, args.build_dir)

    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
