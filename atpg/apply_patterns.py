#!/usr/bin/env python3
"""Scan patterns applied to a gate netlist at its ports"""

import argparse
import bisect
import hashlib
import re
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy

ATPG = Path(__file__).resolve().parent
ROOT = ATPG.parent
sys.path.insert(0, str(ATPG))
sys.path.insert(0, str(ROOT / "scripts"))
import patterns  # noqa: E402
import simulation  # noqa: E402

TB = ROOT / "tests/scan_patterns_tb.sv"
TOP = "scan_patterns_tb"
CHAINS = 8
MAX_THREADS = 12

# Bit order of the bench's forced and observed vectors
FORCED = ([f"scan_in[{index}]" for index in range(CHAINS)] + ["evt_valid"]
          + [f"evt_data[{index}]" for index in range(32)] + ["sts_ready"]
          + [f"xoff[{index}]" for index in range(4)])
OBSERVED = ([f"scan_out[{index}]" for index in range(CHAINS)] + ["evt_ready", "sts_valid"]
            + [f"sts_data[{index}]" for index in range(32)] + [f"grant_valid[{index}]" for index in range(4)]
            + [f"grant_flow[{index}]" for index in range(32)])
HELD = {"test_mode": 1, "rst_n": 1, "ref_rst_n": 1}

# Cycle word fields, as the bench reads them
EDGE = 1 << 24
SCAN_ENABLE = 1 << 25
RESET = 1 << 26
CAPTURE = 1 << 27
KEEP = 1 << 28
MARK = 1 << 29

# Cycles after the load: capture, or the stopped clock of a reset
EXTRA_CYCLES = {"capture": 1, "reset": 3}

# Time limit of a run: start-up, then cycles at a rate far below the
# 12,000 to 22,000 cycles/s measured on the routed netlist
START_SECONDS = 120
SLOWEST_RATE = 200

MARK_LINE = re.compile(r"^MARK cycle (\d+) compared (\d+) mismatches (\d+)$", re.M)
DONE_LINE = re.compile(r"^DONE cycles (\d+) compared (\d+) mismatches (\d+)$", re.M)
MISMATCH_LINE = re.compile(r"^MISMATCH cycle (\d+) (scan_out\[(\d+)\]|output (\d+)) got (\S+) expected (\S+)$", re.M)


def say(message):
    print(f"apply_patterns: {message}", flush=True)


def grouped(number):
    return f"{number:,}"


def protocol_faults(pattern_set):
    """What the bench cannot apply as the file asks"""
    faults = []
    if pattern_set.design != "cell_scheduler":
        faults.append(f"design is {pattern_set.design}, not cell_scheduler")
    if len(pattern_set.chains) != CHAINS:
        faults.append(f"{len(pattern_set.chains)} chains, the design has {CHAINS}")
    for chain in pattern_set.chains:
        if (chain.scan_in, chain.scan_out) != (f"scan_in[{chain.index}]", f"scan_out[{chain.index}]"):
            faults.append(f"chain {chain.index} runs from {chain.scan_in} to {chain.scan_out}")
    unknown = [name for name in pattern_set.inputs if name not in FORCED]
    if unknown:
        faults.append(f"inputs not forced by the bench: {' '.join(unknown)}")
    unknown = [name for name in pattern_set.outputs if name not in OBSERVED]
    if unknown:
        faults.append(f"outputs not observed by the bench: {' '.join(unknown)}")
    for name, value in HELD.items():
        if pattern_set.hold.get(name) != value:
            faults.append(f"hold must set {name}={value}")
    for name in pattern_set.hold:
        if name in HELD:
            continue
        if name not in FORCED or name.startswith("scan_in[") or name in pattern_set.inputs:
            faults.append(f"hold of {name}: only an input outside 'inputs' and the chains can be held")
    if pattern_set.period_ns <= 16:
        faults.append(f"period of {pattern_set.period_ns} ns leaves no room for the 4 ns input delay "
                      "and the strobe 8 ns before the edge")
    return faults


