#!/usr/bin/env python3
"""Bad inputs of the released-pins check"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_released_pins.py"
PINS = ROOT / "flow/release_1_2/cell_scheduler.pins"

FIXED = re.compile(r"\+ FIXED \( (-?\d+) (-?\d+) \)")
SHAPE = re.compile(r"\+ LAYER met5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
STRIPE = r"\n\s*NEW met5 \d+ \+ SHAPE STRIPE \( -?\d+ {y} \) \( -?\d+ {y} \)"


def say(message):
    print(f"test_released_pins: {message}", flush=True)


def pin_statement(text, name):
    """Span of one pin's statement in the PINS section"""
    found = list(re.finditer(rf"^\s*- {re.escape(name)} \+ NET .*?;", text, re.M | re.S))
    if len(found) != 1:
        raise ValueError(f"the DEF has {len(found)} pins {name}, not one")
    return found[0].span()


def edit_pin(text, name, edit):
    start, end = pin_statement(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def net_statement(text, name):
    """Span of one special net's statement"""
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.M | re.S)
    found = re.search(rf"^\s*- {re.escape(name)} \(.*?;", section.group(0), re.M | re.S)
    if not found:
        raise ValueError(f"the DEF has no special net {name}")
    return section.start() + found.start(), section.start() + found.end()


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        raise ValueError(f"the DEF has no {what}")
    return changed


def track_step(text, axis, layer):
    found = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
    if not found:
        raise ValueError(f"the DEF has no {axis} tracks on {layer}")
    return int(found.group(1))


def move_pin(text, name, dx, dy):
    def edit(statement):
        x, y = (int(value) for value in FIXED.search(statement).groups())
        return FIXED.sub(f"+ FIXED ( {x + dx} {y + dy} )", statement, count=1)
    return edit_pin(text, name, edit)


def swap_pins(text, first, second):
    places = {name: FIXED.search(text[slice(*pin_statement(text, name))]).group(0) for name in (first, second)}
    text = edit_pin(text, first, lambda statement: FIXED.sub(places[second], statement, count=1))
    return edit_pin(text, second, lambda statement: FIXED.sub(places[first], statement, count=1))


def relayer_pin(text, name, layer):
    return edit_pin(text, name, lambda statement: replace_once(statement, r"\+ LAYER met\d", f"+ LAYER {layer}",
                                                               f"shape of {name}"))


def widen_die(text, amount):
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x1, y1, x2, y2 = (int(value) for value in found.groups())
    return text[:found.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2 + amount} {y2} ) ;" + text[found.end():]


def strap_centre(text, net, index):
    """Absolute y of one met5 strap of a supply pin"""
    statement = text[slice(*pin_statement(text, net))]
    shape = list(SHAPE.finditer(statement))[index]
    origin_y = int(FIXED.search(statement).group(2))
    return origin_y + (int(shape.group(2)) + int(shape.group(4))) // 2


def drop_stripe(text, net, index):
    """One met5 strap of a supply net taken out of the special wiring only"""
    y = strap_centre(text, net, index)
    start, end = net_statement(text, net)
    return text[:start] + replace_once(text[start:end], STRIPE.format(y=y), "", f"{net} strap at {y}") + text[end:]


def move_strap(text, net, index, dy):
    """One met5 strap of a supply moved in both the pin and the special wiring"""
    y = strap_centre(text, net, index)

    def shift_shape(statement):
        shape = list(SHAPE.finditer(statement))[index]
        x1, y1, x2, y2 = (int(value) for value in shape.groups())
        moved = f"+ LAYER met5 ( {x1} {y1 + dy} ) ( {x2} {y2 + dy} )"
        return statement[:shape.start()] + moved + statement[shape.end():]

    text = edit_pin(text, net, shift_shape)
    start, end = net_statement(text, net)
    wire = re.search(STRIPE.format(y=y), text[start:end])
    if not wire:
        raise ValueError(f"the DEF has no {net} strap at {y}")
    moved = wire.group(0).replace(f" {y} )", f" {y + dy} )")
    return text[:start + wire.start()] + moved + text[start + wire.end():]


def drop_pin_strap(text, net, index):
    """One met5 strap taken out of a supply pin only"""
    def edit(statement):
        shape = list(SHAPE.finditer(statement))[index]
        line_start = statement.rfind("\n", 0, shape.start())
        return statement[:line_start] + statement[shape.end():]
    return edit_pin(text, net, edit)


