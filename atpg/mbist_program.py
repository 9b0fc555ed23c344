#!/usr/bin/env python3
"""The tester's MBIST program, through the scan chains alone"""

import argparse
import hashlib
import os
import re
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "atpg"

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from atpg import chains as chain_reader, liberty  # noqa: E402
from atpg.model import Model, ModelError  # noqa: E402
import simulation  # noqa: E402
import spare_connections  # noqa: E402

# Program file, one statement a line, '#' starting a comment line:
#
#   format mbist-program 1
#   design NAME
#   netlist SHA256                     the netlist whose chains it was made for
#   shift_period_ns 40                 load and unload, on clk and ref_clk
#   run_period_ns 12.8                 the run, on clk alone
#   hold test_mode=1 rst_n=1 ref_rst_n=1
#   chain INDEX LENGTH SCAN_IN SCAN_OUT     one a chain, from chain 0 up
#   load INDEX BITS                    one a chain, first bit shifted in first
#   run CYCLES                         scan_en low, CYCLES rising edges of clk
#   unload INDEX BITS                  one a chain, 0, 1 or X (not compared),
#                                      first bit seen first at scan_out
#   flag NAME INSTANCE CHAIN BIT VALUE      each compared bit: its register,
#                                      its place in the unload, its value
#   end
#
# Load and unload bits are those at the chain's ports, as in the stuck-at
# patterns, and a flag's VALUE is its register's. The last load edge sets the run register and is the run's edge
# 0. It comes one shift period before the first run edge, so that scan_en
# falls within the scan clock's own budget.
FORMAT = "mbist-program 1"
CHAINS = 8
TB = ROOT / "tests/mbist_program_tb.sv"
TOP = "mbist_program_tb"
HELD = {"test_mode": 1, "rst_n": 1, "ref_rst_n": 1}
SHIFT_PERIOD_NS = 40
RUN_PERIOD_NS = 12.8

# Edge 15,362 after the one that sets run sets done with the last update of
# the fail flags
MINIMUM_CYCLES = 15362

RUN_REGISTER = re.compile(r"u_decoder\.u_mbist_control\.run(\$|$)")
FLAGS = [
    ("done", re.compile(r"u_lane\[(\d+)\]\.u_mbist_sequencer\.done(\$|$)"), 1),
    ("fail_state", re.compile(r"u_lane\[(\d+)\]\.u_state_ram\.u_comparator\.fail(\$|$)"), 0),
    ("fail_param", re.compile(r"u_lane\[(\d+)\]\.u_param_ram\.u_comparator\.fail(\$|$)"), 0),
]
LANES = 4

# Cycle word fields, as the bench reads them
EDGE = 1 << 24
SCAN_ENABLE = 1 << 25
RUN = 1 << 26
MARK = 1 << 29

# Time limit of a run: start-up, then cycles at a rate far below the one
# measured on the routed netlist
START_SECONDS = 300
SLOWEST_RATE = 200

BIT_LINE = re.compile(r"^BIT word (\d+) chain (\d+) got (\S+) expected (\S+)$", re.M)
DONE_LINE = re.compile(r"^DONE words (\d+) run (\d+) compared (\d+) mismatches (\d+)$", re.M)


def say(message):
    print(f"mbist_program: {message}", flush=True)


@dataclass
class Flag:
    name: str
    instance: str
    chain: int
    bit: int
    value: int


@dataclass
class Program:
    design: str
    netlist: str
    shift_period_ns: float
    run_period_ns: float
    hold: dict
    chains: list                        # (index, length, scan_in, scan_out)
    load: list
    cycles: int
    unload: list
    flags: list = field(default_factory=list)


# Making the program

def reset_value(model, name):
    """The value that the core reset gives a register, or None where it has
    no reset (its clear and preset pins tied off)"""
    cell = model.cells[name]
    pins = model.netlist.instances[name].pins

    def used(expression):
        return any(not pins[pin].startswith("1'b") for pin in liberty.variables(expression))

    if used(cell.state["clear"]):
        return 0
    if used(cell.state["preset"]):
        return 1
    return None