def unmasked_bits(pattern_set, flush, numbers):
    """Compared bits of the file, counted from its strings alone"""
    count = sum(len(text) - text.count("X") for text in pattern_set.flush.scan_out) if flush else 0
    for number in numbers:
        pattern = pattern_set.patterns[number - 1]
        count += sum(len(text) - text.count("X") for text in pattern.unload)
        if pattern.strobe is not None:
            count += len(pattern.strobe) - pattern.strobe.count("X")
    return count


def vector(names, text, order):
    """Bits of text, one per entry of names, placed in the bench's order"""
    value = 0
    for name, character in zip(names, text):
        if character == "1":
            value |= 1 << order.index(name)
    return value


def columns(texts, length, fill):
    """Chain strings as a matrix of cycles by chains, each string padded to
    length with fill at its end"""
    matrix = numpy.empty((length, len(texts)), dtype="S1")
    for index, text in enumerate(texts):
        matrix[:, index] = numpy.frombuffer((text + fill * (length - len(text))).encode(), dtype="S1")
    return matrix


def chain_word(matrix, one):
    """One byte a cycle: bit c set where chain c's character is one"""
    weights = numpy.array([1 << index for index in range(matrix.shape[1])], dtype=numpy.int64)
    return ((matrix == one).astype(numpy.int64) * weights).sum(axis=1)


@dataclass
class Part:
    index: int
    flush: bool
    numbers: list
    cycles: int = 0
    expected: int = 0
    flush_mark: int = None
    segments: list = field(default_factory=list)
    status: object = "not run"
    text: str = ""
    seconds: float = 0.0
    log: Path = None

    def name(self):
        what = []
        if self.flush:
            what.append("flush")
        if self.numbers:
            what.append(f"patterns {self.numbers[0]}-{self.numbers[-1]}")
        return " and ".join(what)


