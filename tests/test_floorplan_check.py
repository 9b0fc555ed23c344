#!/usr/bin/env python3
"""Floorplan check tests"""

import argparse
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_floorplan.py"
CASES = ROOT / "tests/cases"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))
import pin_order  # noqa: E402
from check_floorplan import Def, REFERENCE_PINS, plan  # noqa: E402
from test_released_pins import move_pin, track_step  # noqa: E402

PIN_CHECK = "pins at their release 1.2 positions"
CHANNEL_CHECK = "channels and rows round the SRAMs"

# The bad case breaks each of these, and keeps its outline and utilization
BAD_CASE_FAILS = {
    "flow settings",
    "SRAM count, orientation and grids",
    CHANNEL_CHECK,
    "SRAM halos",
    PIN_CHECK,
    "signal routing layers",
    "scan chains",
    "scan_en buffer tree",
}
BAD_CASE_FAULTS = [
    "MAX_ROUTING_LAYER is 'met5'",
    "u_lane\\[2\\].u_param_ram.u_macro is turned FS",
    "lane 3: 20.20 um west of the state SRAM",
    "lane 0 state SRAM has no rows on its west side",
    "evt_valid is input east 2 on met3 at 1759.100 1226.720, the reference's is input west",
    "grant_valid[0] is output east 3 on met4",
    "signal net evt_valid is routed on met5",
    "flops have no scan twin",
    "chain 1 does not reach scan_out[1]",
]


def say(message):
    print(f"test_floorplan_check: {message}", flush=True)


def run_check(arguments):
    say(f"running {' '.join(arguments)}")
    result = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode, output, set(re.findall(r"^check_floorplan: FAIL (.+)$", output, re.M))


def test_bad_case():
    status, output, failed = run_check(["--def", str(CASES / "bad_floorplan.def"),
                                        "--config", str(CASES / "bad_floorplan.mk"),
                                        "--floorplan", str(CASES / "bad_floorplan.mk")])
    faults = []
    if status != 1:
        faults.append(f"the check exited {status} on the bad case, expected 1")
    if failed != BAD_CASE_FAILS:
        faults.append(f"failed checks {sorted(failed)}, expected {sorted(BAD_CASE_FAILS)}")
    for fault in BAD_CASE_FAULTS:
        if fault not in output:
            faults.append(f"no report of '{fault}'")
    return faults, output


def channel(layout, lane):
    """Box between the halos of a lane's SRAMs, as the floorplan leaves it without rows"""
    width, height = plan.read_macro_size(plan.SRAM_LEF, plan.SRAM)
    state = layout.components[f"u_lane\\[{lane}\\].u_state_ram.u_macro"]
    param = layout.components[f"u_lane\\[{lane}\\].u_param_ram.u_macro"]
    return (state["x"] + width + plan.HALO, state["y"] - plan.HALO, param["x"] - plan.HALO,
            state["y"] + height + plan.HALO)


