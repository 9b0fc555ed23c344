#!/usr/bin/env python3
"""Kit margin on the count stage's run and on bad copies of it"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from results import finish

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/kit_margin.py"
CORNER = "ss_100C_1v60"
FUNC_SDC = ROOT / "flow/cell_scheduler.sdc"
SHIFT_SDC = ROOT / "flow/cell_scheduler_scan_shift.sdc"


def say(message):
    print(f"test_kit_margin: {message}", flush=True)


def run(args, build_dir, count_dir, extra=(), env=None, def_file=None):
    command = [sys.executable, SCRIPT, "--def", def_file or args.def_file, "--count-dir", count_dir,
               "--rules-dir", args.rules_dir, "--kit-spef-dir", args.kit_spef_dir, "--corners", CORNER,
               "--layout-shell", args.layout_shell, "--build-dir", build_dir, *extra]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, cwd=ROOT,
                            env={**os.environ, **(env or {})})
    Path(build_dir).mkdir(parents=True, exist_ok=True)
    (Path(build_dir) / "run.log").write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def copy_count(source, target, drop=None):
    """A count folder that links the database and parasitics and copies the
    report and stamp with their times, dropping the report lines that match"""
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for path in source.iterdir():
        if path.name == "count.odb" or path.suffix == ".spef":
            (target / path.name).symlink_to(path.resolve())
    shutil.copy2(source / "timing.inputs.sha256", target)
    report = target / "timing.rpt"
    lines = (source / "timing.rpt").read_text().splitlines(keepends=True)
    report.write_text("".join(line for line in lines if not (drop and re.search(drop, line))))
    shutil.copystat(source / "timing.rpt", report)
    return target


def set_report_time(count_dir, seconds_after_stamp):
    stamp = (count_dir / "timing.inputs.sha256").stat().st_mtime
    os.utime(count_dir / "timing.rpt", (stamp + seconds_after_stamp, stamp + seconds_after_stamp))


def report_setup(count_dir, mode):
    text = (count_dir / "timing.rpt").read_text()
    found = re.search(rf"^eco_timing: {mode}\s+{CORNER}\s+setup\s+(-?[\d.]+) ns", text, re.M)
    return float(found.group(1)) if found else None


def check_good(args, work):
    """The script on the count stage's own run, whose updated slack must be
    the report's"""
    count_dir = Path(args.count_dir)
    expected = report_setup(count_dir, "func")
    if expected is None:
        return [f"{count_dir}/timing.rpt has no func line at {CORNER}"]
    status, output = run(args, work / "good", count_dir, ["--mode", f"func={FUNC_SDC}"])
    if status != 0:
        return [f"exit code {status} (see {work / 'good/run.log'})"]
    found = re.search(rf"^func\s+{CORNER}\s+setup slack \(ns\)\s+(-?[\d.]+)\s+(-?[\d.]+)",
                      (work / "good/margin.rpt").read_text(), re.M)
    if not found:
        return ["margin.rpt has no func setup row"]
    if abs(float(found.group(2)) - expected) > 1e-9:
        return [f"updated setup {found.group(2)} ns, the count report gives {expected:.3f} ns"]
    return []


def bad_cases(args, work):
    """Each bad input, the arguments that give it and the report that it must
    end with"""
    count_dir = Path(args.count_dir)
    func = ["--mode", f"func={FUNC_SDC}"]
    cases = []

    expected = report_setup(count_dir, "func")
    aim = f"{expected + 0.1:.3f}" if expected is not None else "0"
    cases.append(("a setup aim above the count report's slack", {"count_dir": count_dir,
                  "extra": func + ["--setup-aim", aim, "--judge"]}, rf"target missed: func {CORNER} setup slack"))

    cases.append(("a count report without func at the slow corner", {
        "count_dir": copy_count(count_dir, work / "count_no_line", drop=rf"^eco_timing: func\s+{CORNER}"),
        "extra": func}, rf"has no line for func at {CORNER}"))

    stale = copy_count(count_dir, work / "count_stale")
    set_report_time(stale, -60)
    cases.append(("a count report older than its stamp", {"count_dir": stale, "extra": func},
                  r"is older than .*timing.inputs.sha256"))

    early = copy_count(count_dir, work / "count_early")
    set_report_time(early, 1)
    cases.append(("parasitics written after the count report", {"count_dir": early, "extra": func},
                  r"was not written by the run that wrote"))

    other = work / "other.def"
    other.write_text("VERSION 5.8 ;\nDESIGN cell_scheduler ;\nEND DESIGN\n")
    cases.append(("a layout that the count stage did not read", {"count_dir": count_dir, "extra": func,
                  "def_file": other}, r"does not list .*other.def"))

    cases.append(("func timed with the scan_shift constraints", {"count_dir": count_dir,
                  "extra": ["--mode", f"func={SHIFT_SDC}"]}, r"the count report gives setup slack"))

    cases.append(("the kit's rules taken from the updated folder", {"count_dir": count_dir, "extra": func,
                  "env": {"RC_RULES_DIR": args.rules_dir}}, r"unset RC_RULES_DIR"))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count-dir", required=True)
    parser.add_argument("--rules-dir", required=True)
    parser.add_argument("--kit-spef-dir", required=True)
    parser.add_argument("--layout-shell", default=os.environ.get("OPENROAD_EXE"))
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()

    work = Path(args.build_dir)
    work.mkdir(parents=True, exist_ok=True)
    results = []
    say("running on the count stage's run")
    results.append(("the count stage's run", check_good(args, work)))
    for index, (name, inputs, report) in enumerate(bad_cases(args, work)):
        say(f"running on {name}")
        status, output = run(args, work / f"bad{index}", inputs["count_dir"], inputs.get("extra", ()),
                             inputs.get("env"), inputs.get("def_file"))
        faults = [] if status == 1 else [f"exit code {status}, expected 1"]
        if not re.search(report, output):
            faults.append(f"no report matching '{report}' (see {work / f'bad{index}/run.log'})")
        results.append((name, faults))

    finish(results, say)


if __name__ == "__main__":
    main()