class Schedule:
    """Tester cycles of the whole file, and the bench's cycle words for one
    part of it"""

    def __init__(self, pattern_set):
        self.pattern_set = pattern_set
        self.longest = max(chain.length for chain in pattern_set.chains)
        self.rest = 0
        for name, value in pattern_set.hold.items():
            if name in FORCED and value:
                self.rest |= 1 << FORCED.index(name)

        # Tester cycle at which each pattern's load starts, with the flush first
        self.start = [pattern_set.flush.cycles]
        for pattern in pattern_set.patterns:
            self.start.append(self.start[-1] + self.longest + EXTRA_CYCLES[pattern.kind])

    def build(self, part, path):
        pattern_set = self.pattern_set
        blocks = []
        segments = []
        cycle = 0

        def add(words, kind, number, tester, extra=None):
            nonlocal cycle
            segments.append((cycle, kind, number, tester))
            blocks.append((numpy.asarray(words, dtype=numpy.int64), extra))
            cycle += len(words)

        # Flush from power-up
        if part.flush:
            flush = pattern_set.flush
            scan_in = chain_word(columns(flush.scan_in, flush.cycles, "0"), b"1")
            scan_out = columns(flush.scan_out, flush.cycles, "X")
            words = (scan_in | chain_word(scan_out, b"1") << 8 | chain_word(scan_out != b"X", True) << 16
                     | EDGE | SCAN_ENABLE)
            words[-1] |= MARK
            add(words, "flush", None, 0)
            part.flush_mark = cycle - 1

        # Each load unloads the pattern before it
        previous = None
        edge = EDGE
        for number in part.numbers + [None] if part.numbers else []:
            pattern = pattern_set.patterns[number - 1] if number else None
            if pattern:
                padded = [("0" * (self.longest - len(text))) + text for text in pattern.load]
                scan_in = chain_word(columns(padded, self.longest, "0"), b"1")
            else:
                scan_in = numpy.zeros(self.longest, dtype=numpy.int64)
            words = scan_in | EDGE | SCAN_ENABLE
            if previous:
                scan_out = columns(previous.unload, self.longest, "X")
                words |= chain_word(scan_out, b"1") << 8 | chain_word(scan_out != b"X", True) << 16
                words[-1] |= MARK
            if not edge:
                words[0] &= ~EDGE
            tester = self.start[number - 1] if number else self.start[previous.number]
            add(words, "load" if pattern else "unload", previous.number if previous else None, tester)
            if not pattern:
                break

            # Capture: the last load edge starts the cycle
            if pattern.kind == "capture":
                force = self.rest | vector(pattern_set.inputs, pattern.force, FORCED)
                strobe = vector(pattern_set.outputs, pattern.strobe, OBSERVED)
                mask = vector(pattern_set.outputs, pattern.strobe.replace("0", "1").replace("X", "0"), OBSERVED)
                add([EDGE | CAPTURE], "capture", pattern.number, tester + self.longest, (force, strobe, mask))
                edge = EDGE
            else:
                # Reset: the clock stops after the last load edge, and the
                # resets pulse in the second stopped cycle
                add([EDGE | SCAN_ENABLE | KEEP, SCAN_ENABLE | KEEP, SCAN_ENABLE | KEEP | RESET],
                    "reset", pattern.number, tester + self.longest)
                edge = 0
            previous = pattern

        # Write the words, with the capture vectors after their word
        digits = (len(FORCED) + 3) // 4, (len(OBSERVED) + 3) // 4
        with open(path, "w") as output:
            for words, extra in blocks:
                if extra is None:
                    output.write("\n".join(f"{word:08x}" for word in words.tolist()) + "\n")
                else:
                    force, strobe, mask = extra
                    output.write(f"{int(words[0]):08x} {force:0{digits[0]}x} {strobe:0{digits[1]}x} "
                                 f"{mask:0{digits[1]}x}\n")
        part.cycles = cycle
        part.segments = segments
        part.expected = sum(int(numpy.unpackbits(numpy.asarray(words >> 16 & 0xFF, dtype=numpy.uint8)).sum())
                            for words, _ in blocks)
        part.expected += sum(bin(extra[2]).count("1") for _, extra in blocks if extra)

    def where(self, part, cycle, chain, output):
        """A mismatch of the bench in words of the pattern file"""
        starts = [segment[0] for segment in part.segments]
        start, kind, number, tester = part.segments[bisect.bisect_right(starts, cycle) - 1]
        offset = cycle - start
        if kind == "flush":
            return f"flush, chain {chain}, cycle {offset}"
        if kind == "capture":
            return f"pattern {number} strobe of {OBSERVED[output]}, tester cycle {tester}"
        if kind in ("load", "unload") and number is not None:
            return f"pattern {number} unload, chain {chain}, bit {offset}, tester cycle {tester + offset}"
        return f"{kind} cycle {offset} of pattern {number}, which compares nothing"


def run_part(part, args, schedule, sram_model, threads):
    vectors = part.log.parent / "vectors.txt"
    try:
        schedule.build(part, vectors)
    except (OSError, ValueError) as error:
        part.status, part.text = "not run", f"cycle words not written: {error}"
        return part
    plusargs = [f"+vectors={vectors}", f"+cycles={part.cycles}",
                f"+period_ns={schedule.pattern_set.period_ns}", f"+rest={schedule.rest:x}",
                f"+reports={args.reports}"]
    plusargs += [f"+{name}={schedule.pattern_set.hold[name]}" for name in HELD]
    timeout = args.timeout or START_SECONDS + part.cycles / SLOWEST_RATE
    began = time.monotonic()
    part.status, part.text = simulation.simulate(TOP, [sram_model, args.netlist, TB], part.log,
                                                 plusargs, cells=True, threads=threads, timeout=timeout)
    part.seconds = time.monotonic() - began
    say(f"  {part.name()}: ended after {part.seconds:.0f} s with exit code {part.status}")
    return part


