#!/usr/bin/env python3
"""Hand-off views of a block against its RTL and DEF"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import read_pins  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
BLACK_BOXES = [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
               KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}
ROUTED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
PIN, DRAWING = 16, 20


def say(message):
    print(f"check_handoff: {message}", flush=True)


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low <= high else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def rtl_ports(design, files):
    """Port bits and directions of the RTL top, with cells and SRAMs as black boxes"""
    libraries = " ".join(str(lib) for lib in BLACK_BOXES)
    script = (f"read_liberty -lib {libraries}; read_slang {' '.join(files)} --top {design}; "
              f"tee -o /dev/stdout portlist {design}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"yosys could not read the RTL:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    ports = {}
    for direction, high, low, name in re.findall(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", result.stdout,
                                                 re.M):
        width = (int(high), int(low))
        for bit in (bits(name, *width) if width != (0, 0) else [name]):
            ports[bit] = direction
    return ports


def lef_pins(path, design):
    """Pins, size and obstructed layers of one LEF macro"""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design), text,
                      re.M | re.S)
    if not macro:
        raise RuntimeError(f"{path} has no macro {design}")
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1).lower() if use else "signal")
    size = tuple(float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    return pins, size, layers


def liberty_ports(path, design):
    """Port bits and directions of a Liberty cell, as OpenSTA reads them"""
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "flow/liberty_ports.tcl")],
                            env={**os.environ, "LIBERTY_FILE": str(path), "DESIGN_NAME": design},
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode or not re.search(r"^cell ", output, re.M) or re.search(r"^Error", output, re.M):
        raise RuntimeError(f"OpenSTA could not read {path}:\n{output[-2000:]}")
    ports = dict(re.findall(r"^port (\S+) (\S+)$", output, re.M))
    # A bus is listed beside its bits
    buses = {name.split("[")[0] for name in ports if "[" in name}
    return {name: direction for name, direction in ports.items() if name not in buses}


def liberty_arcs(path):
    """Timing types by pin, and the fastest late clock-to-output of each output"""
    types = {}
    clock_to_output = {}
    pin = None
    group = None
    late = True
    for line in Path(path).read_text().splitlines():
        opened = re.match(r"\s*pin\(\"?([^\")]+)\"?\)\s*\{", line)
        if opened:
            pin = opened.group(1)
            types.setdefault(pin, set())
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            group, late = None, True
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind and pin:
            group = kind.group(1)
            types[pin].add(group)
        if "sdf_cond" in line:
            late = False
        values = re.match(r"\s*values\(\"([-\d.e]+)", line)
        if values and group == "rising_edge" and late and pin:
            clock_to_output.setdefault(pin, float(values.group(1)))
    return types, clock_to_output


def def_signal_layers(path):
    """Layers that the routed signal nets of a DEF use"""
    text = Path(path).read_text()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1))) if nets else set()


def gds_pins(path):
    """Top cell's name, and its pin shapes that have no twin on the drawing datatype"""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    pins = 0
    missing = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        drawing = layout.find_layer(info.layer, DRAWING)
        drawn = set()
        if drawing is not None:
            drawn = {str(shape.polygon) for shape in top.shapes(drawing).each() if shape.polygon}
        for shape in top.shapes(index).each():
            pins += 1
            if str(shape.polygon) not in drawn:
                missing += 1
    return top.name, pins, missing