def make_program(args):
    say(f"reading the Liberty of {len(args.liberty)} files and {args.netlist}")
    library = liberty.Library(args.liberty, macros=args.macro)
    in_use = ()
    if args.spare_connections:
        try:
            in_use = set(spare_connections.read(args.spare_connections).pins)
        except spare_connections.ListError as error:
            raise ModelError(str(error)) from error
    model = Model(args.netlist, library, spares=args.spares, in_use=in_use)
    if args.spare_connections:
        say(f"{len(model.spares_in_use)} spares in use by {args.spare_connections}, taken as ordinary cells")
    chains = chain_reader.trace_all(chain_reader.from_model(model), CHAINS)
    if args.database:
        stitched = chain_reader.trace_all(chain_reader.from_def(args.database, library), CHAINS)
        problems = chain_reader.compare(chains, stitched)
        if problems:
            raise ModelError(f"the chains of the netlist and of {args.database} differ: {problems[0]}")
        say(f"the chains match {args.database}")
    say("chain lengths " + ", ".join(str(chain.length) for chain in chains))

    # State after the load: run set, every other register at its reset value
    # and the registers without a reset at 0
    states = {}
    counts = {0: 0, 1: 0, None: 0}
    run = []
    for chain in chains:
        for flop in chain.flops:
            value = reset_value(model, flop)
            counts[value] += 1
            states[flop] = value or 0
            if RUN_REGISTER.match(flop):
                run.append(flop)
    if len(run) != 1:
        raise ModelError(f"{len(run)} run registers on the chains, expected 1")
    if reset_value(model, run[0]) != 0:
        raise ModelError(f"{run[0]} has no reset to 0")
    states[run[0]] = 1
    say(f"load: {run[0]} at 1, {counts[0] - 1} registers reset to 0, {counts[1]} set to 1, "
        f"{counts[None]} without reset at 0")

    # Compared bits: the done and fail flags of every lane
    place = {}
    for chain in chains:
        flops = list(reversed(chain.flops))
        for position, flop in enumerate(flops):
            place[flop] = (chain.index, position, chain.unload_inversion[::-1][position])
    flags = []
    for label, pattern, value in FLAGS:
        found = sorted((int(match.group(1)), flop) for flop in place for match in [pattern.match(flop)] if match)
        if [lane for lane, _ in found] != list(range(LANES)):
            raise ModelError(f"{label} flags of lanes {[lane for lane, _ in found]} on the chains, "
                             f"expected one for each of {LANES} lanes")
        for lane, flop in found:
            if reset_value(model, flop) is None:
                raise ModelError(f"{flop} has no reset")
            flags.append(Flag(f"{label}[{lane}]", flop, *place[flop][:2], value))

    load, unload = [], []
    for chain in chains:
        flops = list(reversed(chain.flops))
        inversion = chain.load_inversion[::-1]
        load.append("".join(str(states[flop] ^ inverted) for flop, inverted in zip(flops, inversion)))
        expected = ["X"] * chain.length
        for flag in flags:
            if flag.chain == chain.index:
                expected[flag.bit] = str(flag.value ^ place[flag.instance][2])
        unload.append("".join(expected))
    return Program(model.netlist.module, hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest(),
                   SHIFT_PERIOD_NS, RUN_PERIOD_NS, dict(HELD),
                   [(chain.index, chain.length, chain.scan_in, chain.scan_out) for chain in chains],
                   load, args.cycles, unload, flags)


def number_text(value):
    return str(int(value)) if float(value).is_integer() else repr(float(value))


def write(path, program, comments=()):
    lines = [f"# {comment}" for comment in comments]
    lines += [f"format {FORMAT}", f"design {program.design}", f"netlist {program.netlist}",
              f"shift_period_ns {number_text(program.shift_period_ns)}",
              f"run_period_ns {number_text(program.run_period_ns)}",
              " ".join(["hold"] + [f"{name}={value}" for name, value in program.hold.items()])]
    lines += [f"chain {index} {length} {scan_in} {scan_out}" for index, length, scan_in, scan_out in program.chains]
    lines += [f"load {index} {text}" for index, text in enumerate(program.load)]
    lines.append(f"run {program.cycles}")
    lines += [f"unload {index} {text}" for index, text in enumerate(program.unload)]
    lines += [f"flag {flag.name} {flag.instance} {flag.chain} {flag.bit} {flag.value}" for flag in program.flags]
    lines.append("end")
    parse(lines, str(path))
    Path(path).write_text("\n".join(lines) + "\n")


