#!/usr/bin/env python3
"""Design description of a patched copy of the RTL"""

import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(message):
    print(f"patched_design: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="the frozen design's description")
    parser.add_argument("--rtl-dir", required=True, help="the patched copy of rtl/")
    parser.add_argument("--output", required=True)
    parser.add_argument("--replace-run", nargs=2, metavar=("OLD", "NEW"), action="append", default=[],
                        help="a bench run of the frozen design, by its plusargs, and the run that takes its place")
    parser.add_argument("--add-to-runs", metavar="PLUSARGS",
                        help="plusargs added to every bench run, after the swaps")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl_dir = Path(os.path.abspath(args.rtl_dir))
    prefix = Path(os.path.relpath(rtl_dir, ROOT))
    if prefix.parts[0] == "..":
        sys.exit(f"patched_design: {rtl_dir} is outside the repository")

    # Point every frozen source at its patched copy
    files = []
    for name in design["files"]:
        source = Path(name)
        if source.parts[0] != "rtl":
            sys.exit(f"patched_design: {name} is not in rtl/")
        copy = prefix / source.relative_to("rtl")
        if not (ROOT / copy).is_file():
            sys.exit(f"patched_design: {copy} is missing")
        files.append(str(copy))

    # Put the files that the patch adds ahead of those that use them
    added = sorted(str(prefix / path.name) for path in rtl_dir.glob("*.sv") if str(prefix / path.name) not in files)
    for name in added:
        say(f"added by the patch: {name}")
    design["files"] = added + files

    # Swap bench runs, each in its own place in the list
    runs = design["bench"]["plusargs"]
    for old, new in args.replace_run:
        if old not in runs:
            sys.exit(f"patched_design: the bench has no run '{old}'")
        if new in runs:
            sys.exit(f"patched_design: the bench already has a run '{new}'")
        runs[runs.index(old)] = new
        say(f"bench run '{old}' replaced by '{new}'")

    # Add the same setting to every run
    if args.add_to_runs:
        design["bench"]["plusargs"] = [f"{run} {args.add_to_runs}" for run in runs]
        say(f"'{args.add_to_runs}' added to {len(runs)} bench runs")

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    say(f"{len(design['files'])} sources from {prefix}, written to {args.output}")


if __name__ == "__main__":
    main()