def netlist_ports(path, design):
    text = Path(path).read_text()
    module = re.search(r"^module\s+" + re.escape(design) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise RuntimeError(f"{path} has no module {design}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 module.group(1), re.M):
        for bit in bits(name, int(high), int(low)) if high else [name]:
            ports[bit] = direction
    return ports


def compare(faults, what, found, expected):
    """Names and directions of one view against the RTL's"""
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{what} lacks {name}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{what} has {name}, which the RTL has not")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            faults.append(f"{what}: {name} is {found[name]}, the RTL's is {expected[name]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="corners from slowest to fastest")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design_file = json.loads((ROOT / "design.json").read_text())
    design = design_file["top"]
    views = Path(args.dir)
    view = {
        "gds": views / f"{design}.gds",
        "lef": views / f"{design}.lef",
        "netlist": views / f"{design}.v",
        "pins": views / f"{design}.pins",
        **{f"lib {corner}": views / f"{design}_{corner}.lib" for corner in args.corners},
        **{f"spef {corner}": views / f"{design}_{corner}.spef" for corner in args.corners},
        "sdc func": views / f"{design}.sdc",
        "sdc scan_shift": views / f"{design}_scan_shift.sdc",
    }
    missing = [str(path) for path in [*view.values(), Path(args.def_file)] if not path.is_file()]
    if missing:
        for path in missing:
            say(f"  {path} is missing")
        say("FAIL")
        sys.exit(1)

    faults = []
    summary = []

    say("reading the RTL's ports")
    rtl = rtl_ports(design, design_file["files"])
    inputs = sorted(name for name, direction in rtl.items() if direction == "input")
    outputs = sorted(name for name, direction in rtl.items() if direction == "output")
    clocks = [clock["port"] for clock in design_file["clocks"]]
    summary.append(f"RTL: {len(rtl)} port bits, {len(inputs)} in, {len(outputs)} out")

    say(f"reading {args.def_file}")
    placed, die, units = read_pins(args.def_file)
    layout_pins = {name: pin["direction"] for name, pin in placed.items() if pin["use"] == "signal"}
    compare(faults, "DEF", layout_pins, rtl)
    for name, use in SUPPLIES.items():
        if placed.get(name, {}).get("use") != use:
            faults.append(f"DEF has no {use} pin {name}")
    routed = def_signal_layers(args.def_file)
    if OPEN_LAYER in routed:
        faults.append(f"DEF routes signals on {OPEN_LAYER}, which the abstract leaves open")
    summary.append(f"DEF: {len(layout_pins)} signal pins, signals routed on {', '.join(sorted(routed))}")

    say(f"reading {view['lef']}")
    pins, size, closed = lef_pins(view["lef"], design)
    abstract = {name: direction for name, (direction, use) in pins.items() if use == "signal"}
    compare(faults, "LEF", abstract, rtl)
    compare(faults, "LEF against the DEF", abstract, layout_pins)
    for name, use in SUPPLIES.items():
        if pins.get(name, ("", ""))[1] != use:
            faults.append(f"LEF has no {use} pin {name}")
    if abs(size[0] - die[2] / units) > 1e-3 or abs(size[1] - die[3] / units) > 1e-3:
        faults.append(f"LEF size {size[0]} by {size[1]} is not the DEF's die")
    for layer in ROUTED_LAYERS:
        if layer not in closed:
            faults.append(f"LEF leaves {layer} open over the block")
    if OPEN_LAYER in closed:
        faults.append(f"LEF closes {OPEN_LAYER}")
    summary.append(f"LEF: {len(abstract)} signal pins and {', '.join(SUPPLIES)}, {size[0]} by {size[1]} um, "
                   f"closed on {', '.join(layer for layer in ROUTED_LAYERS if layer in closed)}")

    say(f"reading {view['gds']}")
    top, shapes, undrawn = gds_pins(view["gds"])
    if top != design:
        faults.append(f"GDS top cell is {top}")
    if not shapes or undrawn:
        faults.append(f"GDS: {undrawn} of {shapes} pin shapes have none on datatype {DRAWING}")
    summary.append(f"GDS: top cell {top}, {shapes - undrawn} of {shapes} pin shapes also on datatype {DRAWING}")

    say(f"reading {view['netlist']}")
    compare(faults, "netlist", netlist_ports(view["netlist"], design), rtl)

    for mode, source in (("func", "cell_scheduler.sdc"), ("scan_shift", "cell_scheduler_scan_shift.sdc")):
        if view[f"sdc {mode}"].read_bytes() != (ROOT / "flow" / source).read_bytes():
            faults.append(f"SDC of {mode} differs from the flow's")

    fastest = {}
    for corner in args.corners:
        library = view[f"lib {corner}"]
        say(f"reading {library} in OpenSTA")
        compare(faults, f"Liberty {corner}", liberty_ports(library, design), rtl)
        types, clock_to_output = liberty_arcs(library)
        unchecked = [name for name in inputs if name not in clocks and "setup_rising" not in types.get(name, ())]
        held = [name for name in inputs if "hold_rising" in types.get(name, ())]
        unclocked = [name for name in outputs if "rising_edge" not in types.get(name, ())]
        for name in unchecked:
            faults.append(f"Liberty {corner}: input {name} has no setup check")
        for name in unclocked:
            faults.append(f"Liberty {corner}: output {name} has no clock arc")
        for clock in clocks:
            if "minimum_period" not in types.get(clock, ()):
                faults.append(f"Liberty {corner}: clock {clock} has no period")
        fastest[corner] = min(clock_to_output.values()) if clock_to_output else 0.0
        summary.append(f"Liberty {corner}: {len(inputs) - len(unchecked) - len(clocks)} inputs with setup, "
                       f"{len(held)} with hold, {len(outputs) - len(unclocked)} outputs clocked, "
                       f"fastest clock to output {fastest[corner]:.3f} ns")

        spef = view[f"spef {corner}"]
        with open(spef) as header:
            head = header.read(2000)
        if f'*DESIGN "{design}"' not in head:
            faults.append(f"SPEF {corner} is not of {design}")
        if spef.stat().st_mtime < Path(args.def_file).stat().st_mtime:
            faults.append(f"SPEF {corner} is older than the DEF")

    # Each view was written in its own session, so the slow corner's delays
    # must not stand in the faster ones
    for slower, faster in zip(args.corners, args.corners[1:]):
        if not fastest[faster] < fastest[slower]:
            faults.append(f"clock to output at {faster} ({fastest[faster]:.3f} ns) is not below {slower}'s "
                          f"({fastest[slower]:.3f} ns)")

    lines = summary + [f"FAULT {fault}" for fault in faults]
    lines.append("FAIL" if faults else "PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
