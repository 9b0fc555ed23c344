#!/usr/bin/env python3
"""Steps of a make target, each run even after a failure, against the listed misses"""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def say(name, message):
    print(f"{name}: {message}", flush=True)


def read_rows(path, prefix):
    """The rows of the pending list whose key starts with PREFIX/"""
    rows = {}
    if path is None or not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0].startswith(prefix + "/"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the progress lines")
    parser.add_argument("--pending", help="list of misses, a row each: KEY and its reason")
    parser.add_argument("--prefix", help="the keys of these steps are PREFIX/STEP")
    parser.add_argument("--command", default="make --no-print-directory {step}",
                        help="command of a step, with {step} for its name")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    rows = read_rows(args.pending, args.prefix) if args.prefix else {}
    for key, reason in rows.items():
        if not reason:
            say(args.name, f"{key} in {args.pending} has no reason")
            sys.exit(1)

    # Run each step
    passed, listed, failed = [], [], []
    for step in args.steps:
        key = f"{args.prefix}/{step}" if args.prefix else None
        say(args.name, step)
        status = subprocess.run(shlex.split(args.command.format(step=step))).returncode
        if status == 0 and key in rows:
            say(args.name, f"{step} passed, but {key} is still listed in {args.pending}; remove the row")
            failed.append(step)
        elif status == 0:
            passed.append(step)
        elif key in rows:
            say(args.name, f"{step} FAILED, listed as {key}: {rows[key]}")
            listed.append(step)
        else:
            say(args.name, f"{step} FAILED")
            failed.append(step)

    # Rows that name no step of this run
    for key in rows:
        if key[len(args.prefix) + 1:] not in args.steps:
            say(args.name, f"{key} in {args.pending} names no step of this run; remove the row")
            failed.append(key)

    if listed:
        say(args.name, f"listed misses: {' '.join(listed)}")
    if failed:
        say(args.name, f"failed: {' '.join(failed)}")
    print(f"{len(passed)} passed, {len(listed)} listed as misses, {len(failed)} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
