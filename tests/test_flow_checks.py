#!/usr/bin/env python3
"""Bad inputs of the overflow and frozen-database checks"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASSES = ["congestion.rpt", "congestion_post_repair_design.rpt", "congestion_post_repair_timing.rpt",
          "congestion_post_recover_power.rpt"]
EDGE = """violation type: Vertical congestion
\tsrcs: net:a net:b
\tcomment: capacity:14 usage:15 congestion:1
\tbbox = (207.0000, 1787.1000) - (213.9000, 1794.0000) on Layer -
"""


def say(message):
    print(f"test_flow_checks: {message}", flush=True)


def run(command):
    say("running " + " ".join(str(part) for part in command))
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def congestion(work):
    """Clean reports pass; an overflow in the last pass, a missing pass and
    an entry that cannot be read each fail"""
    cases = {
        "clean": ({name: "" for name in PASSES}, 0, None),
        "overflow": ({**{name: "" for name in PASSES}, PASSES[-1]: EDGE}, 1, r"overflow of 1 tracks"),
        "missing": ({name: "" for name in PASSES[:-1]}, 1, r"is missing"),
        "unread": ({**{name: "" for name in PASSES}, PASSES[-1]: "violation type: Vertical congestion\n"}, 1,
                   r"not understood"),
    }
    faults = []
    for case, (files, expected, message) in cases.items():
        folder = work / f"congestion_{case}"
        folder.mkdir()
        for name, text in files.items():
            (folder / name).write_text(text)
        status, output = run([sys.executable, ROOT / "scripts/check_congestion.py", folder])
        if status != expected or (message and message not in output.replace("\\", "")):
            faults.append(f"congestion {case}: exit {status}, expected {expected}\n{output}")
    return faults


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


def main():
    with tempfile.TemporaryDirectory() as work:
        faults = congestion(Path(work)) + frozen(Path(work))
    for fault in faults:
        say(f"FAIL {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