def judge(part, schedule):
    """Counts of one run, and its faults: a run that did not finish, or
    compared other than the bits it was given, fails"""
    faults = []
    done = DONE_LINE.findall(part.text)
    if part.status is None:
        faults.append(f"{part.name()}: stopped at the time limit")
    if len(done) != 1:
        faults.append(f"{part.name()}: no closing count (exit code {part.status})")
        return None, faults
    cycles, compared, mismatches = (int(value) for value in done[0])
    if cycles != part.cycles:
        faults.append(f"{part.name()}: ran {cycles} cycles of {part.cycles}")
    if compared != part.expected:
        faults.append(f"{part.name()}: compared {grouped(compared)} bits, the file has {grouped(part.expected)}")
    if part.status != (1 if mismatches else 0):
        faults.append(f"{part.name()}: exit code {part.status} with {mismatches} mismatches")
    flush = flush_mismatches = 0
    if part.flush:
        marks = {int(found[0]): (int(found[1]), int(found[2])) for found in MARK_LINE.findall(part.text)}
        if part.flush_mark not in marks:
            faults.append(f"{part.name()}: no count at the end of the flush")
        flush, flush_mismatches = marks.get(part.flush_mark, (0, 0))
    found = []
    for line in MISMATCH_LINE.finditer(part.text):
        cycle, _, chain, output, seen, expected = line.groups()
        where = schedule.where(part, int(cycle), chain and int(chain), output and int(output))
        found.append((where, seen, expected))
    counts = {"flush": flush, "patterns": compared - flush, "mismatches": mismatches,
              "flush_mismatches": flush_mismatches, "found": found}
    return counts, faults


def progress(parts, stop, interval):
    """Print how far each run has come, from the marks in its log"""
    shown = {}
    while not stop.wait(interval):
        for part in parts:
            log = Path(part.log)
            if not log.exists():
                continue
            marks = MARK_LINE.findall(log.read_text())
            if marks and shown.get(part.index) != marks[-1]:
                shown[part.index] = marks[-1]
                cycle, compared, mismatches = (int(value) for value in marks[-1])
                say(f"  {part.name()}: cycle {grouped(cycle + 1)} of {grouped(part.cycles)}, "
                    f"{grouped(compared)} bits compared, {mismatches} mismatches")


