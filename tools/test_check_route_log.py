#!/usr/bin/env python3
"""Bad inputs of the global routing overflow check"""

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent

FIRST = "global_route -congestion_report_file /r/congestion.rpt -congestion_iterations 30\n"
LATER = "global_route -end_incremental -congestion_report_file /r/congestion_post_{}.rpt\n"
OVER = "[INFO GRT-9010] {} gcell edges exceed the adjusted capacity by {} tracks; all have free tracks.\n"
CLEAR = "[WARNING GRT-1279] This global route stored no congestion markers.\n"
TABLE = ("[INFO GRT-0096] Final congestion report:\n"
         "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion\n"
         "Total          1989271        555810           27.94%             0 /  0 /  {}\n")
READ = "[WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 7 tracks.\n"
END = "[INFO LPN-0001] global_route: wall 0.12 s, cpu 0.64 s, peak 316 MB\n"

# Log, expected exit code and a line that the output must hold
CASES = {
    "clear at the end": (FIRST + OVER.format(3, 3) + LATER.format("repair_design") + CLEAR, 0,
                         "congestion_post_repair_design.rpt: 0 tracks"),
    "overflow at the end": (FIRST + CLEAR + LATER.format("recover_power") + OVER.format(2, 5), 1,
                            "ends with 5 tracks of overflow"),
    "pass without a figure": (FIRST + CLEAR + LATER.format("repair_timing"), 1, "no overflow figure"),
    "no pass": ("detailed_placement\n", 1, "no global routing pass"),
    "clear full pass by its table": (FIRST + TABLE.format(0) + LATER.format("repair_timing") + CLEAR, 0,
                                     "congestion.rpt: 0 tracks"),
    "overflow full pass by its table": (FIRST + TABLE.format(4), 1, "ends with 4 tracks of overflow"),
    "incremental pass that routed nothing": (FIRST + OVER.format(2, 3) + LATER.format("repair_design")
                                             + "Repair setup and hold violations...\n", 1,
                                             "ends with 3 tracks of overflow"),
    "own script, clear at the end": (READ + END + OVER.format(2, 4) + END + CLEAR + END, 0, "call 3: 0 tracks"),
    "own script, overflow at the end": (READ + END + CLEAR + END + OVER.format(12, 14) + END, 1,
                                        "ends with 14 tracks of overflow"),
    "own script, no call with a figure": (READ + END + END, 1, "no global routing pass"),
    "own script, clean routes read in": (END + OVER.format(1, 1) + END, 1, "ends with 1 tracks of overflow"),
    "own script, cut off in a call": (READ + END + "[INFO GRT-0752] Incremental routing of 8 nets\n", 1,
                                      "no global routing pass"),
    "own script, fast call without run time": (READ + END + "[INFO GRT-0752] Incremental routing of 8 nets\n"
                                               + OVER.format(1, 1) + "wrote /r/congestion.rpt\n"
                                               + "route: 12 nets touched\n", 1, "ends with 1 tracks of overflow"),
    "own script, one fast call": ("read /b/locked.odb\n" + "[INFO GRT-0752] Incremental routing of 8 nets\n"
                                  + OVER.format(1, 1) + "route: 12 nets touched\n"
                                  + "[INFO GRT-0012] Found 3 antenna violations.\n", 1,
                                  "ends with 1 tracks of overflow"),
    "own script, fast clear call without run time": (READ + END + CLEAR + "route: 12 nets touched\n", 0,
                                                     "call 2: 0 tracks"),
}


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for name, (text, expected, line) in CASES.items():
            log = Path(work) / "grt.log"
            log.write_text(text)
            result = subprocess.run([sys.executable, HERE / "check_route_log.py", log], capture_output=True, text=True)
            good = result.returncode == expected and line in result.stdout
            failed += not good
            print(f"test_check_route_log: {'ok  ' if good else 'FAIL'} {name} (exit {result.returncode})", flush=True)
            if not good:
                print(result.stdout)
    missing = subprocess.run([sys.executable, HERE / "check_route_log.py", "/nonexistent/grt.log"],
                             capture_output=True, text=True)
    good = missing.returncode == 1 and "missing" in missing.stdout
    failed += not good
    print(f"test_check_route_log: {'ok  ' if good else 'FAIL'} missing log (exit {missing.returncode})")
    print(f"{len(CASES) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
