#!/usr/bin/env python3
"""Outline, signal pins and supply pins of a database against release 1.2"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402
from check_handoff import lef_pins, lef_shapes  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = ROOT / "flow/release_1_2"
DESIGN = "cell_scheduler"
SUPPLY_LAYER = "met5"


def say(message):
    print(f"check_released_pins: {message}", flush=True)


class Verdict:
    def __init__(self):
        self.differences = 0

    def check(self, name, faults, detail):
        if faults:
            self.differences += len(faults)
            say(f"FAIL {name}")
            for fault in faults:
                say(f"  {fault}")
        else:
            say(f"ok   {name}: {detail}")


def to_units(value, units):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise ValueError(f"{value} um is off the {1 / units:g} um grid")
    return round(scaled)


def show(rect, units):
    layer, *box = rect
    return f"{layer} ({box[0] / units:.3f} {box[1] / units:.3f}) ({box[2] / units:.3f} {box[3] / units:.3f})"


def compare_shapes(faults, what, found, expected, units):
    """Rectangles of one pin, each missing or extra one a fault"""
    for rect in sorted(set(expected) - set(found)):
        faults.append(f"{what} lacks {show(rect, units)}")
    for rect in sorted(set(found) - set(expected)):
        faults.append(f"{what} has {show(rect, units)}, which the reference has not")
    if len(found) != len(set(found)):
        faults.append(f"{what} repeats a rectangle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the database")
    parser.add_argument("--pins", default=str(REFERENCE / f"{DESIGN}.pins"), help="reference pin order")
    parser.add_argument("--lef", default=str(REFERENCE / f"{DESIGN}.lef"), help="reference abstract")
    parser.add_argument("--design", default=DESIGN)
    args = parser.parse_args()

    missing = [path for path in (args.def_file, args.pins, args.lef) if not Path(path).is_file()]
    if missing:
        for path in missing:
            say(f"  {path} is missing")
        say("FAIL")
        sys.exit(1)

    # Read the reference and the database
    try:
        say(f"reading the reference {args.pins} and {args.lef}")
        reference = pin_order.read_pin_file(args.pins)
        lef, size, _ = lef_pins(args.lef, args.design)
        origin, shapes = lef_shapes(args.lef, args.design)
        say(f"reading {args.def_file}")
        pins, die, units = pin_order.read_pins(args.def_file)
        straps = pin_order.read_straps(args.def_file, SUPPLY_LAYER)
        width, height = (to_units(value, units) for value in size)
        origin = [to_units(value, units) for value in origin]
        outline = [-origin[0], -origin[1], width - origin[0], height - origin[1]]
        drawn = {name: [(layer, *(to_units(value, units) for value in box)) for layer, *box in rects]
                 for name, rects in shapes.items()}
    except (OSError, ValueError, RuntimeError, AttributeError) as error:
        say(f"  cannot read the inputs: {error}")
        say("FAIL")
        sys.exit(1)
    signals = [row for row in reference if row[0] != "surface"]
    supplies = [row for row in reference if row[0] == "surface"]
    verdict = Verdict()

    # Check that the LEF gives the pin order's rows
    lef_rows, faults = pin_order.pin_rows({name: {"direction": direction, "use": use, "rects": drawn[name]}
                                           for name, (direction, use) in lef.items()}, outline, units)
    for row in sorted(set(lef_rows) - set(reference)):
        faults.append(f"LEF gives '{' '.join(str(field) for field in row)}', which the pin order lacks")
    for row in sorted(set(reference) - set(lef_rows)):
        faults.append(f"pin order has '{' '.join(str(field) for field in row)}', which the LEF does not give")
    verdict.check("reference files agree", faults,
                  f"{len(signals)} signal pins and {', '.join(row[2] for row in supplies)} in both")

    # Check the outline against the LEF's size and origin
    faults = []
    if die != outline:
        faults.append(f"DIEAREA ({die[0]} {die[1]}) ({die[2]} {die[3]}), the reference's is "
                      f"({outline[0]} {outline[1]}) ({outline[2]} {outline[3]})")
    verdict.check("outline", faults, f"DIEAREA ({die[0]} {die[1]}) ({die[2]} {die[3]}) for LEF SIZE {size[0]:g} BY "
                  f"{size[1]:g} and ORIGIN {origin[0] / units:g} {origin[1] / units:g}")

    # Shapes of the reference as they lie on this die
    shift = (die[0] - outline[0], die[1] - outline[1])
    placed = {name: [(layer, x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1])
                     for layer, x1, y1, x2, y2 in rects] for name, rects in drawn.items()}

    # Check each signal pin's layer, shape and position
    faults = []
    names = {row[2] for row in signals}
    for name in sorted(set(pins) - set(lef)):
        faults.append(f"DEF pin {name} is not in the reference")
    for _, _, name, direction, _, _ in signals:
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is missing from the DEF")
            continue
        if (pin["direction"], pin["use"]) != (direction, "signal"):
            faults.append(f"{name} is {pin['direction']} {pin['use']}, the reference's is {direction} signal")
        compare_shapes(faults, name, pin["rects"], placed.get(name, []), units)
    verdict.check("signal pin layers, shapes and positions", faults,
                  f"{len(names)} pins with the reference's rectangles")

    # Check the order of the pins along each edge
    faults = pin_order.compare_rows(pins, signals, die, units)
    counts = {}
    for row in signals:
        counts[row[0]] = counts.get(row[0], 0) + 1
    verdict.check("signal pin order along the edges", faults,
                  ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(counts.items())))

    # Check the supply pins and the straps that form them
    faults = []
    for _, _, name, direction, _, _ in supplies:
        pin = pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing from the DEF")
            continue
        use = lef.get(name, ("", ""))[1]
        if (pin["direction"], pin["use"]) != (direction, use):
            faults.append(f"{name} is {pin['direction']} {pin['use']}, the reference's is {direction} {use}")
        compare_shapes(faults, f"supply pin {name}", pin["rects"], placed.get(name, []), units)
        compare_shapes(faults, f"{SUPPLY_LAYER} straps of net {name}", straps.get(name, []), placed.get(name, []),
                       units)
    verdict.check(f"{SUPPLY_LAYER} supply pins and straps", faults,
                  ", ".join(f"{row[2]} {row[5]}" for row in supplies))

    if verdict.differences:
        say(f"FAIL, {verdict.differences} difference{'s' if verdict.differences > 1 else ''} from release 1.2")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
