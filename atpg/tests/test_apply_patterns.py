#!/usr/bin/env python3
"""Bad inputs of the scan pattern runner"""

import argparse
import copy
import random
import re
import subprocess
import sys
from pathlib import Path

ATPG = Path(__file__).resolve().parent.parent
ROOT = ATPG.parent
sys.path.insert(0, str(ATPG))
import apply_patterns  # noqa: E402
import patterns  # noqa: E402
from tests.checks import Checks  # noqa: E402

RUNNER = ATPG / "apply_patterns.py"
HAND_PATTERNS = ATPG / "tests/reset_patterns.py"
SEED = 20


def say(message):
    print(f"test_apply_patterns: {message}", flush=True)


def run(command):
    command = [sys.executable] + [str(word) for word in command]
    say(f"running {' '.join(command[1:])}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def masked_out(text):
    return [index for index, character in enumerate(text) if character != "X"]


def flip(text, index):
    return text[:index] + ("1" if text[index] == "0" else "0") + text[index + 1:]


def shifted(text):
    """The unload string of a chain that is one cell off: each expected
    bit is the one that really comes a shift later"""
    return text[1:] + "X"


def exposes_shift(text):
    """Whether shifting text changes a bit that is compared in both forms"""
    return any(a != "X" and b != "X" and a != b for a, b in zip(text, text[1:]))


def last_lines(output, count=2):
    return " / ".join(output.strip().splitlines()[-count:])


def fake_part(status, text, expected=100):
    part = apply_patterns.Part(0, False, [1])
    part.cycles = 10
    part.expected = expected
    part.status = status
    part.text = text
    part.segments = [(0, "load", 1, 0)]
    return part


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler_eco/final/final.v"))
    parser.add_argument("--patterns", help="pattern file (reset patterns of the netlist by default)")
    parser.add_argument("--build-dir", default=str(ROOT / "build/atpg_bench/bad_inputs"))
    parser.add_argument("--threads", type=int, default=2, help="threads of each simulator run")
    args = parser.parse_args()

    folder = Path(args.build_dir)
    folder.mkdir(parents=True, exist_ok=True)
    check = Checks(say)

    def runner(name, path, *options):
        return run([RUNNER, "--netlist", args.netlist, "--patterns", path, "--build-dir", folder / name,
                    "--jobs", 1, "--threads", args.threads] + list(options))

    def expect_pass(name, path, *options):
        status, output = runner(name, path, *options)
        check(f"{name} passes", status == 0 and output.rstrip().endswith("apply_patterns: PASS"),
              f"exit code {status}: {last_lines(output)}")

    def expect_fail(name, path, reports, *options):
        status, output = runner(name, path, *options)
        missing = [report for report in reports if not re.search(report, output)]
        good = status == 1 and "apply_patterns: FAIL" in output and not missing
        check(f"{name} fails", good, f"exit code {status}" + (f", no report matching {missing}" if missing else "")
              + f": {last_lines(output)}")

    # Pattern file
    if args.patterns:
        original = Path(args.patterns)
    else:
        original = folder / "reset_patterns.txt"
        status, output = run([HAND_PATTERNS, "--netlist", args.netlist, "--output", original])
        if status != 0:
            say(output)
            say("FAIL: the reset patterns could not be written")
            sys.exit(1)
    say(f"reading {original}")
    pattern_set = patterns.read(original)
    generator = random.Random(SEED)

    # (a) one expected unload bit flipped
    candidates = [pattern for pattern in pattern_set.patterns if any(masked_out(text) for text in pattern.unload)]
    if not candidates:
        check("a pattern with a compared unload bit", False)
        sys.exit(1)
    pattern = generator.choice(candidates)
    chain = generator.choice([index for index, text in enumerate(pattern.unload) if masked_out(text)])
    bit = generator.choice(masked_out(pattern.unload[chain]))
    flipped_unload = folder / "flipped_unload.txt"
    changed = copy.deepcopy(pattern_set)
    changed.patterns[pattern.number - 1].unload[chain] = flip(pattern.unload[chain], bit)
    patterns.write(flipped_unload, changed, [f"Pattern {pattern.number}, chain {chain}, unload bit {bit} flipped"])
    say(f"(a) pattern {pattern.number}, chain {chain}, unload bit {bit} flipped")
    unload_pattern = pattern.number

    # (b) one chain's unloads a cell off
    chain_off = generator.randrange(len(pattern_set.chains))
    exposed = [pattern.number for pattern in pattern_set.patterns if exposes_shift(pattern.unload[chain_off])]
    if not exposed:
        check(f"a pattern whose unload of chain {chain_off} shows a shift", False)
        sys.exit(1)
    shifted_chain = folder / "shifted_chain.txt"
    changed = copy.deepcopy(pattern_set)
    for pattern in changed.patterns:
        pattern.unload[chain_off] = shifted(pattern.unload[chain_off])
    patterns.write(shifted_chain, changed, [f"Unloads of chain {chain_off} one cell off"])
    shift_pattern = exposed[0]
    say(f"(b) chain {chain_off} one cell off, first seen in pattern {shift_pattern}")

    # (c) one expected flush bit flipped
    flush_chain = generator.choice([index for index, text in enumerate(pattern_set.flush.scan_out)
                                    if masked_out(text)])
    flush_cycle = generator.choice(masked_out(pattern_set.flush.scan_out[flush_chain]))
    flipped_flush = folder / "flipped_flush.txt"
    changed = copy.deepcopy(pattern_set)
    changed.flush.scan_out[flush_chain] = flip(pattern_set.flush.scan_out[flush_chain], flush_cycle)
    patterns.write(flipped_flush, changed, [f"Flush chain {flush_chain}, cycle {flush_cycle} flipped"])
    say(f"(c) flush chain {flush_chain}, cycle {flush_cycle} flipped")

    # Unmodified file on the same ranges
    expect_pass("unmodified flush and pattern", original, "--first", unload_pattern, "--count", 1, "--expect-netlist")
    expect_pass("unmodified pattern", original, "--patterns-only", "--first", shift_pattern, "--count", 1)

    # The three bad files
    expect_fail("flipped unload bit", flipped_unload,
                [rf"pattern {unload_pattern} unload, chain {chain}, bit {bit}, tester cycle \d+: got",
                 r"patterns \S+: 1 pattern, [\d,]+ bits compared, 1 mismatches"],
                "--patterns-only", "--first", unload_pattern, "--count", 1)
    expect_fail("chain one cell off", shifted_chain,
                [rf"pattern {shift_pattern} unload, chain {chain_off}, bit \d+", r"[1-9][\d,]* mismatches"],
                "--patterns-only", "--first", shift_pattern, "--count", 1)
    expect_fail("flipped flush bit", flipped_flush,
                [rf"flush, chain {flush_chain}, cycle {flush_cycle}: got",
                 r"flush: [\d,]+ bits compared, 1 mismatches"],
                "--flush-only")

    # Files the runner must refuse before simulating
    changed = copy.deepcopy(pattern_set)
    changed.netlist = "0" * 64
    other_netlist = folder / "other_netlist.txt"
    patterns.write(other_netlist, changed)
    expect_fail("patterns of another netlist", other_netlist, [r"made for netlist 000000000000"],
                "--flush-only", "--expect-netlist")
    truncated = folder / "truncated.txt"
    text = original.read_text()
    truncated.write_text(text[:text.rindex("\nend")] + "\n")
    expect_fail("file without end", truncated, [r"pattern file refused: .*'end' is expected"], "--flush-only")

    # A run stopped at its time limit
    expect_fail("run over its time limit", original, [r"stopped at the time limit"],
                "--patterns-only", "--first", 1, "--count", min(10, len(pattern_set.patterns)), "--timeout", 0.3)

    # Logs of runs that went wrong, judged without simulating
    schedule = apply_patterns.Schedule(pattern_set)
    clean = "DONE cycles 10 compared 100 mismatches 0\n"
    cases = [
        ("crashed run", 1, "applying 10 cycles\nsegmentation fault\n", r"no closing count"),
        ("run with no output", 0, "", r"no closing count"),
        ("run that compared too few bits", 0, clean.replace("100", "99"), r"compared 99 bits, the file has 100"),
        ("run that stopped early", 0, clean.replace("cycles 10", "cycles 9"), r"ran 9 cycles of 10"),
        ("exit code 0 with mismatches", 0, clean.replace("mismatches 0", "mismatches 3"),
         r"exit code 0 with 3 mismatches"),
        ("exit code 1 without mismatches", 1, clean, r"exit code 1 with 0 mismatches"),
        ("run stopped at the time limit", None, clean, r"time limit"),
    ]
    for name, status, text, report in cases:
        _, faults = apply_patterns.judge(fake_part(status, text), schedule)
        check(f"judged a fault: {name}", any(re.search(report, fault) for fault in faults), "; ".join(faults))
    _, faults = apply_patterns.judge(fake_part(0, clean), schedule)
    check("judged clean: a complete run", not faults, "; ".join(faults))

    check.finish()


if __name__ == "__main__":
    main()
