#!/usr/bin/env python3
"""Bad inputs of the frozen-database check"""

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


def main():
    with tempfile.TemporaryDirectory() as work:
        faults = frozen(Path(work))
    for fault in faults:
        say(f"FAIL {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
