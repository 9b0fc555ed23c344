#!/usr/bin/env python3
"""Memory fault testbench of the MBIST design: every fault of the list in
every SRAM, each in a run of the test through the ports"""

import argparse
import json
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402

ROOT = simulation.ROOT
MODEL = ROOT / "tests/sram_fault_model.sv"
MODEL_TB = ROOT / "tests/sram_fault_model_tb.sv"
TB = ROOT / "tests/mbist_fault_tb.sv"
HARNESS = ROOT / "tests/harness/scheduler_harness.sv"
RESULT_LINE = re.compile(r"^RESULT (-?\d+) sram (-?\d+) fail ([01x]{8}) done ([01x]{4})$", re.M)
ERROR_LINE = re.compile(r"^(?:ERROR|Error|error)\b.*$", re.M)
RUNS_LINE = re.compile(r"^(\d+) runs, (\d+) of them after a run with a flag set, (\d+) errors$", re.M)

SRAMS = 8
WORDS = 256
BITS = 32

# Table rows, in order
CLASSES = {
    "stuck": "stuck-at cell",
    "transition": "transition",
    "inversion_in_word": "inversion coupling in a word",
    "idempotent_in_word": "idempotent coupling in a word",
    "state_in_word": "state coupling in a word",
    "inversion_between_words": "inversion coupling between words",
    "idempotent_between_words": "idempotent coupling between words",
    "state_between_words": "state coupling between words",
    "no_access": "decoder, no access",
    "two_cells": "decoder, two cells",
    "wrong_word": "decoder, wrong word",
    "output_stuck": "port 1 output bit stuck",
}


def say(message):
    print(f"check_mbist_faults: {message}", flush=True)


def sram_name(sram):
    return f"u_lane[{sram // 2}].{'u_state_ram' if sram % 2 == 0 else 'u_param_ram'}"


def fault(group, kind, word=0, bit=0, other_word=0, other_bit=0, trigger=0, forced=0, pattern=0, relation=None):
    return {"group": group, "kind": kind, "word": word, "bit": bit, "other_word": other_word,
            "other_bit": other_bit, "trigger": trigger, "forced": forced, "pattern": pattern,
            "relation": relation}


def couplings(where, victim_word, victim_bit, aggressor_word, aggressor_bit, relation=None):
    """Every inversion, idempotent and state coupling of one aggressor and victim"""
    cell = dict(word=victim_word, bit=victim_bit, other_word=aggressor_word, other_bit=aggressor_bit,
                relation=relation)
    faults = [fault(f"inversion_{where}", "inversion", trigger=rising, **cell) for rising in (1, 0)]
    faults += [fault(f"idempotent_{where}", "idempotent", trigger=rising, forced=forced, **cell)
               for rising in (1, 0) for forced in (0, 1)]
    faults += [fault(f"state_{where}", "state", trigger=state, forced=forced, **cell)
               for state in (0, 1) for forced in (0, 1)]
    return faults


def relation_of(first, second):
    differing = [b for b in range(5) if (first ^ second) >> b & 1]
    if len(differing) == 1:
        return f"index bit {differing[0]} alone"
    return f"index bits {', '.join(str(b) for b in differing)}"


