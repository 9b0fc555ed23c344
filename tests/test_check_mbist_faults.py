#!/usr/bin/env python3
"""Bad inputs of the memory fault testbench: sequencer variants, each of
which must miss at least one class of faults"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_mbist_faults import CLASSES  # noqa: E402


REPORT = []


def say(message):
    REPORT.append(message)
    print(f"test_check_mbist_faults: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", action="append", required=True, metavar="NAME=DESIGN",
                        help="a patch variant's design description")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    passed = failed = 0
    for entry in args.variant:
        name, _, design = entry.partition("=")
        if not name or not design:
            sys.exit(f"test_check_mbist_faults: '{entry}' is not NAME=DESIGN")
        folder = Path(args.build_dir) / name
        folder.mkdir(parents=True, exist_ok=True)
        summary_path = folder / "summary.json"
        summary_path.unlink(missing_ok=True)
        command = [sys.executable, str(ROOT / "scripts/check_mbist_faults.py"), "--design", design,
                   "--build-dir", str(folder), "--jobs", str(args.jobs), "--label", f"variant {name}",
                   "--summary", str(summary_path)]
        say(f"{name}: running the testbench on {design}")
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        (folder / "check.log").write_text(result.stdout + result.stderr)

        # A miss counts only where the bench itself ran cleanly, so that a
        # variant that breaks the test outright does not pass for one that
        # weakens it
        if not summary_path.is_file():
            say(f"{name}: MISSED, the testbench wrote no summary (exit code {result.returncode}, see "
                f"{folder / 'check.log'})")
            failed += 1
            continue
        summary = json.loads(summary_path.read_text())
        missed = {key: entry for key, entry in summary["classes"].items() if entry["detected"] < entry["injected"]}
        clean = summary["fault_free"]["clean"] == summary["fault_free"]["runs"] > 0
        sound = summary["model_passed"] and not summary["bench_errors"] and clean
        if result.returncode == 1 and sound and missed:
            say(f"{name}: failed as it must, missing {len(missed)} of {len(summary['classes'])} classes")
            for key, entry in missed.items():
                say(f"  {CLASSES[key]}: {entry['detected']} of {entry['injected']} detected")
            passed += 1
        else:
            reasons = []
            if not missed:
                reasons.append("every class detected")
            if not clean:
                reasons.append("a fault-free run set a flag or did not finish")
            if not summary["model_passed"]:
                reasons.append("the fault model failed")
            reasons += summary["bench_errors"][:3]
            say(f"{name}: MISSED, exit code {result.returncode}: {'; '.join(reasons)} (see {folder / 'check.log'})")
            failed += 1

    say(f"{passed} passed, {failed} failed")
    report = Path(args.build_dir) / "bad_inputs.txt"
    report.write_text("".join(line + "\n" for line in REPORT))
    print(f"test_check_mbist_faults: report written to {report}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
