#!/usr/bin/env python3
"""Equivalence proofs of planted stuck-at faults"""

import argparse
import json
import os
import shutil
import signal
import string
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "atpg"))
from plant_fault import Module, plant_module  # noqa: E402

JOB_TEMPLATE = Path(__file__).resolve().parent / "fault_proof.yaml"
CHECKER = "eqcheck"
EXPECTED = ("equal", "differ")
# A proof still running this long after its own budget is stopped
GRACE_S = 60


class Proof:
    def __init__(self, number, site, value, expected, line=None):
        self.number, self.site, self.value, self.expected = number, site, value, expected
        self.line = line
        self.folder = None
        self.result = None
        self.why = ""
        self.seconds = None
        self.checker_seconds = None

    @property
    def name(self):
        return f"{self.site} {self.value}" if self.site else "good netlist against itself"

    @property
    def passed(self):
        return self.result == self.expected


def read_faults(path):
    proofs = []
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 3 or not fields[0] or fields[1] not in ("0", "1") or fields[2] not in EXPECTED:
            raise ValueError(f"{path}:{line_number}: expected SITE<TAB>0|1<TAB>equal|differ, got '{line}'")
        proofs.append(Proof(len(proofs) + 1, fields[0], fields[1], fields[2], line_number))
    if not proofs:
        raise ValueError(f"{path} lists no faults")
    return proofs


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copyfile(source, target)


def prepare(proof, good_text, module, common, libraries, job_text):
    """Write the proof's folder: the job, and below it both netlists and the libraries"""
    inputs = proof.folder / "in"
    inputs.mkdir(parents=True)
    link_or_copy(common / "good.v", inputs / "good.v")
    for library in libraries:
        link_or_copy(common / library.name, inputs / library.name)
    notes = []
    faulty = good_text if proof.site is None else plant_module(module, proof.site, proof.value, notes=notes)
    (inputs / "faulty.v").write_text(faulty)
    (proof.folder / "plant.txt").write_text("".join(f"{note}\n" for note in notes))
    (proof.folder / "job.yaml").write_text(job_text)
    return notes


def judge(proof, status):
    """Equal or differ only where the exit code and the report agree, else no answer"""
    report = {}
    try:
        report = json.loads((proof.folder / "equiv.json").read_text())
    except (OSError, ValueError):
        pass
    verdict = report.get("verdict")
    strictness = report.get("mode", {}).get("strictness")
    proof.checker_seconds = report.get("resources", {}).get("wall_s")
    proof.why = report.get("why") or ""
    if status == 0 and verdict == "EQUIVALENT" and strictness == "strict":
        proof.result = "equal"
    elif status == 1 and verdict == "NOT-EQUIVALENT" and strictness == "strict":
        proof.result = "differ"
    else:
        proof.result = "no answer"
        if not proof.why:
            log = proof.folder / "equiv.log"
            last = log.read_text().strip().splitlines()[-1:] if log.exists() else []
            proof.why = f"exit {status}, verdict {verdict}, mode {strictness}" + (f": {last[0]}" if last else "")


def run(proofs, slots, threads, budget):
    """Run the proofs with one process group per CPU slot"""
    waiting = deque(proofs)
    running = {}
    free = list(range(len(slots)))
    done = 0
    environment = dict(os.environ, LEAN_NUM_THREADS=str(threads))
    while waiting or running:
        while waiting and free:
            proof = waiting.popleft()
            slot = free.pop(0)
            cpus = slots[slot]
            log = open(proof.folder / "equiv.log", "w")
            process = subprocess.Popen([CHECKER, "--config", "job.yaml"], cwd=proof.folder, stdout=log,
                                       stderr=subprocess.STDOUT, env=environment, start_new_session=True,
                                       preexec_fn=lambda cpus=cpus: os.sched_setaffinity(0, cpus))
            running[slot] = (proof, process, log, time.monotonic())
        time.sleep(0.1)
        for slot, (proof, process, log, start) in list(running.items()):
            status = process.poll()
            elapsed = time.monotonic() - start
            if status is None and elapsed < budget + GRACE_S:
                continue
            if status is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "killed"
            log.close()
            proof.seconds = elapsed
            judge(proof, status)
            if status == "killed":
                proof.why = f"stopped after {elapsed:.0f} s, past the budget of {budget} s"
            done += 1
            print(f"[{done}/{len(proofs)}] {proof.name}: {proof.result} in {elapsed:.1f} s, "
                  f"expected {proof.expected}: {'PASS' if proof.passed else 'FAIL'}"
                  + (f" ({proof.why})" if proof.why else ""), flush=True)
            del running[slot]
            free.append(slot)


