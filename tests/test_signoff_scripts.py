#!/usr/bin/env python3
"""Bad inputs of the sign-off scripts"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_scan_chains  # noqa: E402
from netlist import CELL_LEF, INSTANCE, Netlist, plain  # noqa: E402
from simulation import SRAM_LEF  # noqa: E402

CASES = ROOT / "tests/cases"


def say(message):
    print(f"test_signoff_scripts: {message}", flush=True)


def run(command):
    say(f"running {' '.join(str(word) for word in command)}")
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def expect_failure(status, output, reports):
    faults = [] if status == 1 else [f"exit code {status}, expected 1"]
    for report in reports:
        if not re.search(report, output):
            faults.append(f"no report matching '{report}'")
    return faults


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


def rewire(text, changes):
    """Connect the named pins of the named cells to other nets"""
    pieces = []
    last = 0
    left = dict(changes)
    for found in INSTANCE.finditer(text):
        cell = plain(found.group(2))
        if cell not in left:
            continue
        body = found.group(3)
        for pin, net in left.pop(cell).items():
            connection = f".{pin}({verilog_name(net)})"
            body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, lambda _: connection, body)
            if count != 1:
                raise RuntimeError(f"{cell} has no pin {pin}")
        pieces += [text[last:found.start(3)], body]
        last = found.end(3)
    if left:
        raise RuntimeError(f"no cells {', '.join(left)} in the netlist")
    return "".join(pieces) + text[last:]


# Scan chains
# Two copies of the final netlist are made here. In the first, the middle
# flop of chain 3 takes its scan input from its own output again, as before
# stitching. In the second, a flop of chain 1 and a flop of chain 5 swap
# their scan inputs, so that each chain ends on the other's head.
def bad_scan_netlists(netlist_file, build_dir):
    netlist = Netlist(netlist_file, [CELL_LEF, SRAM_LEF])
    chains = [check_scan_chains.trace_chain(netlist, index)[0] for index in range(check_scan_chains.CHAINS)]
    text = Path(netlist_file).read_text()

    # Cut chain 3, and open scan_out[2]'s gate with scan_en in place of test_mode
    middle = chains[3][len(chains[3]) // 2]
    cut = rewire(text, {middle: {"SCD": netlist.net(middle, "Q")}, "scan_out_gate_2": {"B": "scan_en"}})

    first, second = chains[1][100], chains[5][900]
    swapped = rewire(text, {first: {"SCD": netlist.net(second, "SCD")},
                            second: {"SCD": netlist.net(first, "SCD")}})

    build_dir.mkdir(parents=True, exist_ok=True)
    (build_dir / "cut.v").write_text(cut)
    (build_dir / "swapped.v").write_text(swapped)
    return middle, first, second


def test_scan(args):
    build_dir = Path(args.build_dir) / "scan"
    middle, first, second = bad_scan_netlists(args.netlist, build_dir)
    say(f"chain 3 cut at {middle} and scan_out[2] gated by scan_en; {first} and {second} swapped")
    faults = []
    status, output = run([sys.executable, ROOT / "scripts/check_scan_chains.py",
                          "--netlist", build_dir / "cut.v", "--build-dir", build_dir / "cut"])
    faults += expect_failure(status, output, [
        r"chain 3 reaches scan_out\[3\] from a loop through",
        r"chain 3: \d+ of \d+ bits wrong at scan_out\[3\]",
        r"flops are on no chain",
        r"scan_out\[2\] not driven through an AND gate with test_mode",
    ])
    status, output_swapped = run([sys.executable, ROOT / "scripts/check_scan_chains.py",
                                  "--netlist", build_dir / "swapped.v", "--build-dir", build_dir / "swapped"])
    faults += expect_failure(status, output_swapped, [
        r"chain 1 reaches scan_out\[1\] from scan_in\[5\]",
        r"chain 5 reaches scan_out\[5\] from scan_in\[1\]",
        r"chain 1: \d+ of \d+ bits wrong",
        r"chain 5: \d+ of \d+ bits wrong",
    ])
    return faults, output + output_swapped


# Unknown outputs
# The testbench leaves xoff unknown after the reset when it is given
# +x_input=xoff, which the check passes on as --x-input.
def test_unknowns(args):
    status, output = run([sys.executable, ROOT / "scripts/check_unknown_outputs.py", "--x-input", "xoff",
                          "--build-dir", Path(args.build_dir) / "unknowns"])
    return expect_failure(status, output, [r"grant_valid unknown at \d+ edges"]), output


# Idle power
# The idle testbench holds scan_en high in its window when it is given
# +scan_en, which the check passes on as --gates-open. Every lane clock gate
# is then open and every flop shifts. Only the slow corner is judged, so the
# fault must name it.
def test_power(args):
    command = [sys.executable, ROOT / "scripts/check_idle_power.py", "--gates-open", "--netlist", args.netlist,
               "--def", args.def_file, "--build-dir", Path(args.build_dir) / "power"]
    for folder in args.spef_dir:
        command += ["--spef-dir", folder]
    status, output = run(command)
    return expect_failure(status, output, [r"ss_100C_1v60: idle power is [\d.]+% of the workload's, over 15%"]), output


# Clock trees
# tests/cases/bad_clocks.sdc reads the func constraints and adds a late
# derate of 1.6 on every cell and a clock path slew limit of 0.05 ns.
def test_clocks(args):
    command = [sys.executable, ROOT / "scripts/check_clock_trees.py", "--def", args.def_file,
               "--sdc", f"func={CASES / 'bad_clocks.sdc'}", "--modes", "func", "--corners", "ss_100C_1v60",
               "--build-dir", Path(args.build_dir) / "clocks"]
    for folder in args.spef_dir:
        command += ["--spef-dir", folder]
    status, output = run(command)
    return expect_failure(status, output, [
        r"clock path slew limit 0.05 ns",
        r"func ss_100C_1v60: lane0 insertion [\d.]+ ns, over 3.5 ns",
        r"func ss_100C_1v60: \d+ clock pins over the slew limit",
    ]), output


# Outline
# tests/cases/bad_outline.mk gives the layout a square core far larger than
# the synthesized area needs, and a plan of 50,000 cells is far above the
# layout's.
def test_outline(args):
    status, output = run([sys.executable, ROOT / "scripts/check_outline.py", "--def", args.def_file,
                          "--floorplan", CASES / "bad_outline.mk", "--planned-cells", "50000"])
    return expect_failure(status, output, [
        r"core aspect ratio 1\.00\d, expected 1\.4",
        r"starting utilization [\d.]+%, expected 46%",
        r"\d+ placed cells, -\d+\.\d% against 50000, outside 5%",
    ]), output


TESTS = {
    "scan": ("scan chains fail when cut or crossed", test_scan),
    "unknowns": ("an unknown xoff shows at grant_valid", test_unknowns),
    "power": ("idle power with the lane clock gates open is over the limit", test_power),
    "clocks": ("slowed cells and a tight clock slew limit fail the clock trees", test_clocks),
    "outline": ("a square, oversized core and a larger plan fail the outline", test_outline),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", default=list(TESTS), help=f"some of {', '.join(TESTS)}")
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/final/final.v"))
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--spef-dir", action="append", default=[], help="parasitics of the layout, else extracted")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/signoff_scripts/bad"))
    args = parser.parse_args()

    passed = failed = 0
    for name in args.tests:
        title, test = TESTS[name]
        try:
            faults, output = test(args)
        except (OSError, RuntimeError, ValueError, IndexError) as error:
            faults, output = [f"the test could not run: {error}"], ""
        if faults:
            failed += 1
            print(output)
            say(f"FAIL {title}")
            for fault in faults:
                say(f"  {fault}")
        else:
            passed += 1
            say(f"ok   {title}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