# Reading the program

def parse(lines, name="<text>"):
    statements = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words and not words[0].startswith("#"):
            statements.append((number, words))
    position = 0

    def fail(message, number=None):
        where = number if number is not None else statements[min(position, len(statements) - 1)][0]
        raise ValueError(f"{name}:{where}: {message}")

    def take(keyword, count=None):
        nonlocal position
        if position >= len(statements):
            fail(f"file ends where '{keyword}' is expected")
        number, words = statements[position]
        if words[0] != keyword:
            fail(f"'{words[0]}' where '{keyword}' is expected")
        if count is not None and len(words) != count + 1:
            fail(f"'{keyword}' takes {count} values, found {len(words) - 1}")
        position += 1
        return words[1:]

    def peek():
        return statements[position][1][0] if position < len(statements) else None

    def whole(text, what):
        if not re.fullmatch(r"\d+", text):
            fail(f"{what} '{text}' is not a whole number")
        return int(text)

    def period(text, what):
        if not re.fullmatch(r"\d+(\.\d+)?", text) or float(text) <= 0:
            fail(f"{what} '{text}' is not a positive number")
        return float(text)

    if take("format", 2) != FORMAT.split():
        fail(f"format is not '{FORMAT}'")
    design = take("design", 1)[0]
    netlist = take("netlist", 1)[0]
    if not re.fullmatch(r"[0-9a-f]{64}", netlist):
        fail("netlist is not a sha256 in lowercase hex")
    shift_period = period(take("shift_period_ns", 1)[0], "shift_period_ns")
    run_period = period(take("run_period_ns", 1)[0], "run_period_ns")
    hold = {}
    for word in take("hold"):
        key, equals, value = word.partition("=")
        if not equals or value not in ("0", "1") or key in hold:
            fail(f"hold '{word}' is not PORT=0 or PORT=1 for a new port")
        hold[key] = int(value)
    chains = []
    while peek() == "chain":
        index, length, scan_in, scan_out = take("chain", 4)
        if whole(index, "chain index") != len(chains):
            fail(f"chain {index} where chain {len(chains)} is expected")
        length = whole(length, "chain length")
        if length < 1:
            fail("chain length is 0")
        chains.append((len(chains), length, scan_in, scan_out))
    if not chains:
        take("chain")

    def block(keyword, characters):
        texts = []
        for index, length, _, _ in chains:
            chain, text = take(keyword, 2)
            if whole(chain, "chain") != index:
                fail(f"'{keyword}' of chain {chain} where chain {index} is expected")
            if len(text) != length or set(text) - set(characters):
                fail(f"'{keyword}' of chain {index} must be {length} characters of {'/'.join(characters)}")
            texts.append(text)
        return texts

    load = block("load", "01")
    cycles = whole(take("run", 1)[0], "run cycles")
    if cycles < 1:
        fail("run has no cycle")
    unload = block("unload", "01X")
    flags = []
    while peek() == "flag":
        label, instance, chain, bit, value = take("flag", 5)
        chain, bit = whole(chain, "flag chain"), whole(bit, "flag bit")
        if chain >= len(chains) or bit >= chains[chain][1]:
            fail(f"flag {label} lies outside the chains")
        if value not in ("0", "1"):
            fail(f"flag {label} reads '{value}', not 0 or 1")
        flags.append(Flag(label, instance, chain, bit, int(value)))
    take("end", 0)
    if position < len(statements):
        fail("statement after 'end'")
    compared = {(chain, bit) for chain, text in enumerate(unload) for bit, character in enumerate(text)
                if character != "X"}
    if compared != {(flag.chain, flag.bit) for flag in flags} or len(flags) != len(compared):
        fail("the flags and the compared bits of the unload differ", statements[-1][0])
    return Program(design, netlist, shift_period, run_period, hold, chains, load, cycles, unload, flags)


