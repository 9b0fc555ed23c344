#!/usr/bin/env python3
"""Pin order of a block, from its DEF"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+(.*?);", re.M | re.S)
RECT = re.compile(r"\+\s*LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
EDGES = ("north", "east", "south", "west")


def say(message):
    print(f"pin_order: {message}", flush=True)


def read_pins(path):
    """Name, direction, use and placed rectangles of each pin"""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    for found, what in ((units, "UNITS DISTANCE MICRONS"), (die, "rectangular DIEAREA"), (section, "PINS section")):
        if not found:
            raise ValueError(f"{path} has no {what}")
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    pins = {}
    statements = PIN.findall(section.group(2))
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path}: PINS announces {section.group(1)} pins, {len(statements)} were read")
    for name, body in statements:
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        rects = []
        # Each PORT places its own shapes; a supply pin may repeat its name
        ports = re.split(r"\+\s*PORT", body)
        if re.search(r"\+\s*(LAYER|POLYGON|VIA)\b", ports[0]):
            raise ValueError(f"{path}: pin {name} has shapes outside a PORT, which this script does not read")
        for port in ports[1:]:
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise ValueError(f"{path}: pin {name} has a polygon or via, which this script does not read")
            shapes = RECT.findall(port)
            if len(shapes) != len(re.findall(r"\+\s*LAYER\b", port)):
                raise ValueError(f"{path}: pin {name} has a shape that cannot be read")
            placed = PLACED.search(port)
            if not placed:
                continue
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orient != "N":
                raise ValueError(f"{path}: pin {name} is turned ({orient}), which this script does not read")
            for layer, *box in shapes:
                x1, y1, x2, y2 = (int(value) for value in box)
                rects.append((layer, x + x1, y + y1, x + x2, y + y2))
        entry = pins.setdefault(name, {"direction": direction.group(1).lower() if direction else "",
                                       "use": use.group(1).lower() if use else "signal", "rects": []})
        entry["rects"].extend(rects)
    return pins, die, units


def read_straps(path, layer):
    """Rectangles of the special wires on one layer, by net"""
    text = Path(path).read_text()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no SPECIALNETS section")
    straps = {}
    for name, body in PIN.findall(section.group(1)):
        straps[name] = []
        wire = None
        # Each piece starts at a plus sign or at NEW, which begins a wire
        for piece in re.split(r"\s(?=\+\s)|\s(?=NEW\s)", body):
            words = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if words[0] == "NEW":
                wire, rest = {"layer": words[1], "width": int(words[2]), "points": []}, words[3:]
            elif words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                wire, rest = {"layer": words[2], "width": int(words[3]), "points": []}, words[4:]
            elif words[:2] == ["+", "SHIELD"]:
                wire, rest = {"layer": words[3], "width": int(words[4]), "points": []}, words[5:]
            elif words[0] == "+" and words[1] in ("SHAPE", "STYLE", "MASK") and wire:
                if words[1] == "STYLE" and wire["layer"] == layer:
                    raise ValueError(f"{path}: net {name} has a styled wire on {layer}, "
                                     "which this script does not read")
                rest = words[3:]
            elif words[0] == "+" and words[1] in ("RECT", "POLYGON") and layer in words[2:3]:
                raise ValueError(f"{path}: net {name} has a {words[1]} on {layer}, which this script does not read")
            else:
                wire, rest = None, []
            if not wire or wire["layer"] != layer:
                continue
            if wire["width"] % 2:
                raise ValueError(f"{path}: net {name} has a wire of odd width {wire['width']} on {layer}")

            # Routing points, with a via name or mask between them
            index = 0
            while index < len(rest):
                if rest[index] != "(":
                    index += 1
                    continue
                point = rest[index + 1:rest.index(")", index)]
                if len(point) != 2:
                    raise ValueError(f"{path}: net {name} has a point ( {' '.join(point)} ) on {layer}, "
                                     "which this script does not read")
                last = wire["points"][-1] if wire["points"] else None
                if "*" in point and not last:
                    raise ValueError(f"{path}: net {name} starts a wire with ( {' '.join(point)} )")
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                wire["points"].append((x, y))
                index += 4
                if last:
                    half = wire["width"] // 2
                    if x != last[0] and y != last[1]:
                        raise ValueError(f"{path}: net {name} has a diagonal wire on {layer}")
                    if y == last[1]:
                        straps[name].append((layer, min(x, last[0]), y - half, max(x, last[0]), y + half))
                    else:
                        straps[name].append((layer, x - half, min(y, last[1]), x + half, max(y, last[1])))
    return straps


def edge_of(rect, die):
    """The die edge that a pin shape touches, or None"""
    _, x1, y1, x2, y2 = rect
    touched = {"north": y2 >= die[3], "east": x2 >= die[2], "south": y1 <= die[1], "west": x1 <= die[0]}
    found = [edge for edge in EDGES if touched[edge]]
    return found[0] if len(found) == 1 else None


def pin_rows(pins, die, units):
    """Rows of the pin order, numbered along each edge, and the pins that have none"""
    rows = []
    faults = []
    for name, pin in pins.items():
        if not pin["rects"]:
            faults.append(f"{name} has no placed shape")
            continue
        if pin["use"] in ("power", "ground"):
            layers = sorted({rect[0] for rect in pin["rects"]})
            rows.append(("surface", 0, name, pin["direction"], ",".join(layers),
                         f"{len(pin['rects'])} straps"))
            continue
        if len(pin["rects"]) != 1:
            faults.append(f"{name} has {len(pin['rects'])} shapes, not one")
            continue
        rect = pin["rects"][0]
        edge = edge_of(rect, die)
        if edge is None:
            faults.append(f"{name} touches no single edge of the die")
            continue
        x = (rect[1] + rect[3]) / 2 / units
        y = (rect[2] + rect[4]) / 2 / units
        rows.append((edge, x if edge in ("north", "south") else y, name, pin["direction"], rect[0],
                     f"{x:.3f} {y:.3f}"))

    # Number the pins of each edge from its west or south end
    numbered = []
    counts = {}
    for edge, _, name, direction, layer, where in sorted(rows, key=lambda row: (row[0], row[1], row[2])):
        counts[edge] = counts.get(edge, 0) + 1
        numbered.append((edge, counts[edge], name, direction, layer, where))
    return numbered, faults


def compare_rows(pins, reference, die, units):
    """Faults of the pins whose edge, order, direction, layer or centre on
    this die differ from the reference rows, with the pins that have none"""
    names = {row[2] for row in reference}
    rows, faults = pin_rows({name: pin for name, pin in pins.items() if name in names}, die, units)
    found = {row[2]: row for row in rows}
    for row in reference:
        if row[2] in found and found[row[2]] != row:
            edge, order, name, direction, layer, where = found[row[2]]
            faults.append(f"{name} is {direction} {edge} {order} on {layer} at {where}, the reference's is "
                          f"{row[3]} {row[0]} {row[1]} on {row[4]} at {row[5]}")
    return faults


def read_pin_file(path):
    """Rows of a pin order file, as pin_rows gives them"""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        readable = len(fields) == 7 and fields[0] in EDGES + ("surface",) and fields[1].isdigit()
        if readable and fields[0] == "surface":
            readable = fields[5].isdigit() and fields[6] == "straps"
        elif readable:
            readable = all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[5:])
        if not readable:
            raise ValueError(f"{path} line {number} cannot be read: '{line}'")
        rows.append((fields[0], int(fields[1]), fields[2], fields[3], fields[4], " ".join(fields[5:])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        pins, die, units = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_order: {error}")
    say(f"read {len(pins)} pins from {args.def_file}")

    rows, faults = pin_rows(pins, die, units)
    if faults:
        for fault in faults:
            say(f"  {fault}")
        say("FAIL")
        sys.exit(1)

    lines = [f"# Pin order of {Path(args.def_file).name}, generated by scripts/pin_order.py",
             "# Order counts from the west end of the north and south edges and from the south end of the west",
             "# and east edges. Positions are pin centres in um. Supply pins are straps over the whole block.",
             "# edge order pin direction layer position"]
    lines += [" ".join(str(field) for field in row) for row in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    say(", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