def describe_cut(proof):
    """What the proof of the good netlist against itself cut and compared"""
    if proof.result != "equal":
        return f"the good netlist against itself gave {proof.result}, so the cut is not known"
    try:
        report = json.loads((proof.folder / "equiv.json").read_text())
        golden, candidate = report["designs"]
    except (OSError, ValueError, KeyError):
        return "no report of the good netlist's proof"
    free, points = candidate["free_variables"], candidate["compare_points"]
    one_sided = free["one_sided"] + points["one_sided"] + golden["free_variables"]["one_sided"] \
        + golden["compare_points"]["one_sided"]
    return (f"cut points {free['sequential_outputs']} register outputs, free inputs {free['top_inputs']} ports "
            f"and {free['other']} box outputs; compared {points['top_outputs']} outputs, "
            f"{points['sequential_inputs']} register inputs and {points['other']} box inputs; "
            f"{one_sided} one-sided")


def cpu_slots(jobs, threads):
    cpus = sorted(os.sched_getaffinity(0))
    if jobs * threads > len(cpus):
        raise ValueError(f"{jobs} jobs of {threads} threads need {jobs * threads} CPUs, {len(cpus)} are free to use")
    return [set(cpus[slot * threads:(slot + 1) * threads]) for slot in range(jobs)]


def main():
    parser = argparse.ArgumentParser(description="Prove planted stuck-at faults equal to or different from the good netlist")
    parser.add_argument("--netlist", required=True, help="the good gate netlist")
    parser.add_argument("--faults", required=True, help="TSV lines SITE, 0 or 1, equal or differ")
    parser.add_argument("--liberty", action="append", required=True, help="the cells' Liberty, then the SRAM's")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="proofs side by side")
    parser.add_argument("--threads", type=int, default=3, help="CPUs of each proof")
    parser.add_argument("--budget", type=int, default=600, help="wall seconds of each proof")
    args = parser.parse_args()

    # Read the faults and pin the CPUs
    try:
        proofs = [Proof(0, None, None, "equal")] + read_faults(args.faults)
        slots = cpu_slots(args.jobs, args.threads)
    except (ValueError, OSError) as error:
        print(f"prove_faults: {error}", file=sys.stderr)
        return 2
    if shutil.which(CHECKER) is None:
        print(f"prove_faults: {CHECKER} is not installed", file=sys.stderr)
        return 2

    # Copy the inputs once
    work = Path(args.work_dir).resolve()
    for old in list(work.glob("proof_*")) + [work / "common"]:
        if old.is_dir():
            shutil.rmtree(old)
    common = work / "common"
    common.mkdir(parents=True)
    libraries = [common / Path(library).name for library in args.liberty]
    if len({library.name for library in libraries}) != len(libraries):
        print("prove_faults: two Liberty files share a name", file=sys.stderr)
        return 2
    shutil.copyfile(args.netlist, common / "good.v")
    for source, target in zip(args.liberty, libraries):
        shutil.copyfile(source, target)

    # Read the good netlist once and plant each fault into its own folder
    good_text = (common / "good.v").read_text()
    module = Module(good_text)
    liberty_list = "[" + ", ".join(f"'in/{library.name}'" for library in libraries) + "]"
    job_text = string.Template(JOB_TEMPLATE.read_text()).substitute(
        top=module.top, liberty_files=liberty_list, threads=args.threads, budget=args.budget)
    print(f"prove_faults: {len(proofs) - 1} faults in {args.netlist}, {args.jobs} proofs at a time "
          f"on {args.threads} CPUs each", flush=True)
    ready = []
    for proof in proofs:
        proof.folder = work / f"proof_{proof.number:03d}"
        try:
            notes = prepare(proof, good_text, module, common, libraries, job_text)
        except ValueError as error:
            proof.result, proof.why = "error", f"not planted: {error}"
            print(f"{proof.name}: {proof.why}", flush=True)
            continue
        for note in notes:
            print(f"  planted {note}", flush=True)
        ready.append(proof)

    # Prove
    start = time.monotonic()
    run(ready, slots, args.threads, args.budget)
    total = time.monotonic() - start

    # Report
    rows = ["number\tsite\tvalue\texpected\tresult\tseconds\tchecker_seconds\tverdict\twhy"]
    for proof in proofs:
        seconds = f"{proof.seconds:.1f}" if proof.seconds is not None else ""
        checker = f"{proof.checker_seconds:.1f}" if proof.checker_seconds is not None else ""
        rows.append(f"{proof.number}\t{proof.site or '-'}\t{proof.value or '-'}\t{proof.expected}\t{proof.result}\t"
                    f"{seconds}\t{checker}\t{'PASS' if proof.passed else 'FAIL'}\t{proof.why}")
    (work / "results.tsv").write_text("\n".join(rows) + "\n")
    print(f"prove_faults: {describe_cut(proofs[0])}")
    failed = [proof for proof in proofs if not proof.passed]
    print(f"prove_faults: {len(proofs) - len(failed)} of {len(proofs)} proofs as expected, "
          f"{total:.1f} s in all, results in {work / 'results.tsv'}")
    for proof in failed:
        print(f"prove_faults: FAIL {proof.name}: expected {proof.expected}, got {proof.result}")
    print("prove_faults: " + ("PASS" if not failed else "FAIL"))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