def read(path):
    return parse(Path(path).read_text().splitlines(), str(path))


# Applying the program

def cycle_words(program):
    """The bench's words: the load, edge 0, the run and the unload"""
    longest = max(length for _, length, _, _ in program.chains)
    words = []

    # Load: shorter chains take their extra bits first, which they shift out
    padded = ["0" * (longest - len(text)) + text for text in program.load]
    for cycle in range(longest):
        scan_in = sum(1 << index for index, text in enumerate(padded) if text[cycle] == "1")
        words.append(scan_in | SCAN_ENABLE | (EDGE if cycle else 0))

    # Edge 0, then the run with scan_en low
    words.append(EDGE)
    words.append(RUN | program.cycles)

    # Unload: each bit is compared before the edge that shifts the next one
    for cycle in range(longest):
        expected = mask = 0
        for index, text in enumerate(program.unload):
            if cycle < len(text) and text[cycle] != "X":
                mask |= 1 << index
                expected |= int(text[cycle]) << index
        words.append(expected << 8 | mask << 16 | SCAN_ENABLE | (EDGE if cycle else 0))
    words[-1] |= MARK
    return words, longest


def apply_program(args):
    def fail(faults):
        for fault in faults:
            say(f"  {fault}")
        say(f"FAIL ({'; '.join(faults)})" if len(faults) == 1 else f"FAIL ({len(faults)} faults)")
        sys.exit(1)

    for path in (args.netlist, args.program):
        if not Path(path).is_file():
            fail([f"{path} is missing"])
    try:
        program = read(args.program)
    except ValueError as error:
        fail([f"program refused: {error}"])
    faults = []
    if program.design != "cell_scheduler" or len(program.chains) != CHAINS:
        faults.append(f"the program is for {program.design} with {len(program.chains)} chains")
    if program.hold != HELD:
        faults.append(f"hold must be {' '.join(f'{name}={value}' for name, value in HELD.items())}")
    if program.cycles < MINIMUM_CYCLES:
        say(f"note: a run of {program.cycles:,} cycles is shorter than the test's {MINIMUM_CYCLES:,}")
    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    if digest != program.netlist:
        message = f"the program was made for netlist {program.netlist[:12]}, {args.netlist} is {digest[:12]}"
        if args.expect_netlist:
            faults.append(message)
        else:
            say(f"note: {message}")
    if faults:
        fail(faults)

    words, longest = cycle_words(program)
    say(f"{len(program.chains)} chains of up to {longest} flops, a run of {program.cycles:,} cycles at "
        f"{number_text(program.run_period_ns)} ns, {len(program.flags)} flags compared")
    # The simulator runs from the project's root, so every path is made
    # absolute here; abspath keeps a copy of the project on its own files
    build_dir = Path(os.path.abspath(args.build_dir))
    netlist = os.path.abspath(args.netlist)
    build_dir.mkdir(parents=True, exist_ok=True)
    vectors = build_dir / "vectors.txt"
    vectors.write_text("".join(f"{word:08x}\n" for word in words))
    sram_model = simulation.quiet_sram_model(build_dir)
    log = build_dir / "simulation.log"
    plusargs = [f"+vectors={vectors}", f"+words={len(words)}",
                f"+shift_period_ns={number_text(program.shift_period_ns)}",
                f"+run_period_ns={number_text(program.run_period_ns)}"]
    plusargs += [f"+{name}={value}" for name, value in program.hold.items()]
    timeout = args.timeout or START_SECONDS + (2 * longest + program.cycles) / SLOWEST_RATE
    say(f"simulating {args.netlist} with the kit's cell and SRAM models, {args.threads} threads")
    began = time.monotonic()
    status, text = simulation.simulate(TOP, [sram_model, netlist, TB], log, plusargs, cells=True,
                                       threads=args.threads, timeout=timeout)
    seconds = time.monotonic() - began
    say(f"simulator run ended after {seconds:.0f} s with exit code {status}, log {log}")

    # Judge the run
    done = DONE_LINE.findall(text)
    if status is None:
        faults.append("stopped at the time limit")
    if len(done) != 1:
        fail(faults + [f"no closing count (exit code {status})"])
    ran, run_cycles, compared, mismatches = (int(value) for value in done[0])
    if ran != len(words) or run_cycles != program.cycles:
        faults.append(f"ran {ran} words and {run_cycles} run cycles of {len(words)} and {program.cycles}")
    if compared != len(program.flags):
        faults.append(f"compared {compared} bits, the program has {len(program.flags)} flags")
    if status != (1 if mismatches else 0):
        faults.append(f"exit code {status} with {mismatches} mismatches")
    first_unload = longest + 2
    by_place = {(flag.chain, flag.bit): flag for flag in program.flags}
    seen = {}
    for word, chain, got, expected in BIT_LINE.findall(text):
        flag = by_place.get((int(chain), int(word) - first_unload))
        if flag is None:
            faults.append(f"the bench compared word {word} of chain {chain}, which holds no flag")
            continue
        seen[flag.name] = (got, expected)
    # Each flag as its register holds it, through the chain's inversions
    wrong = 0
    for flag in program.flags:
        got, expected = seen.get(flag.name, ("not read", "0"))
        reads = str(int(got) ^ int(expected) ^ flag.value) if got in ("0", "1") else got
        state = "ok" if got == expected else "WRONG"
        wrong += state != "ok"
        say(f"  {flag.name:14} {flag.instance}: reads {reads}, expected {flag.value} ({state})")
    if wrong:
        faults.append(f"{wrong} of {len(program.flags)} flags wrong")
    if faults:
        fail(faults)
    shift_us = longest * program.shift_period_ns / 1000
    settle_us = program.shift_period_ns / 1000
    run_us = program.cycles * program.run_period_ns / 1000
    say(f"test time: load and unload {longest} shift cycles each at {number_text(program.shift_period_ns)} ns "
        f"({shift_us:.2f} us each), one shift period from edge 0 to the run, run {program.cycles:,} cycles at "
        f"{number_text(program.run_period_ns)} ns ({run_us:.2f} us), {2 * shift_us + settle_us + run_us:.2f} us in all")
    say("PASS")


