#!/usr/bin/env python3
"""Bad inputs of the database checksum check and of the listed misses"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(message):
    print(f"test_flow_checks: {message}", flush=True)


def run(command):
    say("running " + " ".join(str(part) for part in command))
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def frozen(work):
    """Recorded sums pass; a changed DEF and a missing netlist fail"""
    folder = work / "frozen"
    folder.mkdir()
    (folder / "final.def").write_text("DESIGN cell_scheduler ;\n")
    (folder / "final.v").write_text("module cell_scheduler ();\nendmodule\n")
    sums = work / "frozen.sha256"
    faults = []
    status, output = run([sys.executable, ROOT / "scripts/check_frozen.py", "--dir", folder, "--sums", sums,
                          "--record", "test"])
    if status != 0:
        faults.append(f"recording failed\n{output}")
    status, output = run([sys.executable, ROOT / "scripts/check_frozen.py", "--dir", folder, "--sums", sums])
    if status != 0:
        faults.append(f"equal database failed\n{output}")
    (folder / "final.def").write_text("DESIGN cell_scheduler ;\nCOMPONENTS 1 ;\n")
    status, output = run([sys.executable, ROOT / "scripts/check_frozen.py", "--dir", folder, "--sums", sums])
    if status != 1 or "final.def differs from the frozen database" not in output:
        faults.append(f"changed DEF passed\n{output}")
    (folder / "final.v").unlink()
    status, output = run([sys.executable, ROOT / "scripts/check_frozen.py", "--dir", folder, "--sums", sums])
    if status != 1 or "missing" not in output:
        faults.append(f"missing netlist passed\n{output}")
    return faults


def eco_sums(work):
    """The ECO database's sums name it and its target, and a changed netlist fails by that name"""
    folder = work / "eco"
    folder.mkdir()
    (folder / "final.def").write_text("DESIGN cell_scheduler ;\n")
    (folder / "final.v").write_text("module cell_scheduler ();\nendmodule\n")
    sums = work / "eco.sha256"
    names = ["--database", "kit-update ECO database", "--target", "eco-frozen-check"]
    check = [sys.executable, ROOT / "scripts/check_frozen.py", "--dir", folder, "--sums", sums] + names
    faults = []
    status, output = run(check + ["--built-by", "the ECO's route stage", "--record", "test"])
    header = sums.read_text() if sums.is_file() else ""
    if status != 0 or "kit-update ECO database, the ECO's route stage at commit test" not in header \
            or "make eco-frozen-check compares" not in header:
        faults.append(f"recording the ECO database failed\n{output}{header}")
    status, output = run(check)
    if status != 0 or "final.v equals the kit-update ECO database" not in output:
        faults.append(f"equal ECO database failed\n{output}")
    (folder / "final.v").write_text("module cell_scheduler (clk);\nendmodule\n")
    status, output = run(check)
    if status != 1 or "final.v differs from the kit-update ECO database" not in output:
        faults.append(f"changed ECO netlist passed\n{output}")
    return faults


def listed_misses(work):
    """A listed step that fails is open, and an unlisted failure, a listed pass or a stale row fail the run"""
    pending = work / "pending"
    command = "sh -c 'case {step} in pass*) exit 0;; *) exit 1;; esac'"
    runner = [sys.executable, ROOT / "scripts/run_steps.py", "--name", "test", "--pending", pending,
              "--prefix", "block", "--command", command]
    cases = [
        ("listed failure", "block/fail_one  overflow of 2 tracks\n", ["pass_one", "fail_one"], 0,
         "1 passed, 1 listed as misses, 0 failed"),
        ("unlisted failure", "", ["pass_one", "fail_one"], 1, "1 passed, 0 listed as misses, 1 failed"),
        ("listed pass", "block/pass_one  fixed long ago\n", ["pass_one"], 1, "remove the row"),
        ("stale row", "block/gone  a step no longer run\n", ["pass_one"], 1, "names no step"),
        ("row without reason", "block/fail_one\n", ["fail_one"], 1, "has no reason"),
        ("other keys", "cell_scheduler:timing  signoff's row\nother/fail_one  another prefix\n", ["fail_one"], 1,
         "0 passed, 0 listed as misses, 1 failed"),
    ]
    faults = []
    for name, rows, steps, expected, text in cases:
        pending.write_text(rows)
        status, output = run(runner + steps)
        if status != expected or text not in output:
            faults.append(f"{name}: exit {status}, expected {expected} and '{text}'\n{output}")
    return faults


def main():
    with tempfile.TemporaryDirectory() as work:
        faults = frozen(Path(work)) + eco_sums(Path(work)) + listed_misses(Path(work))
    for fault in faults:
        say(f"FAIL {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
