#!/usr/bin/env python3
"""Hand-off views of a database against its RTL and layout"""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_analysis as layout  # noqa: E402
from pin_order import read_pins  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
BLACK_BOXES = [KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
               KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}
MBIST_SDC = ROOT / "flow/cell_scheduler_mbist.sdc"
ROUTED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
PIN, DRAWING = 16, 20
CHECKS = ("setup", "hold")
POWER_RUNS = ("workload", "idle")
RULES_FILE = re.compile(r"([^\s\"']*rules\.openrcx\.sky130A\.(min|nom|max)\.calibre)")
TIMING_BLOCK = re.compile(r"^(\S+) (\S+) (setup|hold): worst ([-+]?[\d.]+) ns$", re.M)
POWER_ROW = re.compile(r"^(\S+)\s+(workload|idle)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)"
                       r"\s+(-?[\d.]+)", re.M)


def say(message):
    print(f"check_handoff: {message}", flush=True)


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low <= high else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def base(name):
    return name.split("[")[0]


def same_file(first, second):
    return Path(first).resolve() == Path(second).resolve()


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


def lef_macro(path, design):
    """Body of one LEF macro, and its pins by name"""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design), text,
                      re.M | re.S)
    if not macro:
        raise RuntimeError(f"{path} has no macro {design}")
    body = macro.group(1)
    return body, re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)


def lef_pins(path, design):
    """Pins, size and obstructed layers of one LEF macro"""
    body, pin_bodies = lef_macro(path, design)
    pins = {}
    for name, pin in pin_bodies:
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1).lower() if use else "signal")
    size = tuple(float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    return pins, size, layers


def lef_shapes(path, design):
    """Origin of one LEF macro, and the port rectangles of each pin in um"""
    body, pin_bodies = lef_macro(path, design)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    shapes = {}
    for name, pin in pin_bodies:
        rects = shapes.setdefault(name, [])
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.strip().splitlines():
                words = line.split()
                if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
                    rects.append((layer, *(float(value) for value in words[1:5])))
                else:
                    raise RuntimeError(f"{path}: pin {name} has a port line that cannot be read: '{line.strip()}'")
    return origin, shapes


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


def liberty_name(path):
    found = re.search(r"^\s*library\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", Path(path).read_text(), re.M)
    return found.group(1) if found else None


def liberty_arcs(path):
    """Timing types by pin, the fastest late clock-to-output of each output,
    and the rising clock's insertion at a sharp edge for each clock pin"""
    types = {}
    clock_to_output = {}
    insertion = {}
    pin = None
    group = None
    table = None
    late = True
    for line in Path(path).read_text().splitlines():
        opened = re.match(r"\s*pin\(\"?([^\")]+)\"?\)\s*\{", line)
        if opened:
            pin = opened.group(1)
            types.setdefault(pin, set())
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            group, table, late = None, None, True
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind and pin:
            group = kind.group(1)
            types[pin].add(group)
        opened_table = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|"
                                r"fall_transition)\(", line)
        if opened_table:
            table = opened_table.group(1)
        if "sdf_cond" in line:
            late = False
        values = re.match(r"\s*values\(\"([-\d.e]+)", line)
        if values and group == "rising_edge" and late and pin:
            clock_to_output.setdefault(pin, float(values.group(1)))
        if values and pin and table == "cell_rise" and group in ("min_clock_tree_path", "max_clock_tree_path"):
            insertion.setdefault(pin, {})[group.split("_")[0]] = float(values.group(1))
    return types, clock_to_output, insertion


def def_nets(path):
    """Routed signal nets of a DEF and the layers that they use"""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise RuntimeError(f"{path} has no NETS section")
    routed = set()
    layers = set()
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        used = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body)
        if used:
            routed.add(name.replace("\\", ""))
            layers.update(used)
    return routed, layers


def spef_nets(path):
    """Design name and the nets that a SPEF gives parasitics for"""
    text = Path(path).read_text()
    design = re.search(r'^\*DESIGN "([^"]+)"', text, re.M)
    ports = text.find("\n*PORTS")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:ports if ports > 0 else len(text)], re.M))
    nets = set()
    for reference in re.findall(r"^\*D_NET (\S+)", text, re.M):
        name = names.get(reference[1:], reference) if reference.startswith("*") else reference
        nets.add(name.replace("\\", ""))
    return (design.group(1) if design else None), nets


