#!/usr/bin/env python3
"""Bad inputs of revision B1's testbench: the XOFF cases, the lane clock assertion and the MBIST
sequencer assertion"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

from rtl_copy import edited_copy

ROOT = Path(__file__).resolve().parent.parent
RUN = "+test=xoff_filter +seed=7"
RUN_LOG = "test=xoff_filter,seed=7,revision=b1.log"
STALE_SAMPLE = "lane clock stopped at an edge ahead of a grant decision"
MBIST_RUN = "+test=mbist +seed=2"
MBIST_RUN_LOG = "test=mbist,seed=2,revision=b1.log"
SEQUENCER_MOVED = "MBIST sequencer moved with its select low"

# Cases in which revision B grants and revision B1 must not, on either kind of lane
UNFILTERED_REPORTS = [rf"XOFF case '{case}' on a {kind} lane \d: grant_valid 1, expected 0"
                      for case in ("low in phase 1 alone", "high in phase 0 alone") for kind in ("busy", "woken")]


def say(message):
    print(f"test_revb1_bench: {message}", flush=True)


def run_bench(design, bind, build_dir, run=RUN, run_log=RUN_LOG):
    """A run with revision B1's rule, the XOFF run by default; returns the exit code, the output and the
    run's log"""
    command = [sys.executable, str(ROOT / "scripts/bench_runs.py"), "--design", str(design), "--extra", str(bind),
               "--run", run, "--add", "+revision=b1", "--build-dir", str(build_dir), "--jobs", "1"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    log = build_dir / run_log
    return result.returncode, result.stdout + result.stderr, log.read_text() if log.is_file() else ""


def gate_drop_copy(design_path, build_dir):
    """A copy of the RTL whose lane clock gates close in phase 1 once the SRAMs are cleared"""
    return edited_copy(design_path, build_dir, "scheduler_lane.sv", r"(u_clock_gate \(.*?\.enable\s*\()([^\n]*)(\),)",
                       r"\1(\2) && !(init_done && cell_time[3:0] == 4'd1)\3", flags=re.S)


def drifting_copy(design_path, build_dir):
    """A copy of the RTL whose sequencers toggle their write phase at every edge with the select low"""
    return edited_copy(design_path, build_dir, "mbist_sequencer.sv",
                       r"(\n      end\n)    end\n(  end\n\n  // Read pipeline)",
                       r"\1    end else begin\n      write_phase <= !write_phase;\n    end\n\2")


def judge(name, status, output, log, reports, absent=None):
    missing = [report for report in reports if not re.search(report, log)]
    if status == 1 and not missing and not (absent and absent in log):
        say(f"{name}: failed as it must, with the reports")
        for report in reports:
            say(f"  {re.search(report, log).group(0)}")
        return True
    say(f"{name}: MISSED, exit code {status}")
    for report in missing:
        say(f"  no line matching '{report}'")
    if absent and absent in log:
        say(f"  '{absent}' reported, which this input must not cause")
    print(output)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="revision B1's design description")
    parser.add_argument("--unfiltered-design", required=True, help="the design description of the RTL without the filter")
    parser.add_argument("--bind", required=True, help="the lane clock assertion's bind file")
    parser.add_argument("--sequencer-bind", required=True, help="the MBIST sequencer assertion's bind file")
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()
    build_dir = Path(args.build_dir).resolve()

    results = []
    say(f"unfiltered: the XOFF run with revision B1's rule on {args.unfiltered_design}")
    status, output, log = run_bench(args.unfiltered_design, args.bind, build_dir / "unfiltered")
    results.append(judge("unfiltered", status, output, log, UNFILTERED_REPORTS, absent=STALE_SAMPLE))

    copy = gate_drop_copy(args.design, build_dir / "gate_drop")
    say(f"gate_drop: the XOFF run on {copy}, whose lane clock gates close in phase 1")
    status, output, log = run_bench(copy, args.bind, build_dir / "gate_drop")
    results.append(judge("gate_drop", status, output, log, [rf"u_lane\[\d\]\.u_lane_clock_check.*{STALE_SAMPLE}"]))

    copy = drifting_copy(args.design, build_dir / "phase_drift")
    say(f"phase_drift: the MBIST run on {copy}, whose sequencers move their write phase with the select low")
    status, output, log = run_bench(copy, args.sequencer_bind, build_dir / "phase_drift", MBIST_RUN, MBIST_RUN_LOG)
    results.append(judge("phase_drift", status, output, log,
                         [rf"u_lane\[{lane}\]\.u_mbist_sequencer\.u_sequencer_check.*{SEQUENCER_MOVED}"
                          for lane in range(4)]))

    say(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