def faults_of(sram):
    """The faults of one SRAM. Places move with the SRAM's number, so that
    the eight SRAMs together cover more words and bits."""
    s = sram
    faults = []

    # Cells
    for word, bit in ((0, s), ((37 * s + 90) % 254 + 1, (11 * s + 7) % BITS), (255, 31 - s)):
        faults += [fault("stuck", "stuck", word, bit, forced=value) for value in (0, 1)]
    for word, bit in ((1 + s, (3 * s + 1) % BITS), ((53 * s + 131) % 254 + 1, (29 - 2 * s) % BITS),
                      (254, 16 + s)):
        faults += [fault("transition", "transition", word, bit, trigger=value) for value in (1, 0)]

    # Couplings in a word: for each index bit, a pair of bits whose indices
    # differ in that bit alone, then a pair that differs in all five, each in
    # both orders. The first bit's parity moves with the SRAM.
    pairs = []
    for index_bit in range(5):
        low = ((7 * s + 5 * index_bit + 2) % BITS) & ~(1 << index_bit)
        pairs.append((low, low | 1 << index_bit))
    low = (3 * s + 1) % 16
    pairs.append((low, 31 - low))
    for number, (first, second) in enumerate(pairs):
        for order, (aggressor, victim) in enumerate(((first, second), (second, first))):
            word = (29 * s + 41 * number + 97 * order + 3) % WORDS
            faults += couplings("in_word", word, victim, word, aggressor, relation_of(first, second))

    # Couplings between words, the aggressor below and above the victim
    for aggressor_word, aggressor_bit, victim_word, victim_bit in (
            (s + 2, 31, 250 - s, 31),
            (100 + s, 0, 101 + s, 0),
            ((20 * s) % 128, (5 * s) % BITS, 128 + (15 * s) % 128, (9 * s + 3) % BITS),
            (250 - s, 31, s + 2, 31),
            (101 + s, 7, 100 + s, 7),
            (128 + (15 * s) % 128, (9 * s + 3) % BITS, (20 * s) % 128, (5 * s) % BITS)):
        faults += couplings("between_words", victim_word, victim_bit, aggressor_word, aggressor_bit)

    # Address decoder
    faults += [fault("no_access", "no_access_fixed", 13 * s + 5, pattern=0x0000_0000),
               fault("no_access", "no_access_fixed", 255 - 7 * s, pattern=0xffff_ffff),
               fault("no_access", "no_access_old", (31 * s + 128) % WORDS, pattern=0x5a5a_5a5a),
               fault("no_access", "no_access_old", 0 if s % 2 == 0 else 255, pattern=0xa5a5_a5a5)]
    faults += [fault("two_cells", "two_cells_and", 9 * s + 10, other_word=9 * s + 90),
               fault("two_cells", "two_cells_and", 200 - 5 * s, other_word=60 + s),
               fault("two_cells", "two_cells_or", 201 - 5 * s, other_word=61 + s),
               fault("two_cells", "two_cells_or", 9 * s + 11, other_word=9 * s + 91)]
    faults += [fault("wrong_word", "wrong_word", 11 * s + 3, other_word=11 * s + 150),
               fault("wrong_word", "wrong_word", 240 - 3 * s, other_word=15 + 2 * s)]

    # Port 1 outputs
    for bit in ((5 * s) % BITS, (5 * s + 17) % BITS):
        faults += [fault("output_stuck", "output_stuck", 0, bit, forced=value) for value in (0, 1)]

    for item in faults:
        item["sram"] = sram
    return faults


def fault_list():
    faults = [item for sram in range(SRAMS) for item in faults_of(sram)]
    for number, item in enumerate(faults, start=1):
        item["id"] = number
    return faults


def fault_line(item):
    return (f"{item['id']} {item['sram']} {item['kind']} {item['word']} {item['bit']} {item['other_word']} "
            f"{item['other_bit']} {item['trigger']} {item['forced']} {item['pattern']:08x}")


def fault_free(number):
    return {"id": -number, "sram": -1, "kind": "none", "group": None, "word": 0, "bit": 0, "other_word": 0,
            "other_bit": 0, "trigger": 0, "forced": 0, "pattern": 0, "relation": None}


def kit_reference(build_dir):
    """A copy of the kit's SRAM model under another name, for the model's
    own testbench to run beside it"""
    text = simulation.SRAM_MODEL.read_text()
    text, renamed = re.subn(rf"^module {simulation.SRAM}\s*\(", "module kit_sram_reference(", text, flags=re.M)
    text, quiet = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    if renamed != 1 or quiet != 1:
        raise RuntimeError(f"{simulation.SRAM_MODEL}: no module or VERBOSE parameter to change")
    path = Path(build_dir) / "kit_sram_reference.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def check_model(build_dir):
    """The fault model's own testbench: plain writes and reads of each fault,
    and random traffic against the kit's model without a fault"""
    log = Path(build_dir) / "model.log"
    files = [MODEL, kit_reference(build_dir), MODEL_TB]
    status, text = simulation.simulate("sram_fault_model_tb", files, log, threads=1, timeout=600)
    summary = re.search(r"^(\d+) checks, (\d+) faults$", text, re.M)
    if summary:
        say(f"fault model: {summary.group(1)} checks, {summary.group(2)} faults")
    for line in re.findall(r"^\S+ ns: FAULT .*$", text, re.M)[:10]:
        say(f"  {line}")
    passed = status == 0 and "FAULT MODEL PASS" in text
    if not passed:
        say(f"fault model: FAIL, exit code {status} (see {log})")
    return passed