def gds_pins(path):
    """Top cell's name, and its pin shapes that have no twin on the drawing datatype"""
    layout_db = db.Layout()
    layout_db.read(str(path))
    top = layout_db.top_cell()
    pins = 0
    missing = 0
    for index in list(layout_db.layer_indexes()):
        info = layout_db.get_info(index)
        if info.datatype != PIN:
            continue
        drawing = layout_db.find_layer(info.layer, DRAWING)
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


def pin_list(path):
    """Pins and directions of the pin order file"""
    pins = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5:
            raise RuntimeError(f"{path}: a line that cannot be read: '{line}'")
        pins[fields[2]] = fields[3]
    return pins


def check_clocks(faults, what, types, insertion, clocks):
    """Period and insertion of every clock pin. Returns the summary lines."""
    lines = []
    for clock in clocks:
        if "minimum_period" not in types.get(clock, ()):
            faults.append(f"{what}: clock {clock} has no period")
        if set(insertion.get(clock, {})) != {"min", "max"}:
            faults.append(f"{what}: clock {clock} has no insertion delay")
        elif insertion[clock]["min"] > insertion[clock]["max"]:
            faults.append(f"{what}: clock {clock}'s shortest insertion exceeds its longest")
        else:
            lines.append(f"{what}: {clock} insertion {insertion[clock]['min']:.3f} to "
                         f"{insertion[clock]['max']:.3f} ns, rising, at a sharp edge")
    return lines


def check_mode_view(faults, what, path, library, rtl, clocks, held, tied, held_names):
    """A func or mbist view: its library's name, a setup check on every input
    but the clocks and the held ones, a clock arc on every output but the
    tied ones, and no arc on the held and tied ports. Returns the fastest
    clock-to-output and the summary lines."""
    if liberty_name(path) != library:
        faults.append(f"{what}: library is named {liberty_name(path)}, not {library}")
    types, clock_to_output, insertion = liberty_arcs(path)
    inputs = sorted(name for name, direction in rtl.items() if direction == "input")
    outputs = sorted(name for name, direction in rtl.items() if direction == "output")
    timed = [name for name in inputs if name not in clocks and name not in held]
    unchecked = [name for name in timed if "setup_rising" not in types.get(name, ())]
    with_hold = [name for name in timed if "hold_rising" in types.get(name, ())]
    clocked = [name for name in outputs if name not in tied]
    unclocked = [name for name in clocked if "rising_edge" not in types.get(name, ())]
    for name in unchecked:
        faults.append(f"{what}: input {name} has no setup check")
    for name in unclocked:
        faults.append(f"{what}: output {name} has no clock arc")
    for name in held + tied:
        if types.get(name):
            faults.append(f"{what}: {name} has arcs ({', '.join(sorted(types[name]))}), so the view was not "
                          f"written with {', '.join(held_names)} held")
    lines = check_clocks(faults, what, types, insertion, clocks)
    fastest = min(clock_to_output.values()) if clock_to_output else 0.0
    summary = [f"{what}: {len(timed) - len(unchecked)} inputs with setup, {len(with_hold)} with hold, "
               f"{len(clocked) - len(unclocked)} outputs clocked, {len(held)} held and {len(tied)} tied ports "
               f"without arcs, fastest clock to output {fastest:.3f} ns"]
    return fastest, summary + lines


def check_scan_view(faults, what, path, ports, types, clocks, scan_ports, held, rtl):
    """A scan_shift view: setup and hold on the scan inputs, a clock arc on
    the scan outputs, arcs on the functional ports and none on the held
    inputs. Returns the summary line."""
    scan_inputs = [name for name in scan_ports if rtl[name] == "input"]
    scan_outputs = [name for name in scan_ports if rtl[name] == "output"]
    data_inputs = [name for name, direction in rtl.items()
                   if direction == "input" and name not in clocks + scan_ports + held]
    data_outputs = [name for name, direction in rtl.items() if direction == "output" and name not in scan_ports]
    for name in scan_inputs:
        for check in ("setup_rising", "hold_rising"):
            if check not in types.get(name, ()):
                faults.append(f"{what}: scan input {name} has no {check.split('_')[0]} check")
    for name in scan_outputs:
        if "rising_edge" not in types.get(name, ()):
            faults.append(f"{what}: scan output {name} has no clock arc")
    for name in held:
        if types.get(name):
            faults.append(f"{what}: {name} has arcs ({', '.join(sorted(types[name]))}), so the view was not "
                          f"written with it held")
    unchecked = [name for name in data_inputs if "setup_rising" not in types.get(name, ())]
    unclocked = [name for name in data_outputs if "rising_edge" not in types.get(name, ())]
    for name in unchecked:
        faults.append(f"{what}: functional input {name} has no setup check")
    for name in unclocked:
        faults.append(f"{what}: functional output {name} has no clock arc")
    with_hold = [name for name in data_inputs if "hold_rising" in types.get(name, ())]
    return (f"{what}: library {liberty_name(path)}, {len(ports)} pins, {len(scan_inputs)} scan inputs with setup "
            f"and hold, {len(scan_outputs)} scan outputs clocked, {len(data_inputs) - len(unchecked)} functional "
            f"inputs with setup ({len(with_hold)} with hold), {len(data_outputs) - len(unclocked)} functional "
            f"outputs clocked, {len(held)} held without arcs")


