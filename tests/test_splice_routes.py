#!/usr/bin/env python3
"""Splice check on small DEFs, good and bad"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/splice_routes.py"

HEADER = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - a sky130_fd_sc_hd__inv_2 + PLACED ( 1000 1000 ) N ;
    - b sky130_fd_sc_hd__inv_2 + PLACED ( 5000 1000 ) N ;
    - spare_000_nor0 sky130_fd_sc_hd__nor2_2 + FIXED ( 9000 1000 ) N ;
END COMPONENTS
"""
HELD = """    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED met1 ( 1200 1200 ) ( 5200 * ) ;
"""
TIE_ROUTED = """    - spare_000_lo ( spare_000_nor0 A ) ( spare_000_nor0 B ) + USE SIGNAL
      + ROUTED met1 ( 9100 1100 ) ( 9300 * ) ;
"""


def nets(*entries):
    return f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\nEND DESIGN\n"


def say(message):
    print(f"test_splice_routes: {message}", flush=True)


def run(folder, name, start, patched, routed, expect_pass, expect_text=None):
    case = folder / name
    case.mkdir()
    (case / "start.def").write_text(start)
    (case / "patched.def").write_text(patched)
    (case / "routed.def").write_text(routed)
    (case / "changed.txt").write_text("fresh\nspare_000_lo\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(case / "start.def"),
                             "--patched", str(case / "patched.def"), "--routed", str(case / "routed.def"),
                             "--changed", str(case / "changed.txt"), "--output", str(case / "final.def"),
                             "--report", str(case / "splice.rpt")], capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0
    if passed != expect_pass or (expect_text and expect_text not in output):
        say(f"FAIL {name}: exit {result.returncode}, expected {'pass' if expect_pass else 'fail'}"
            f"{' with ' + repr(expect_text) if expect_text else ''}")
        print(output)
        return False
    if expect_pass:
        final = (case / "final.def").read_text()
        if "ROUTED met2 ( 8000 1100 )" not in final or HELD not in final:
            say(f"FAIL {name}: the spliced DEF lacks the routed or the held wiring")
            return False
    say(f"ok {name}: {'passed' if passed else 'failed'} as expected")
    return True


def main():
    start = HEADER + nets(HELD, TIE_ROUTED)
    patched_tie = "    - spare_000_lo ( spare_000_nor0 A ) + USE SIGNAL ;\n"
    patched_fresh = "    - fresh ( b Y ) ( spare_000_nor0 B ) + USE SIGNAL ;\n"
    patched = HEADER + nets(HELD, patched_tie, patched_fresh)
    routed_tie = ("    - spare_000_lo ( spare_000_nor0 A ) + USE SIGNAL + NONDEFAULTRULE fix_spacing\n"
                  "      + ROUTED met1 ( 9100 1100 ) ( 9200 * ) ;\n")
    routed_fresh = ("    - fresh ( b Y ) ( spare_000_nor0 B ) + USE SIGNAL + NONDEFAULTRULE fix_spacing\n"
                    "      + ROUTED met2 ( 8000 1100 ) ( 8000 3000 ) M2M3_PR\n"
                    "      NEW met3 ( 5100 3000 ) ( 8000 * ) ;\n")
    routed = HEADER + nets("    - held ( a Y ) ( b A ) + USE SIGNAL ;\n", routed_tie, routed_fresh)

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        results = [
            run(folder, "good", start, patched, routed, True),
            run(folder, "met4_used", start, patched,
                routed.replace("NEW met3 ( 5100 3000 ) ( 8000 * )", "NEW met3 ( 5100 3000 ) ( 8000 * ) M3M4_PR"),
                False, "uses held layers via3"),
            run(folder, "held_net_changed", start,
                patched.replace("( 5200 * )", "( 5400 * )"), routed, False, "differs from the start"),
            run(folder, "pins_differ", start, patched,
                routed.replace("- fresh ( b Y ) ( spare_000_nor0 B )", "- fresh ( b Y ) ( spare_000_nor0 A )"),
                False, "has other pins"),
            run(folder, "unrouted", start, patched,
                routed.replace("      + ROUTED met2 ( 8000 1100 ) ( 8000 3000 ) M2M3_PR\n"
                               "      NEW met3 ( 5100 3000 ) ( 8000 * ) ;\n", ";\n"), False, "is not routed"),
            run(folder, "outside_changed", start,
                patched.replace("PLACED ( 5000 1000 )", "PLACED ( 5460 1000 )"), routed, False, "outside its nets"),
        ]
    failed = results.count(False)
    if failed:
        say(f"FAIL: {failed} of {len(results)} cases")
        sys.exit(1)
    say(f"PASS: {len(results)} cases")


if __name__ == "__main__":
    main()