def run_job(job, faults, files, build_dir, cache):
    folder = Path(build_dir) / "jobs" / f"job{job}"
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "faults.txt"
    listing.write_text("".join(fault_line(item) + "\n" for item in faults))
    started = time.monotonic()
    status, text = simulation.simulate("mbist_fault_tb", files, folder / "run.log", plusargs=[f"+faults={listing}"],
                                       cells=True, threads=1, timeout=60 + 5 * len(faults), cache=cache)
    results = {int(match[0]): (int(match[1]), match[2], match[3]) for match in RESULT_LINE.findall(text)}
    runs = RUNS_LINE.search(text)
    after_flags = int(runs.group(2)) if runs else 0
    errors = [line for line in ERROR_LINE.findall(text) if "FAULT BENCH FAIL" not in line]
    if status != 0 or "MBIST FAULT BENCH DONE" not in text:
        errors.append(f"job {job}: exit code {status} without MBIST FAULT BENCH DONE (see {folder / 'run.log'})")
    say(f"job {job}: {len(results)} of {len(faults)} runs in {time.monotonic() - started:.0f} s, "
        f"{after_flags} of them after a run with a flag set")
    return results, errors, after_flags


def judge(faults, results):
    """Each fault's outcome: detected when its own SRAM's flag is set, alone
    when no other flag is set, and every lane done"""
    outcomes = []
    for item in faults:
        outcome = dict(item)
        result = results.get(item["id"])
        outcome["ran"] = result is not None
        if result is None:
            outcome.update(detected=False, alone=False, done=False, flags=None)
        else:
            _, flags, done = result
            known = "x" not in flags
            value = int(flags, 2) if known else None
            # Flag s belongs to SRAM s
            own = item["sram"] >= 0 and known and value >> item["sram"] & 1 == 1
            others = value & ~(1 << item["sram"]) if known and item["sram"] >= 0 else value
            outcome.update(flags=flags, done=done == "1111", detected=own,
                           alone=known and others == 0 and (own or item["sram"] < 0))
        outcomes.append(outcome)
    return outcomes