def compare(faults, what, found, expected):
    """Names and directions of one view against the RTL's"""
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{what} lacks {name}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{what} has {name}, which the RTL has not")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            faults.append(f"{what}: {name} is {found[name]}, the RTL's is {expected[name]}")


def check_stamp(faults, stamp, layout_files):
    """The layout files must still have the sums that the views were started from"""
    sums = dict((Path(path).resolve(), value) for value, path in
                re.findall(r"^([0-9a-f]{64})\s+(\S+)$", Path(stamp).read_text(), re.M))
    for path in layout_files:
        recorded = sums.get(Path(path).resolve())
        if recorded is None:
            faults.append(f"{stamp} has no sum of {path}")
        elif layout.sha256(path) != recorded:
            faults.append(f"{path} changed after the views were started from it")


def check_rules(faults, parasitics, corner, rules):
    """Sign-off's extraction script beside a SPEF names the rules that it used"""
    script = Path(parasitics) / f"{corner}.tcl"
    if not script.is_file():
        faults.append(f"SPEF {corner}: no extraction script {script}, so its rules cannot be told")
        return None
    found = RULES_FILE.search(script.read_text())
    if not found:
        faults.append(f"SPEF {corner}: {script} names no extraction rules")
        return None
    path, variant = Path(found.group(1)), found.group(2)
    if path.resolve().parent != Path(rules).resolve():
        faults.append(f"SPEF {corner} was extracted with {path}, not with the rules in {rules}")
    if variant != layout.CORNERS[corner]:
        faults.append(f"SPEF {corner} was extracted with the {variant} rules, not the {layout.CORNERS[corner]} ones")
    return path


def check_timing(faults, path, def_file, spefs):
    """The worst-path report: the layout and parasitics that it names, and a
    table for every mode, corner and check. Returns the worst of each check."""
    text = Path(path).read_text()
    named = re.search(r"^layout (\S+)$", text, re.M)
    if not named or not same_file(named.group(1), def_file):
        faults.append(f"timing report is not of {def_file}")
    used = {Path(name).resolve() for name in re.findall(r"^parasitics (\S+)$", text, re.M)}
    for corner, spef in spefs.items():
        if Path(spef).resolve() not in used:
            faults.append(f"timing report does not read {spef}")
    found = {(mode, corner, check): float(slack) for mode, corner, check, slack in TIMING_BLOCK.findall(text)}
    for mode in layout.PATH_MODES:
        for corner in spefs:
            for check in CHECKS:
                if (mode, corner, check) not in found:
                    faults.append(f"timing report has no {check} table for {mode} at {corner}")
    for fault in re.findall(r"^fault: (.*)$", text, re.M):
        faults.append(f"timing report: {fault}")
    worst = {}
    for (mode, corner, check), slack in found.items():
        if check not in worst or slack < worst[check][0]:
            worst[check] = (slack, mode, corner)
    return worst