def break_shape(text, name):
    return edit_pin(text, name, lambda statement: replace_once(statement, r"\) \( (-?\d+)", r") \1",
                                                               f"shape of {name}"))


def cases(text):
    """Name, maker of the bad DEF text (None for no file), bad pin order, exit status and reports"""
    met2_step = track_step(text, "X", "met2")
    met5_step = track_step(text, "Y", "met5")
    lines = PINS.read_text().splitlines(keepends=True)
    south = next(index for index, line in enumerate(lines) if line.startswith("south "))
    cut = "".join(lines[:south] + [" ".join(lines[south].split()[:6]) + "\n"] + lines[south + 1:])
    return [
        ("unmodified DEF", lambda: text, None, 0, ["PASS"]),
        ("clk moved by one met2 track", lambda: move_pin(text, "clk", met2_step, 0), None, 1,
         ["clk lacks met2 (1262.400 0.000) (1262.540 0.490)", "clk is input south"]),
        ("scan_en and test_mode swapped", lambda: swap_pins(text, "scan_en", "test_mode"), None, 1,
         ["scan_en is input south", "test_mode is input south", "scan_en lacks met2"]),
        ("sts_data[0] on met2", lambda: relayer_pin(text, "sts_data[0]", "met2"), None, 1,
         ["sts_data[0] lacks met3", "sts_data[0] has met2"]),
        ("die 0.46 um wider", lambda: widen_die(text, 460), None, 1,
         ["DIEAREA (0 0) (1752140 2442560), the reference's is (0 0) (1751680 2442560)",
          "touches no single edge"]),
        ("VDD strap missing from the met5 wiring", lambda: drop_stripe(text, "VDD", 10), None, 1,
         ["met5 straps of net VDD lacks met5"]),
        ("VDD strap missing from the supply pin", lambda: drop_pin_strap(text, "VDD", 20), None, 1,
         ["supply pin VDD lacks met5"]),
        ("VSS strap moved by one met5 track", lambda: move_strap(text, "VSS", 30, met5_step), None, 1,
         ["supply pin VSS lacks met5", "supply pin VSS has met5", "met5 straps of net VSS lacks met5",
          "met5 straps of net VSS has met5"]),
        ("unreadable pin shape in the DEF", lambda: break_shape(text, "xoff[1]"), None, 1,
         ["cannot read the inputs", "xoff[1] has a shape that cannot be read"]),
        ("unreadable line in the pin order", lambda: text, cut, 1, ["cannot read the inputs", "cannot be read"]),
        ("missing DEF", None, None, 1, ["is missing"]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"),
                        help="final DEF of a database that the check passes")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/released_pins"))
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        say(f"{args.def_file} is missing")
        say("0 passed, 1 failed")
        sys.exit(1)
    build = Path(args.build_dir)
    build.mkdir(parents=True, exist_ok=True)
    say(f"reading {args.def_file}")
    text = Path(args.def_file).read_text()
    passed = failed = 0
    work = Path(tempfile.mkdtemp(dir=build))
    try:
        for name, make, pins, expected_status, expected in cases(text):
            def_file = work / "final.def"
            def_file.unlink(missing_ok=True)
            try:
                if make:
                    def_file.write_text(make())
            except (ValueError, AttributeError, IndexError) as error:
                failed += 1
                say(f"FAIL {name}: cannot make the bad input: {error}")
                continue
            command = [sys.executable, str(CHECK), "--def", str(def_file)]
            if pins is not None:
                (work / "cell_scheduler.pins").write_text(pins)
                command += ["--pins", str(work / "cell_scheduler.pins")]
            say(f"running the check on {name}")
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            faults = [] if result.returncode == expected_status else \
                [f"exit {result.returncode}, expected {expected_status}"]
            faults += [f"no report of '{text}'" for text in expected if text not in output]
            if expected_status and not re.search(r"^check_released_pins: FAIL", output, re.M):
                faults.append("no FAIL line")
            if faults:
                failed += 1
                print(output, end="")
                say(f"FAIL {name}")
                for fault in faults:
                    say(f"  {fault}")
            else:
                passed += 1
                verdict = [line for line in output.splitlines() if line.startswith("check_released_pins:")][-1]
                say(f"ok   {name} ({verdict.split(': ', 1)[1]})")
    finally:
        shutil.rmtree(work)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
