#!/usr/bin/env python3
"""Global routing overflow"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import read_edges  # noqa: E402

# The route stage writes one report for each global routing pass. The last,
# after power recovery, is the routing that detailed routing starts from, and
# must have no overflow; the earlier ones are reported.
PASSES = ["congestion.rpt", "congestion_post_repair_design.rpt", "congestion_post_repair_timing.rpt",
          "congestion_post_recover_power.rpt"]


def say(message):
    print(f"check_congestion: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with the route stage's congestion reports")
    args = parser.parse_args()

    faults = []
    for name in PASSES:
        report = Path(args.reports) / name
        if not report.is_file():
            faults.append(f"{report} is missing")
            continue
        try:
            edges = read_edges(report)
        except ValueError as error:
            faults.append(str(error))
            continue
        tracks = sum(over for _, over, _ in edges)
        say(f"{name}: {tracks} tracks over capacity on {len(edges)} gcell edges")
        if edges and name == PASSES[-1]:
            worst = max(edges, key=lambda edge: edge[1])
            faults.append(f"{name}: overflow of {tracks} tracks, worst {worst[1]} at "
                          f"({worst[2][0]:.1f}, {worst[2][1]:.1f}) um")
    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
