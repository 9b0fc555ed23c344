#!/usr/bin/env python3
"""Bad abstracts of the abstract comparison"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/compare_abstract.py"
REFERENCE = ROOT / "flow/release_1_2/cell_scheduler.lef"


def run(lef):
    result = subprocess.run([sys.executable, str(CHECK), str(lef), "--reference", str(REFERENCE)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="a good abstract")
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()
    build = Path(args.build_dir)
    build.mkdir(parents=True, exist_ok=True)
    text = Path(args.lef).read_text()

    # Copies: a pin moved by one met4 track, a layer left open, the size
    # changed, and the antenna figures alone changed, which must pass
    first_rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", text)
    x0, y0, x1, y1 = (float(v) for v in first_rect.groups())
    moved = text[:first_rect.start()] + f"RECT {x0 + 0.68:g} {y0:g} {x1 + 0.68:g} {y1:g} ;" + text[first_rect.end():]
    cases = {
        "pin_moved": (moved, 1),
        "size_changed": (re.sub(r"SIZE\s+([\d.]+)", lambda m: f"SIZE {float(m.group(1)) + 0.46:g}", text, count=1), 1),
        "obstruction_dropped": (re.sub(r"(OBS\b.*?)\n(\s*LAYER met2 ;)", r"\1", text, count=1, flags=re.S), 1),
        "antenna_only": (re.sub(r"(ANTENNAGATEAREA\s+)([\d.]+)", r"\g<1>9.9", text), 0),
    }
    failures = 0
    status, _ = run(args.lef)
    print(f"test_compare_abstract: {'ok  ' if status == 0 else 'FAIL'} the good abstract passes")
    failures += status != 0
    for name, (copy, expected) in cases.items():
        if copy == text:
            print(f"test_compare_abstract: FAIL the {name} copy could not be made")
            failures += 1
            continue
        path = build / f"{name}.lef"
        path.write_text(copy)
        status, output = run(path)
        good = (status != 0) == bool(expected)
        word = "fails" if expected else "passes"
        print(f"test_compare_abstract: {'ok  ' if good else 'FAIL'} {name} {word}")
        failures += not good
    print(f"test_compare_abstract: {'PASS' if not failures else f'FAIL ({failures} cases)'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
