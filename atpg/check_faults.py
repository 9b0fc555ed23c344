#!/usr/bin/env python3
"""Planted faults against the patterns, and the untestable draws for proof"""

import argparse
import csv
import random
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

from atpg import plant_fault  # noqa: E402
import spare_connections  # noqa: E402

CAPTURE, CHAIN, SHIFT = "detected by capture", "detected by the chain test", "detected in shift"
DETECTED = (CAPTURE, CHAIN, SHIFT)
HAZARDS = ("register behind a clock gate", "toggle into its synchronizer", "output strobe", "scan enable pin",
           "clock-gate enable")
STRUCTURAL = ("unused", "tied", "redundant")
UNTESTABLE_CAUSES = ("SRAM", "held resets", "test_mode", "scan_en low in capture", "test set-up")
MISMATCHES = re.compile(r"^apply_patterns: (flush|patterns \S+): .*?([\d,]+) mismatches$", re.M)


def say(message):
    print(f"check_faults: {message}", flush=True)


def read_faults(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def pattern_count(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("pattern "))


def reset_patterns(path):
    """Numbers of the reset patterns in a pattern file"""
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("pattern ") and line.split()[2] == "reset":
                found.add(line.split()[1])
    return found


def driving(netlist, prefixes):
    """Instances with an output on a net whose name starts with one of the
    prefixes: {prefix: set of instance names}"""
    module = plant_fault.Module(Path(netlist).read_text())
    pins = plant_fault.cell_pins()
    found = {prefix: set() for prefix in prefixes}
    for instance in module.instances.values():
        directions = pins.get(instance.master, {})
        for pin, expression in instance.connections.items():
            if directions.get(pin) != "OUTPUT":
                continue
            for bit in expression.bits:
                if bit.constant is None:
                    name = plant_fault.plain(bit.name)
                    for prefix in prefixes:
                        if name.startswith(prefix):
                            found[prefix].add(instance.name)
    return found


def draw(rows, seed, random_count, chain_count, per_cause, resets, under=(), under_count=2, drivers=None,
         unproved=(), proved=()):
    """Representative faults: detected ones per class and hazard, and
    untestable ones per cause, then held scan enables, faults under the
    instance prefixes in under and faults on the cells in drivers, which
    maps a net prefix to the instances that drive such nets. No fault under
    the prefixes in unproved is drawn for proof, but for those on the
    instances in proved."""
    chooser = random.Random(seed)
    # A fault takes its representative's class, so every fault can be drawn
    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    planted = []
    taken = set()

    def take(candidates, label):
        candidates = [row for row in candidates if row["representative"] not in taken]
        if not candidates:
            raise ValueError(f"no fault to draw for {label}")
        row = chooser.choice(sorted(candidates, key=lambda item: int(item["fault"])))
        taken.add(row["representative"])
        planted.append((label, row))

    capture = by_class[CAPTURE]
    for hazard in HAZARDS:
        take([row for row in capture if row["hazard"] == hazard], hazard)
    take([row for row in capture if row["pattern"] in resets], "detected by a reset pattern")
    for _ in range(random_count):
        take(capture, "detected by capture")
    for _ in range(chain_count):
        take(by_class[CHAIN], "detected by the chain test")

    proofs = []

    def provable(row):
        if row["site"].split("/")[0] in proved:
            return True
        return not any(row["site"].startswith(prefix) for prefix in unproved)

    for name in STRUCTURAL:
        pool = [row for row in by_class[name]
                if row["representative"] not in taken and row["fault"] == row["representative"] and provable(row)]
        for row in chooser.sample(sorted(pool, key=lambda item: int(item["fault"])), min(per_cause, len(pool))):
            taken.add(row["representative"])
            proofs.append((name, row, "equal"))
    untestable = [row for row in by_class["ATPG-untestable"]]
    for cause in UNTESTABLE_CAUSES:
        pool = [row for row in untestable if row["cause"] == cause and row["representative"] not in taken
                and row["fault"] == row["representative"] and provable(row)]
        for row in chooser.sample(sorted(pool, key=lambda item: int(item["fault"])), min(per_cause, len(pool))):
            taken.add(row["representative"])
            proofs.append((cause, row, "differ" if cause == "SRAM" else "equal"))

    # Drawn last, so that the draws above do not change with them. The
    # simulation starts from X, so a held scan enable mostly shows X at
    # scan_out, which counts as a mismatch: its run confirms the site and
    # the effect, not the grading.
    held = [row for row in by_class[CHAIN] if row["role"] == "scan_enable" and row["value"] == "0"]
    if held:
        take(held, "scan enable held low")
    if by_class[SHIFT]:
        take(by_class[SHIFT], "detected in shift")
    detected = [row for name in DETECTED for row in by_class[name]]
    for prefix in under:
        inside = [row for row in detected if row["site"].startswith(prefix)]
        for _ in range(under_count):
            take(inside, f"under {prefix}")
    for prefix, instances in (drivers or {}).items():
        inside = [row for row in detected if row["site"].rsplit("/", 1)[0] in instances]
        for _ in range(under_count):
            take(inside, f"driving {prefix}")
    return planted, proofs


def run_planted(label, row, netlist, patterns, build_dir, threads, total):
    """Plant one fault and apply the pattern that detects it, the flush, or
    for a fault detected in shift the flush and every pattern up to the
    load after the one that shows it. Returns (caught, detail)."""
    work = build_dir / f"fault{row['fault']}"
    work.mkdir(parents=True, exist_ok=True)
    faulty = work / "netlist.v"
    text = plant_fault.plant(Path(netlist).read_text(), row["site"], int(row["value"]))
    faulty.write_text(text)
    command = [sys.executable, str(ROOT / "atpg/apply_patterns.py"), "--netlist", str(faulty), "--patterns",
               str(patterns), "--build-dir", str(work / "run"), "--jobs", "1", "--threads", str(threads)]
    if row["class"] == CHAIN:
        command.append("--flush-only")
    elif row["class"] == SHIFT:
        command += ["--first", "1", "--count", str(min(int(row["pattern"]) + 1, total))]
    else:
        command += ["--patterns-only", "--first", row["pattern"], "--count", "1"]
    log = work / "apply.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    counts = [int(found.group(2).replace(",", "")) for found in MISMATCHES.finditer(text)]
    if not counts:
        return False, f"the run reported no comparison (exit {status}, {log})"
    mismatches = sum(counts)
    caught = status != 0 and mismatches > 0
    return caught, f"{mismatches} mismatches, exit {status}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True, help="the generator's faults.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=6, help="further capture-detected faults")
    parser.add_argument("--chain", type=int, default=3, help="chain-test faults")
    parser.add_argument("--per-cause", type=int, default=3, help="untestable faults of each cause")
    parser.add_argument("--proofs", help="write the untestable draws here as SITE, VALUE, EXPECTED")
    parser.add_argument("--draw-only", action="store_true", help="write the proof list and plant nothing")
    parser.add_argument("--include-under", action="append", default=[], metavar="PREFIX",
                        help="also draw detected faults whose site starts with PREFIX (repeatable)")
    parser.add_argument("--include-driving", action="append", default=[], metavar="PREFIX",
                        help="also draw detected faults on cells that drive a net starting with PREFIX (repeatable)")
    parser.add_argument("--include-count", type=int, default=2, help="faults drawn under each prefix")
    parser.add_argument("--no-proof-under", action="append", default=[], metavar="PREFIX",
                        help="draw no fault for proof whose site starts with PREFIX (repeatable)")
    parser.add_argument(spare_connections.OPTION, dest="spare_connections",
                        help="connection list of a metal-only fix, whose instances are drawn for proof "
                             "under any --no-proof-under prefix")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rows = read_faults(args.faults)
    proved = set()
    if args.spare_connections:
        try:
            proved = set(spare_connections.read(args.spare_connections).pins)
        except spare_connections.ListError as error:
            say(f"FAIL ({error})")
            sys.exit(1)
        say(f"{len(proved)} instances of {args.spare_connections} drawn for proof under any prefix")
    try:
        drivers = driving(args.netlist, args.include_driving) if args.include_driving else None
        if drivers:
            say("cells driving " + ", ".join(f"{prefix} {len(found)}" for prefix, found in drivers.items()))
        planted, proofs = draw(rows, args.seed, args.random, args.chain, args.per_cause,
                               reset_patterns(args.patterns), args.include_under, args.include_count, drivers,
                               args.no_proof_under, proved)
    except ValueError as error:
        say(f"FAIL ({error})")
        sys.exit(1)
    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)

    if args.proofs:
        with open(args.proofs, "w") as output:
            for cause, row, expected in proofs:
                output.write(f"{row['site']}\t{row['value']}\t{expected}\n")
        say(f"{len(proofs)} untestable faults drawn for proof: "
            + ", ".join(f"{cause} {sum(1 for c, _, _ in proofs if c == cause)}"
                        for cause in dict.fromkeys(c for c, _, _ in proofs)))
        for cause, row, expected in proofs:
            say(f"  {cause}: {row['site']} stuck-at-{row['value']} ({row['unit']}), expected {expected}")

    if args.draw_only:
        return
    total = pattern_count(args.patterns)
    say(f"planting {len(planted)} faults, each of which must fail")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_planted(item[0], item[1], args.netlist, args.patterns, build_dir,
                                                         args.threads, total), planted))
    missed = 0
    for (label, row), (caught, detail) in zip(planted, results):
        if row["class"] == CHAIN:
            where = "flush"
        elif row["class"] == SHIFT:
            where = f"flush and patterns 1 to {min(int(row['pattern']) + 1, total)}"
        else:
            where = f"pattern {row['pattern']}"
        say(f"  {'caught' if caught else 'MISSED'}: {label}: {row['site']} stuck-at-{row['value']} "
            f"({row['unit']}), {where}: {detail}")
        missed += not caught
    say(f"{len(planted) - missed} of {len(planted)} planted faults caught")
    say("PASS" if not missed else f"FAIL ({missed} planted faults not caught)")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