def add_row(text, layout, lane):
    """A row piece across the middle of a lane's channel, on the sites and rows of the core"""
    found = re.search(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;\n", text, re.M)
    site, origin_x, origin_y, step = found.group(1), *(int(v) for v in found.groups()[1:])
    x0, y0, x1, y1 = (round(v * layout.dbu) for v in channel(layout, lane))
    row_step = round(plan.ROW_HEIGHT * layout.dbu)
    x = origin_x + math.ceil((x0 - origin_x) / step) * step
    y = origin_y + ((y0 + y1) // 2 - origin_y) // row_step * row_step
    count = (x1 - x) // step
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    row = f"ROW ROW_CHANNEL_{lane} {site} {x} {y} N DO {count} BY 1 STEP {step} 0 ;\n"
    expected = (f"lane {lane}: ", f"the deepest at y {y / layout.dbu:.2f} from {x / layout.dbu:.2f} to "
                f"{(x + count * step) / layout.dbu:.2f}")
    return text[:last.end()] + row + text[last.end():], expected


def move_cell(text, layout, lane):
    """A placed buffer moved to the middle of a lane's channel"""
    name = next(name for name, component in layout.components.items()
                if component["status"] == "PLACED" and re.fullmatch(r"\w+", name)
                and re.search(r"__buf_\d+$", component["master"]))
    master = layout.components[name]["master"]
    x0, y0, x1, y1 = channel(layout, lane)
    x = round(plan.snap_down((x0 + x1) / 2, plan.SITE_WIDTH, layout.rows[0][0]), 3)
    y = round(plan.snap_down((y0 + y1) / 2, plan.ROW_HEIGHT, layout.rows[0][1]), 3)
    statement = re.compile(rf"^(\s*- {name} {master} .*?\+ PLACED \( )-?\d+ -?\d+( \) \S+)", re.M)
    moved, count = statement.subn(rf"\g<1>{round(x * layout.dbu)} {round(y * layout.dbu)}\g<2>", text, count=1)
    if count != 1:
        raise ValueError(f"the DEF has no placed statement for {name}")
    return moved, (f"lane {lane}: ", f"the deepest {name} ({master}) at {x:.2f} {y:.2f}")


def moved_pin(text, name, axis, layer):
    """A pin moved by one track, with the reference's row for it"""
    step = track_step(text, axis, layer)
    row = next(row for row in pin_order.read_pin_file(REFERENCE_PINS) if row[2] == name)
    moved = move_pin(text, name, step if axis == "X" else 0, step if axis == "Y" else 0)
    return moved, (f"{name} is {row[3]} {row[0]}", f"the reference's is {row[3]} {row[0]} {row[1]} on {row[4]} "
                   f"at {row[5]}")


def bad_copies(text, layout):
    """Name, check that must fail, and maker of the bad DEF and its expected reports"""
    return [
        ("clk moved by one met2 track", PIN_CHECK, lambda: moved_pin(text, "clk", "X", "met2")),
        ("xoff[1] moved by one met3 track", PIN_CHECK, lambda: moved_pin(text, "xoff[1]", "Y", "met3")),
        ("row piece left in lane 1's channel", CHANNEL_CHECK, lambda: add_row(text, layout, 1)),
        ("buffer placed in lane 2's channel", CHANNEL_CHECK, lambda: move_cell(text, layout, 2)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="legalized placement that the check passes")
    parser.add_argument("--build-dir", help="folder for the bad copies of the DEF (beside the DEF if not given)")
    args = parser.parse_args()

    passed = failed = 0

    def verdict(name, faults, output):
        nonlocal passed, failed
        if faults:
            failed += 1
            print(output, end="")
            say(f"FAIL {name}")
            for fault in faults:
                say(f"  {fault}")
        else:
            passed += 1
            say(f"ok   {name}")

    # Bad case
    verdict("bad floorplan case fails", *test_bad_case())

    # Placed layout
    if not Path(args.def_file).is_file():
        verdict(f"placed layout {args.def_file} passes", [f"{args.def_file} is missing"], "")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)
    status, output, placed_fails = run_check(["--def", args.def_file])
    verdict(f"placed layout {args.def_file} passes",
            [] if status == 0 else [f"the check exited {status}, failing {sorted(placed_fails)}"], output)

    # Bad copies of the placed layout
    say(f"reading {args.def_file}")
    text = Path(args.def_file).read_text()
    layout = Def(args.def_file)
    build = Path(args.build_dir or Path(args.def_file).parent)
    build.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="floorplan_check_", dir=build))
    try:
        for name, target, make in bad_copies(text, layout):
            try:
                bad_text, expected = make()
            except (ValueError, AttributeError, KeyError, StopIteration) as error:
                verdict(name, [f"cannot make the bad input: {error}"], "")
                continue
            def_file = work / "place.def"
            def_file.write_text(bad_text)
            status, output, fails = run_check(["--def", str(def_file)])
            faults = [] if status == 1 else [f"the check exited {status}, expected 1"]
            if fails != placed_fails | {target}:
                faults.append(f"failed checks {sorted(fails)}, expected {sorted(placed_fails | {target})}")
            report = [line for line in output.splitlines() if all(part in line for part in expected)]
            if not report:
                faults.append(f"no report with '{expected[0]}' and '{expected[1]}'")
            verdict(f"{name} fails", faults, output)
            if report:
                say(f"  {report[0].split(':', 1)[1].strip()}")
    finally:
        shutil.rmtree(work)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
