#!/usr/bin/env python3
"""Bad inputs of the MBIST program"""

import argparse
import copy
import re
import subprocess
import sys
from pathlib import Path

ATPG = Path(__file__).resolve().parent.parent
ROOT = ATPG.parent
sys.path.insert(0, str(ROOT))
from atpg import mbist_program, plant_fault  # noqa: E402
from atpg.tests.checks import Checks  # noqa: E402

RUNNER = ATPG / "mbist_program.py"

# A macro input pin that only the march reaches in test: the state SRAM of
# lane 1 then writes and reads port 0 at the wrong words
MACRO_PIN = ("u_lane[1].u_state_ram.u_macro/addr0[3]", 0, "fail_state[1]")


def say(message):
    print(f"test_mbist_program: {message}", flush=True)


def last_lines(output, count=2):
    return " / ".join(output.strip().splitlines()[-count:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--program", required=True)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    folder = Path(args.build_dir)
    folder.mkdir(parents=True, exist_ok=True)
    check = Checks(say)

    def expect_fail(name, netlist, program, reports):
        command = [sys.executable, str(RUNNER), "apply", "--netlist", str(netlist), "--program", str(program),
                   "--build-dir", str(folder / name), "--threads", str(args.threads)]
        say(f"running {name}")
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        output = result.stdout + result.stderr
        missing = [report for report in reports if not re.search(report, output)]
        good = result.returncode == 1 and "mbist_program: FAIL" in output and not missing
        check(f"{name} fails", good, f"exit code {result.returncode}"
              + (f", no report matching {missing}" if missing else "") + f": {last_lines(output)}")

    program = mbist_program.read(args.program)
    if program.cycles <= mbist_program.MINIMUM_CYCLES:
        check(f"the program runs past the test's {mbist_program.MINIMUM_CYCLES} cycles", False,
              f"it runs {program.cycles}")
        check.finish()

    # Run one cycle short of the test: every done flag still low
    short = copy.deepcopy(program)
    short.cycles = mbist_program.MINIMUM_CYCLES - 1
    short_path = folder / "one_cycle_short.txt"
    mbist_program.write(short_path, short, [f"run of {short.cycles} cycles"])
    expect_fail("one_cycle_short", args.netlist, short_path,
                [rf"done\[{lane}\] .*reads 0, expected 1 \(WRONG\)" for lane in range(mbist_program.LANES)])

    # Expect a fail flag set
    flipped = copy.deepcopy(program)
    flag = next(flag for flag in flipped.flags if flag.name.startswith("fail"))
    flag.value ^= 1
    text = flipped.unload[flag.chain]
    flipped.unload[flag.chain] = text[:flag.bit] + ("1" if text[flag.bit] == "0" else "0") + text[flag.bit + 1:]
    flipped_path = folder / "flipped_flag.txt"
    mbist_program.write(flipped_path, flipped, [f"{flag.name} expected {flag.value}"])
    expect_fail("flipped_flag", args.netlist, flipped_path,
                [rf"{re.escape(flag.name)} .*reads 0, expected 1 \(WRONG\)"])

    # A macro input pin stuck: its own SRAM's fail flag alone, every other
    # flag as expected
    site, value, flag_name = MACRO_PIN
    planted = folder / "macro_pin.v"
    planted.write_text(plant_fault.plant(Path(args.netlist).read_text(), site, value))
    say(f"planted {site} stuck at {value} in {planted}")
    expect_fail("macro_pin", planted, args.program, [rf"{re.escape(flag_name)} .*reads 1, expected 0 \(WRONG\)",
                                                     r"FAIL \(1 of 12 flags wrong\)"])

    # A truncated file is refused
    truncated = folder / "truncated.txt"
    lines = Path(args.program).read_text().splitlines()
    truncated.write_text("\n".join(lines[:-3]) + "\n")
    expect_fail("truncated", args.netlist, truncated, [r"program refused"])

    check.finish()


if __name__ == "__main__":
    main()