def split(numbers, jobs):
    size, more = divmod(len(numbers), jobs)
    pieces = []
    start = 0
    for index in range(jobs):
        end = start + size + (1 if index < more else 0)
        if end > start:
            pieces.append(numbers[start:end])
        start = end
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--jobs", type=int, default=6, help="simulator runs side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each simulator run")
    parser.add_argument("--flush-only", action="store_true")
    parser.add_argument("--patterns-only", action="store_true")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--count", type=int, help="patterns from --first on (all by default)")
    parser.add_argument("--expect-netlist", action="store_true",
                        help="fail unless the file was made for this netlist")
    parser.add_argument("--timeout", type=float, help="seconds for each simulator run (from its cycles by default)")
    parser.add_argument("--reports", type=int, default=20, help="mismatches each run prints")
    args = parser.parse_args()

    if args.flush_only and args.patterns_only:
        parser.error("--flush-only and --patterns-only exclude each other")
    if args.jobs < 1 or args.threads < 1 or args.jobs * args.threads > MAX_THREADS:
        parser.error(f"--jobs times --threads must be from 1 to {MAX_THREADS}")

    def fail(faults):
        for fault in faults:
            say(f"  {fault}")
        say(f"FAIL ({'; '.join(faults)})" if len(faults) == 1 else f"FAIL ({len(faults)} faults)")
        sys.exit(1)

    # Read and check the file
    for path in (args.netlist, args.patterns):
        if not Path(path).is_file():
            fail([f"{path} is missing"])
    say(f"reading {args.patterns}")
    try:
        pattern_set = patterns.read(args.patterns)
    except ValueError as error:
        fail([f"pattern file refused: {error}"])
    faults = protocol_faults(pattern_set)
    digest = hashlib.sha256(Path(args.netlist).read_bytes()).hexdigest()
    if digest != pattern_set.netlist:
        message = f"the patterns were made for netlist {pattern_set.netlist[:12]}, {args.netlist} is {digest[:12]}"
        if args.expect_netlist:
            faults.append(message)
        else:
            say(f"note: {message}")
    if faults:
        fail(faults)

    # Patterns to run
    total = len(pattern_set.patterns)
    if args.flush_only:
        numbers = []
    else:
        last = total if args.count is None else args.first + args.count - 1
        if args.first < 1 or last > total or last < args.first:
            fail([f"patterns {args.first} to {last} asked for, the file has 1 to {total}"])
        numbers = list(range(args.first, last + 1))
    flush = not args.patterns_only
    pieces = split(numbers, args.jobs) or [[]]
    parts = [Part(index, flush and index == 0, piece) for index, piece in enumerate(pieces)]
    if not parts[0].flush and not parts[0].numbers:
        fail(["nothing to run"])
    schedule = Schedule(pattern_set)
    say(f"{len(pattern_set.chains)} chains of up to {schedule.longest} flops, flush of "
        f"{pattern_set.flush.cycles} cycles, {total} patterns in the file")
    say(f"running {', '.join(part.name() for part in parts)} in {len(parts)} simulator "
        f"run{'s' if len(parts) > 1 else ''} of {args.threads} thread{'s' if args.threads > 1 else ''}")

    # Run the parts side by side
    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    sram_model = simulation.quiet_sram_model(build_dir)
    for part in parts:
        part.log = build_dir / f"part{part.index}" / "simulation.log"
        part.log.parent.mkdir(parents=True, exist_ok=True)
        if part.log.exists():
            part.log.unlink()
    began = time.monotonic()
    stop = threading.Event()
    watcher = threading.Thread(target=progress, args=(parts, stop, 20.0), daemon=True)
    watcher.start()
    with ThreadPoolExecutor(max_workers=len(parts)) as pool:
        list(pool.map(lambda part: run_part(part, args, schedule, sram_model, args.threads), parts))
    stop.set()
    watcher.join()
    say(f"simulator runs took {time.monotonic() - began:.0f} s")

    # Judge every run
    faults = []
    flush_bits = flush_mismatches = pattern_bits = pattern_mismatches = 0
    found = []
    for part in parts:
        counts, more = judge(part, schedule)
        faults += more
        rate = part.cycles / part.seconds if part.seconds else 0
        say(f"  {part.name()}: {grouped(part.cycles)} cycles in {part.seconds:.0f} s ({rate:,.0f} cycles/s), "
            f"exit code {part.status}, log {part.log}")
        if counts is None:
            continue
        flush_bits += counts["flush"]
        flush_mismatches += counts["flush_mismatches"]
        pattern_bits += counts["patterns"]
        pattern_mismatches += counts["mismatches"] - counts["flush_mismatches"]
        found += counts["found"]

    # The file's own count, independent of the cycle words
    unmasked = unmasked_bits(pattern_set, flush, numbers)
    if flush_bits + pattern_bits != unmasked:
        faults.append(f"{grouped(flush_bits + pattern_bits)} bits compared, "
                      f"the file has {grouped(unmasked)} unmasked")

    if flush:
        say(f"flush: {grouped(flush_bits)} bits compared, {grouped(flush_mismatches)} mismatches")
    if numbers:
        plural = "" if len(numbers) == 1 else "s"
        say(f"patterns {numbers[0]}-{numbers[-1]}: {grouped(len(numbers))} pattern{plural}, "
            f"{grouped(pattern_bits)} bits compared, {grouped(pattern_mismatches)} mismatches")
    if found:
        say(f"first mismatches (at most {args.reports} a run):")
        for where, seen, expected in found[:10]:
            say(f"  {where}: got {seen}, expected {expected}")
    if flush_mismatches or pattern_mismatches:
        faults.append(f"{grouped(flush_mismatches + pattern_mismatches)} mismatches")
    if faults:
        fail(faults)
    say("PASS")


if __name__ == "__main__":
    main()