def check_power(faults, path, netlist_file, def_file, spef_dir, corners):
    """The power report: the netlist, layout, parasitics and activity that
    it names, and both runs at every corner. Returns the rows."""
    text = Path(path).read_text()
    for key, expected in (("netlist", netlist_file), ("layout", def_file)):
        named = re.search(rf"^{key} (\S+)$", text, re.M)
        if not named or not same_file(named.group(1), expected):
            faults.append(f"power report is not of {expected}")
    used = dict(re.findall(r"^parasitics (\S+) (\S+)$", text, re.M))
    for corner in corners:
        if corner not in used or not same_file(used[corner], Path(spef_dir) / f"{corner}.spef"):
            faults.append(f"power report does not read {Path(spef_dir) / f'{corner}.spef'} at {corner}")
    activity = dict(re.findall(r"^activity (\S+) (\S+)$", text, re.M))
    for run in POWER_RUNS:
        saif = Path(activity.get(run, ""))
        if run not in activity or not saif.is_file():
            faults.append(f"power report names no activity file of the {run} run that exists")
        elif saif.stat().st_mtime < Path(netlist_file).stat().st_mtime:
            faults.append(f"power report's {run} activity {saif} is older than the netlist")
    rows = {(corner, run): tuple(float(value) for value in values) for corner, run, *values in POWER_ROW.findall(text)}
    for corner in corners:
        for run in POWER_RUNS:
            if (corner, run) not in rows:
                faults.append(f"power report has no {run} row at {corner}")
            elif rows[(corner, run)][3] <= 0:
                faults.append(f"power report: the standard cells draw no power in the {run} run at {corner}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="folder of the database, final.def, final.v and the rest")
    parser.add_argument("--stamp", required=True, help="sums of the layout files that the views were built from")
    parser.add_argument("--parasitics", required=True, help="sign-off's parasitics of the database, CORNER.spef")
    parser.add_argument("--rules", help="folder of the extraction rules that sign-off must have used")
    parser.add_argument("--corners", nargs="+", required=True, help="corners from slowest to fastest")
    parser.add_argument("--power-corners", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="inputs held constant in the views' mode")
    parser.add_argument("--tied", nargs="*", default=[], help="outputs that the held inputs make constant")
    parser.add_argument("--scan-held", nargs="*", default=[], help="inputs held constant in the scan_shift views")
    parser.add_argument("--scan-ports", nargs="*", default=[], help="scan ports, timed in the scan_shift views")
    parser.add_argument("--mbist-held", nargs="*",
                        help="inputs held constant in the mbist views; given, the folder must hold those views "
                             "and the mbist constraints")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design_file = json.loads((ROOT / "design.json").read_text())
    design = design_file["top"]
    mbist = args.mbist_held is not None
    views = Path(args.dir)
    source = Path(args.layout)
    layout_files = [source / f"final.{kind}" for kind in ("odb", "def", "v", "gds")]
    def_file, netlist_file = source / "final.def", source / "final.v"
    view = {
        "gds": views / f"{design}.gds",
        "lef": views / f"{design}.lef",
        "netlist": views / f"{design}.v",
        "pins": views / f"{design}.pins",
        **{f"lib {corner}": views / f"{design}_{corner}.lib" for corner in args.corners},
        **{f"scan lib {corner}": views / f"{design}_scan_shift_{corner}.lib" for corner in args.corners},
        **{f"spef {corner}": views / f"{design}_{corner}.spef" for corner in args.corners},
        "sdc func": views / f"{design}.sdc",
        "sdc scan_shift": views / f"{design}_scan_shift.sdc",
        "sdc scan_capture": views / f"{design}_scan_capture.sdc",
        **({f"mbist lib {corner}": views / f"{design}_mbist_{corner}.lib" for corner in args.corners}
           if mbist else {}),
        **({"sdc mbist": views / f"{design}_mbist.sdc"} if mbist else {}),
        "timing": views / "timing.rpt",
        "power": views / "power.rpt",
    }
    signed_off = {corner: Path(args.parasitics) / f"{corner}.spef" for corner in args.corners}
    missing = [str(path) for path in [*view.values(), *layout_files, Path(args.stamp), *signed_off.values()]
               if not path.is_file()]
    if missing:
        for path in missing:
            say(f"  {path} is missing")
        Path(args.report).write_text("".join(f"FAULT {path} is missing\n" for path in missing) + "FAIL\n")
        say("FAIL")
        sys.exit(1)

    faults = []
    summary = [f"layout {source.resolve()}", f"parasitics {Path(args.parasitics).resolve()}"]

    # Compare the layout with the sums that the views were started from
    say(f"reading the sums in {args.stamp}")
    check_stamp(faults, args.stamp, layout_files)

    # Read the RTL's ports
    say("reading the RTL's ports")
    rtl = rtl_ports(design, design_file["files"])
    inputs = sorted(name for name, direction in rtl.items() if direction == "input")
    outputs = sorted(name for name, direction in rtl.items() if direction == "output")
    clocks = [clock["port"] for clock in design_file["clocks"]]
    held = [name for name in inputs if base(name) in args.held]
    tied = [name for name in outputs if base(name) in args.tied]
    scan_held = [name for name in inputs if base(name) in args.scan_held]
    scan_ports = sorted(name for name in rtl if base(name) in args.scan_ports)
    mbist_held = [name for name in inputs if base(name) in (args.mbist_held or [])]
    for name in set(args.held) - {base(name) for name in held}:
        faults.append(f"held input {name} is no input of the RTL")
    for name in set(args.tied) - {base(name) for name in tied}:
        faults.append(f"tied output {name} is no output of the RTL")
    for name in set(args.scan_held) - {base(name) for name in scan_held}:
        faults.append(f"scan held input {name} is no input of the RTL")
    for name in set(args.scan_ports) - {base(name) for name in scan_ports}:
        faults.append(f"scan port {name} is no port of the RTL")
    for name in set(args.mbist_held or []) - {base(name) for name in mbist_held}:
        faults.append(f"mbist held input {name} is no input of the RTL")
    summary.append(f"RTL: {len(rtl)} port bits, {len(inputs)} in, {len(outputs)} out")

    # Check the layout's pins and routed layers
    say(f"reading {def_file}")
    placed, die, units = read_pins(def_file)
    layout_pins = {name: pin["direction"] for name, pin in placed.items() if pin["use"] == "signal"}
    compare(faults, "DEF", layout_pins, rtl)
    for name, use in SUPPLIES.items():
        if placed.get(name, {}).get("use") != use:
            faults.append(f"DEF has no {use} pin {name}")
    routed_nets, routed = def_nets(def_file)
    if OPEN_LAYER in routed:
        faults.append(f"DEF routes signals on {OPEN_LAYER}, which the abstract leaves open")
    summary.append(f"DEF: {len(layout_pins)} signal pins, {len(routed_nets)} routed nets, signals on "
                   f"{', '.join(sorted(routed))}")

    # Check the abstract against the RTL and the layout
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

    # Check the GDS's top cell and its pin shapes
    say(f"reading {view['gds']}")
    top, shapes, undrawn = gds_pins(view["gds"])
    if top != design:
        faults.append(f"GDS top cell is {top}")
    if not shapes or undrawn:
        faults.append(f"GDS: {undrawn} of {shapes} pin shapes have none on datatype {DRAWING}")
    summary.append(f"GDS: top cell {top}, {shapes - undrawn} of {shapes} pin shapes also on datatype {DRAWING}")

    # Check the netlist, the pin order and the constraints
    say(f"reading {view['netlist']}")
    compare(faults, "netlist", netlist_ports(view["netlist"], design), rtl)
    if not filecmp.cmp(view["netlist"], netlist_file, shallow=False):
        faults.append(f"netlist differs from {netlist_file}")
    listed = pin_list(view["pins"])
    compare(faults, "pin order", {name: direction for name, direction in listed.items() if name not in SUPPLIES},
            layout_pins)
    for name in SUPPLIES:
        if name not in listed:
            faults.append(f"pin order lacks {name}")
    modes = {**layout.PATH_MODES, **({"mbist": MBIST_SDC} if mbist else {})}
    for mode, source_sdc in modes.items():
        if view[f"sdc {mode}"].read_bytes() != source_sdc.read_bytes():
            faults.append(f"SDC of {mode} differs from the flow's")

    fastest = {}
    func_ports = {}
    for corner in args.corners:
        # Check one corner's timing view
        library = view[f"lib {corner}"]
        say(f"reading {library} in OpenSTA")
        func_ports[corner] = liberty_ports(library, design)
        compare(faults, f"Liberty {corner}", func_ports[corner], rtl)
        fastest[corner], lines = check_mode_view(faults, f"Liberty {corner}", library, f"{design}_{corner}", rtl,
                                                 clocks, held, tied, args.held)
        summary += lines

        # Check that one corner's parasitics are sign-off's of this layout
        spef = view[f"spef {corner}"]
        say(f"reading {spef}")
        if not filecmp.cmp(spef, signed_off[corner], shallow=False):
            faults.append(f"SPEF {corner} differs from {signed_off[corner]}")
        if spef.stat().st_mtime < def_file.stat().st_mtime:
            faults.append(f"SPEF {corner} is older than the DEF")
        spef_design, nets = spef_nets(spef)
        if spef_design != design:
            faults.append(f"SPEF {corner} is not of {design}")
        extra, bare = sorted(nets - routed_nets), sorted(routed_nets - nets)
        if extra or bare:
            faults.append(f"SPEF {corner} is not of this layout: {len(extra)} of its nets are not routed in the DEF "
                          f"({', '.join(extra[:3]) or 'none'}), and {len(bare)} routed nets have no parasitics "
                          f"({', '.join(bare[:3]) or 'none'})")
        rules = check_rules(faults, args.parasitics, corner, args.rules) if args.rules else None
        summary.append(f"SPEF {corner}: {len(nets)} nets, the DEF's routed nets"
                       + ("" if extra or bare else " exactly") + (f", extracted with {rules}" if rules else ""))

    scan_fastest = {}
    for corner in args.corners:
        # Check one corner's scan_shift view against the RTL and the func view
        library = view[f"scan lib {corner}"]
        what = f"Liberty scan_shift {corner}"
        say(f"reading {library} in OpenSTA")
        try:
            ports = liberty_ports(library, design)
        except RuntimeError as error:
            faults.append(f"{what} cannot be read: {str(error).splitlines()[-1]}")
            scan_fastest[corner] = None
            continue
        compare(faults, what, ports, rtl)
        compare(faults, f"{what} against the func view", ports, func_ports[corner])
        if liberty_name(library) != f"{design}_scan_shift_{corner}":
            faults.append(f"{what}: library is named {liberty_name(library)}, not {design}_scan_shift_{corner}")
        types, clock_to_output, insertion = liberty_arcs(library)
        summary.append(check_scan_view(faults, what, library, ports, types, clocks, scan_ports, scan_held, rtl))
        summary += check_clocks(faults, what, types, insertion, clocks)
        scan_fastest[corner] = min(clock_to_output.values()) if clock_to_output else 0.0
        summary.append(f"{what}: fastest clock to output {scan_fastest[corner]:.3f} ns")

    mbist_fastest = {}
    for corner in args.corners if mbist else ():
        # Check one corner's mbist view against the RTL and the func view
        library = view[f"mbist lib {corner}"]
        what = f"Liberty mbist {corner}"
        say(f"reading {library} in OpenSTA")
        try:
            ports = liberty_ports(library, design)
        except RuntimeError as error:
            faults.append(f"{what} cannot be read: {str(error).splitlines()[-1]}")
            mbist_fastest[corner] = None
            continue
        compare(faults, what, ports, rtl)
        compare(faults, f"{what} against the func view", ports, func_ports[corner])
        mbist_fastest[corner], lines = check_mode_view(faults, what, library, f"{design}_mbist_{corner}", rtl,
                                                       clocks, mbist_held, [], args.mbist_held)
        summary += lines

    # Each view was written in its own session, so the slow corner's delays
    # must not stand in the faster ones
    for mode, times in (("func", fastest), ("scan_shift", scan_fastest), ("mbist", mbist_fastest)):
        for slower, faster in zip(args.corners, args.corners[1:]):
            if times.get(faster) is None or times.get(slower) is None:
                continue
            if not times[faster] < times[slower]:
                faults.append(f"{mode} clock to output at {faster} ({times[faster]:.3f} ns) is not below "
                              f"{slower}'s ({times[slower]:.3f} ns)")

    # Check the timing and power reports
    say(f"reading {view['timing']}")
    worst = check_timing(faults, view["timing"], def_file, signed_off)
    for check, (slack, mode, corner) in sorted(worst.items()):
        summary.append(f"timing: worst {check} {slack:+.3f} ns ({mode}, {corner})")
    say(f"reading {view['power']}")
    rows = check_power(faults, view["power"], netlist_file, def_file, args.parasitics, args.power_corners)
    for corner in args.power_corners:
        if {(corner, run) for run in POWER_RUNS} <= set(rows):
            workload, idle = rows[(corner, "workload")], rows[(corner, "idle")]
            summary.append(f"power {corner}: workload {workload[5]:.3f} mW ({workload[3]:.3f} in cells), idle "
                           f"{idle[5]:.3f} mW ({idle[3]:.3f} in cells, {100 * idle[3] / workload[3]:.1f}%)")

    lines = summary + [f"FAULT {fault}" for fault in faults]
    lines.append("FAIL" if faults else "PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