def tables(outcomes, title):
    rows = []
    faulty = [item for item in outcomes if item["sram"] >= 0]
    for key, label in CLASSES.items():
        group = [item for item in faulty if item["group"] == key]
        if group:
            rows.append((label, len(group), sum(item["detected"] for item in group),
                         sum(item["detected"] and item["alone"] for item in group)))
    clean = [item for item in outcomes if item["sram"] < 0]
    totals = (len(faulty), sum(item["detected"] for item in faulty),
              sum(item["detected"] and item["alone"] for item in faulty))

    width = max(len(row[0]) for row in rows + [("fault-free runs, no flag",)])
    rule = f"{'=' * width} ======== ======== ============"
    lines = [title, "", rule, f"{'Class':<{width}} Injected Detected Own flag only", rule]
    for label, injected, detected, alone in rows:
        lines.append(f"{label:<{width}} {injected:>8} {detected:>8} {alone:>12}")
    lines.append(f"{'all faults':<{width}} {totals[0]:>8} {totals[1]:>8} {totals[2]:>12}")
    lines.append(f"{'fault-free runs, no flag':<{width}} {len(clean):>8} {'':>8} "
                 f"{sum(item['alone'] and item['done'] for item in clean):>12}")
    lines += [rule, ""]

    # Couplings in a word by the index bits in which their two bits differ
    relations = {}
    for item in faulty:
        if item["relation"]:
            relations.setdefault(item["relation"], []).append(item)
    if relations:
        width = max(len(name) for name in relations)
        rule = f"{'=' * width} ======== ========"
        lines += ["Couplings in a word by the bits' indices", "", rule,
                  f"{'Indices differ in':<{width}} Injected Detected", rule]
        for name in sorted(relations, key=lambda name: (len(name), name)):
            group = relations[name]
            lines.append(f"{name:<{width}} {len(group):>8} {sum(item['detected'] for item in group):>8}")
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the MBIST design")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--jobs", type=int, default=8, help="simulations side by side, one thread each")
    parser.add_argument("--label", default="MBIST design", help="name of the design in the table's title")
    parser.add_argument("--summary", help="JSON file of the outcome of every run")
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    problems = []

    # Check the model itself first
    model_passed = check_model(build_dir / "model")
    if not model_passed:
        problems.append("the fault model failed its own testbench")

    faults = fault_list()
    say(f"{len(faults)} faults in {SRAMS} SRAMs, {args.jobs} simulations side by side")
    files = [MODEL] + [ROOT / name for name in design["files"]] + [HARNESS, TB]
    cache = build_dir / "build"

    # Build once, with a fault-free run, then share the build. Every job
    # starts with a fault-free run of its own.
    results, errors, after_flags = run_job(0, [fault_free(1)], files, build_dir, cache)
    jobs = [[fault_free(job + 2)] + faults[job::args.jobs] for job in range(args.jobs)]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job_results, job_errors, job_after_flags in pool.map(
                lambda job: run_job(job + 1, jobs[job], files, build_dir, cache), range(args.jobs)):
            results.update(job_results)
            errors += job_errors
            after_flags += job_after_flags
    problems += errors

    # Runs share a simulation only behind a core reset, which the bench
    # checks clears the flags. Without a run after a flagged one that check
    # never ran.
    say(f"{after_flags} runs followed a run with a flag set, each checked for clear flags after its core reset")
    if after_flags == 0:
        problems.append("no run followed a run with a flag set, so the flags' reset went unchecked")

    outcomes = judge([fault_free(number) for number in range(1, args.jobs + 2)] + faults, results)
    table = tables(outcomes, f"Memory faults of the {args.label}")
    print(table)

    # Every miss, false flag and unfinished run
    for item in outcomes:
        where = "no fault" if item["sram"] < 0 else f"{sram_name(item['sram'])} {item['kind']}"
        detail = (f"word {item['word']} bit {item['bit']}, other {item['other_word']}/{item['other_bit']}, "
                  f"trigger {item['trigger']} forced {item['forced']}")
        if not item["ran"]:
            problems.append(f"run {item['id']} ({where}) gave no result")
        elif not item["done"]:
            problems.append(f"run {item['id']} ({where}): not every lane done")
        elif item["sram"] >= 0 and not item["detected"]:
            problems.append(f"MISSED {item['id']}: {where} {detail}, flags {item['flags']}")
        elif not item["alone"]:
            problems.append(f"WRONG FLAG {item['id']}: {where} {detail}, flags {item['flags']}")

    table_path = build_dir / "faults.txt"
    listed = problems[:60] + ([f"and {len(problems) - 60} more"] if len(problems) > 60 else [])
    table_path.write_text(table + "".join(f"\n{line}" for line in listed) + ("\n" if listed else ""))
    say(f"table written to {table_path}")

    if args.summary:
        classes = {}
        for item in outcomes:
            if item["sram"] >= 0:
                entry = classes.setdefault(item["group"], {"injected": 0, "detected": 0, "alone": 0})
                entry["injected"] += 1
                entry["detected"] += item["detected"]
                entry["alone"] += item["detected"] and item["alone"]
        clean = [item for item in outcomes if item["sram"] < 0]
        Path(args.summary).write_text(json.dumps({
            "classes": classes,
            "fault_free": {"runs": len(clean), "clean": sum(item["alone"] and item["done"] for item in clean)},
            "bench_errors": errors,
            "model_passed": model_passed,
        }, indent=2) + "\n")

    for line in listed:
        say(f"  {line}")
    say("PASS" if not problems else f"FAIL ({len(problems)} problems)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