def main():
    parser = argparse.ArgumentParser(description="Write or apply the tester's MBIST program")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="make the program for a netlist")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--database", help="the layout's DEF, whose chains must match the netlist's")
    writer.add_argument("--liberty", action="append", required=True)
    writer.add_argument("--macro", action="append", default=[])
    writer.add_argument("--cycles", type=int, default=15400, help="rising edges of clk in the run")
    writer.add_argument("--spares", metavar="REGEX", help="instances that are spare cells, as the generator takes them")
    writer.add_argument(spare_connections.OPTION, dest="spare_connections", help=spare_connections.OPTION_HELP)
    writer.add_argument("--output", required=True)
    runner = commands.add_parser("apply", help="apply a program to a netlist in gate-level simulation")
    runner.add_argument("--netlist", required=True)
    runner.add_argument("--program", required=True)
    runner.add_argument("--build-dir", required=True)
    runner.add_argument("--threads", type=int, default=2)
    runner.add_argument("--timeout", type=float, help="seconds of the simulator run (from its cycles by default)")
    runner.add_argument("--expect-netlist", action="store_true", help="fail unless made for this netlist")
    args = parser.parse_args()

    if args.command == "write":
        try:
            program = make_program(args)
            write(args.output, program, [f"MBIST program of {program.design}, written by atpg/mbist_program.py",
                                         f"run of {program.cycles} cycles"])
        except (ModelError, liberty.LibertyError, chain_reader.ChainError, ValueError) as error:
            say(f"FAIL: {error}")
            sys.exit(1)
        for flag in program.flags:
            say(f"  {flag.name:14} chain {flag.chain} bit {flag.bit:4} reads {flag.value}  {flag.instance}")
        say(f"wrote {args.output}")
    else:
        apply_program(args)


if __name__ == "__main__":
    main()
