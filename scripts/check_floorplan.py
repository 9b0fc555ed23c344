#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))
import floorplan as plan  # noqa: E402
import pin_order  # noqa: E402
import spare_connections  # noqa: E402
from check_spares import ROLES as SPARE_ROLES, read_list as read_spare_list  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
REFERENCE_PINS = ROOT / "flow/release_1_2/cell_scheduler.pins"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w+)_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
OUTPUT_GATE = re.compile(r"__and2_\d+$")
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
SCAN_EN_FANOUT = 40
CHAIN_BALANCE = 1.1
UTILIZATION_CEILING = 0.60
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 0.02
DEF_ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
SPARE_FLOP_TIES = {"CLK": "LO", "D": "LO", "SCD": "LO", "SCE": "LO", "RESET_B": "HI"}
SPARE_REACH_ROWS = 4


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in found.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for body in self.statements(text, "COMPONENTS"):
            fields = body.split()
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
            self.components[fields[0]] = {
                "master": fields[1],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        self.pins = {}
        for body in self.statements(text, "PINS"):
            name = body.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", body)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            special = "+ SPECIAL" in body
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "special": special,
            }
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for body in self.statements(text, "NETS"):
            name = body.split()[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
            self.nets[name] = [(inst, pin) for inst, pin in connections]
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", body):
                self.wire_layers[name].add(layer)
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    @staticmethod
    def statements(text, section):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not found:
            return []
        return [part.strip()[1:].strip() for part in found.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_make_settings(paths, settings=None):
    settings = {} if settings is None else settings
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
                continue

            # Follow an include that names its file relative to the including one
            found = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if found:
                read_make_settings([Path(path).parent / found.group(1)], settings)
    return settings


def tcl_words(text):
    """Elements of a Tcl list of bare words and braced groups"""
    words, word, depth = [], None, 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced braces in '{text.strip()[:40]}'")
            if depth:
                word += char
            else:
                words.append(word)
                word = None
        elif char.isspace() and not depth:
            if word is not None:
                words.append(word)
                word = None
        else:
            word = char if word is None else word + char
    if depth:
        raise ValueError(f"unbalanced braces in '{text.strip()[:40]}'")
    if word is not None:
        words.append(word)
    return words


class Geometry:
    """Revision B's floorplan geometry, as the layout hooks source it"""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        values = {}
        for found in re.finditer(r"^set ::floorplan\(([^)]+)\) ", text, re.M):
            start = found.end()
            if text[start] == "{":
                values[found.group(1)] = tcl_words(text[start:self.closing(text, start) + 1])[0]
            else:
                values[found.group(1)] = text[start:text.index("\n", start)].strip()
        try:
            self.orientation = {kind: values.get(f"{kind},orientation", values["orientation"])
                                for kind in ("state", "param")}
            self.places = {(lane, kind): tuple(float(v) for v in tcl_words(values[f"lane{lane},{kind}"]))
                           for lane in range(plan.LANES) for kind in ("state", "param")}
            self.wire_lanes = [self.box(item) for item in tcl_words(values["wire_lanes"])]
            regions = tcl_words(values["regions"])
            self.regions = {name: [self.box(item) for item in tcl_words(boxes)]
                            for name, boxes in zip(regions[::2], regions[1::2])}
            sites = tcl_words(values["spare_sites"])
            self.spare_sites = [(area, float(x), float(y)) for area, x, y in zip(sites[::3], sites[1::3], sites[2::3])]
        except KeyError as error:
            raise ValueError(f"{path} sets no ::floorplan({error.args[0]})")
        for kind, orientation in self.orientation.items():
            if orientation not in DEF_ORIENTATIONS:
                raise ValueError(f"{path} turns the {kind} SRAMs {orientation}, which has no DEF name")
        if len(sites) % 3 or not self.spare_sites:
            raise ValueError(f"{path} has no list of spare sites in threes")

    @staticmethod
    def closing(text, start):
        depth = 0
        for index in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if not depth:
                return index
        raise ValueError("a ::floorplan value has no closing brace")

    @staticmethod
    def box(item):
        values = tuple(float(v) for v in tcl_words(item))
        if len(values) != 4:
            raise ValueError(f"'{item}' is no box of four coordinates")
        return values


def read_cell_sizes(lef):
    sizes = {}
    for found in re.finditer(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S):
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"check_floorplan: FAIL {name}")
            for fault in faults[:12]:
                print(f"check_floorplan:   {fault}")
            if len(faults) > 12:
                print(f"check_floorplan:   and {len(faults) - 12} more")
        else:
            self.passed += 1
            print(f"check_floorplan: ok   {name}{': ' + detail if detail else ''}")


class Netlist:
    """Connectivity of the DEF's components, for the scan and clock checks."""

    def __init__(self, layout):
        self.layout = layout
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst]["master"] if inst in self.layout.components else ""

    def net(self, inst, pin):
        return self.layout.net_of.get((inst, pin))

    def output(self, inst):
        return self.net(inst, "Q") or self.net(inst, "Q_N") or self.net(inst, "X") or self.net(inst, "Y")

    def source(self, net):
        """Cell or port that drives a net, through buffers and inverters."""
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, _ = driver
            if inst == "PIN" or not REPEATER.search(self.master(inst)):
                return driver
            net = self.net(inst, "A")
        return None

    def sinks(self, net):
        """Pins that a net reaches through buffers and inverters."""
        found, nets = [], [net]
        while nets:
            for inst, pin in self.loads.get(nets.pop(), []):
                if REPEATER.search(self.master(inst)):
                    nets.append(self.output(inst))
                else:
                    found.append((inst, pin))
        return found

    def clock_port(self, inst):
        net = self.net(inst, "CLK") or self.net(inst, "GATE_N")
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            cell, _ = driver
            if cell == "PIN":
                return driver[1]
            master = self.master(cell)
            if REPEATER.search(master):
                net = self.net(cell, "A")
            elif CLOCK_GATE.search(master):
                net = self.net(cell, "CLK")
            else:
                return None
        return None


def check_settings(report, settings, scripts, geometry=None):
    faults = []
    expected = {
        "MIN_ROUTING_LAYER": "met1",
        "MAX_ROUTING_LAYER": "met4",
        "MACRO_PLACE_HALO": f"{plan.HALO:g} {plan.HALO:g}",
    }
    for key, value in expected.items():
        if settings.get(key, "").split() != value.split():
            faults.append(f"{key} is '{settings.get(key, '')}', expected '{value}'")
    hooks = {
        "FOOTPRINT_TCL": "io_place.tcl",
        "MACRO_PLACEMENT_TCL": "macro_place.tcl",
        "PDN_TCL": "pdn.tcl",
        "POST_FLOORPLAN_TCL": "scan_replace.tcl",
        "POST_GLOBAL_PLACE_TCL": "scan_stitch.tcl",
        "PRE_CTS_TCL": "cts_pre.tcl",
    }
    if geometry:
        hooks["PRE_FLOORPLAN_TCL"] = "keep_registers.tcl"
    for key, script in hooks.items():
        if not settings.get(key, "").endswith(script):
            faults.append(f"{key} is '{settings.get(key, '')}', expected flow/{script}")
    for key in ("DIE_AREA", "CORE_AREA"):
        if key not in settings:
            faults.append(f"{key} is not set")
    detail = "routing on met1 to met4, halo and hooks as planned"

    # Revision B's hooks read the geometry and leave the spares alone
    if geometry:
        named = Path(settings.get("FLOORPLAN_GEOMETRY", ""))
        if (named.name, named.parent.name) != (geometry.path.name, geometry.path.resolve().parent.name):
            faults.append(f"FLOORPLAN_GEOMETRY is '{settings.get('FLOORPLAN_GEOMETRY', '')}', "
                          f"expected {geometry.path.resolve().parent.name}/{geometry.path.name}")
        if settings.get("SPARE_PATTERN") != "spare_*":
            faults.append(f"SPARE_PATTERN is '{settings.get('SPARE_PATTERN', '')}', expected 'spare_*'")
        detail += f", geometry {geometry.path.resolve().parent.name}/{geometry.path.name}"
    for script in scripts:
        if not script.exists():
            faults.append(f"{script} is missing")
    report.check("flow settings", faults, detail)


def check_outline(report, layout, settings, netlist_area):
    faults = []
    die = tuple(float(v) for v in settings.get("DIE_AREA", "0 0 0 0").split())
    if any(abs(a - b) > 0.01 for a, b in zip(die, layout.die)):
        faults.append(f"die {layout.die} differs from DIE_AREA {die}")
    core = tuple(float(v) for v in settings.get("CORE_AREA", "0 0 0 0").split())
    if not layout.rows:
        faults.append("the layout has no rows")
        report.check("outline", faults)
        return core
    rows = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + plan.ROW_HEIGHT)
    if any(abs(a - b) > plan.SITE_WIDTH for a, b in zip(rows, core)):
        faults.append(f"rows span {rows}, CORE_AREA is {core}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    if abs(aspect - plan.ASPECT_RATIO) > ASPECT_TOLERANCE * plan.ASPECT_RATIO:
        faults.append(f"core aspect ratio {aspect:.3f}, expected {plan.ASPECT_RATIO}")
    detail = f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}"
    if netlist_area is not None:
        starting = netlist_area / (width * height)
        if abs(starting - plan.UTILIZATION) > UTILIZATION_TOLERANCE:
            faults.append(f"starting utilization {100 * starting:.1f}%, expected {100 * plan.UTILIZATION:.0f}%")
        detail += f", starting utilization {100 * starting:.1f}%"
    report.check("outline and aspect ratio", faults, detail)
    return core


def check_utilization(report, layout, sizes, core):
    area = 0.0
    unknown = set()
    for component in layout.components.values():
        master = component["master"]
        if PHYSICAL.search(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    faults = [f"no size for {master}" for master in sorted(unknown)]
    if utilization > UTILIZATION_CEILING:
        faults.append(f"placed utilization {100 * utilization:.1f}% over {100 * UTILIZATION_CEILING:.0f}%")
    report.check("placed utilization", faults, f"{100 * utilization:.1f}% of the core, macros included")


def lane_of(name):
    found = re.search(r"u_lane\\?\[(\d)\\?\][./]u_(state|param)_ram[./]", name)
    return (int(found.group(1)), found.group(2)) if found else None


def check_macros(report, layout, core, sizes, geometry=None):
    faults = []
    width, height = sizes[plan.SRAM]
    macros = {name: c for name, c in layout.components.items() if c["master"] == plan.SRAM}
    if len(macros) != 2 * plan.LANES:
        faults.append(f"{len(macros)} SRAMs, expected {2 * plan.LANES}")
    band = (core[3] - core[1]) / plan.LANES
    expected = geometry.orientation if geometry else {"state": plan.ORIENTATION, "param": plan.ORIENTATION}
    seen = {}
    for name, macro in sorted(macros.items()):
        lane = lane_of(name)
        if lane is None:
            faults.append(f"{name} is no lane's state or parameter SRAM")
            continue
        seen[lane] = macro
        x, y = macro["x"], macro["y"]
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if macro["status"] != "FIXED":
            faults.append(f"{name} is {macro['status']}, not fixed")
        orientation = DEF_ORIENTATIONS[expected[lane[1]]]
        if macro["orient"] != orientation:
            faults.append(f"{name} is turned {macro['orient']}, expected {orientation} ({expected[lane[1]]})")
        if geometry and max(abs(a - b) for a, b in zip((x, y), geometry.places[lane])) > 1e-6:
            faults.append(f"{name} is at {x:.3f} {y:.3f}, the geometry places it at "
                          f"{geometry.places[lane][0]:.3f} {geometry.places[lane][1]:.3f}")
        for value, axis in ((x, "x"), (y, "y")):
            if abs(value / plan.MANUFACTURING_GRID - round(value / plan.MANUFACTURING_GRID)) > 1e-6:
                faults.append(f"{name} {axis} {value} is off the manufacturing grid")
        if abs((x - core[0]) / plan.SITE_WIDTH - round((x - core[0]) / plan.SITE_WIDTH)) > 1e-6:
            faults.append(f"{name} x {x} is off the site grid")
        if abs((y - core[1]) / plan.ROW_HEIGHT - round((y - core[1]) / plan.ROW_HEIGHT)) > 1e-6:
            faults.append(f"{name} y {y} is off the rows")
        top = y + height
        if plan.top_edge_error(top) > plan.TOP_EDGE_TOLERANCE + 1e-6:
            faults.append(f"{name} top edge {top:.2f} is {plan.top_edge_error(top):.2f} um off "
                          f"{plan.TOP_EDGE_OFFSET} um above the {plan.TOP_EDGE_GRID} um grid")
        band_top = core[3] - lane[0] * band
        if not (band_top - band <= y and top <= band_top):
            faults.append(f"{name} lies outside lane {lane[0]}'s band")
    if geometry:
        turned = f"state {expected['state']}, parameter {expected['param']}, at the geometry's places"
    else:
        turned = plan.ORIENTATION
    report.check("SRAM count, orientation and grids", faults,
                 f"{len(macros)} SRAMs fixed, {turned}, on the site, row and 6.9 um grids")
    return seen


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def reach(box, area):
    """How far in um a box reaches into an area from its nearest edge, 0 where they only touch"""
    depth = min(box[2] - area[0], area[2] - box[0], box[3] - area[1], area[3] - box[1])
    return depth if depth > 1e-6 else 0.0


def short_rows(layout, core, box):
    """Row places inside a box whose rows leave part of its width uncovered, beyond a site at each end"""
    first = math.ceil((box[1] - core[1]) / plan.ROW_HEIGHT - 1e-6)
    last = math.floor((box[3] - core[1]) / plan.ROW_HEIGHT + 1e-6) - 1
    places = [core[1] + index * plan.ROW_HEIGHT for index in range(first, last + 1)]
    short = []
    for y in places:
        reached = box[0] + plan.SITE_WIDTH
        for x0, _, x1 in sorted((r[0], r[1], r[2]) for r in layout.rows if abs(r[1] - y) < 1e-6):
            if x0 <= reached + 1e-6:
                reached = max(reached, x1)
        if reached < box[2] - plan.SITE_WIDTH - 1e-6:
            short.append(y)
    return places, short


def check_channels(report, layout, core, sizes, sram, geometry=None):
    faults = []
    missing_rows = []
    occupied = []
    width, height = sizes[plan.SRAM]
    band = (core[3] - core[1]) / plan.LANES
    narrowest = defaultdict(lambda: 1e9)
    for lane in range(plan.LANES):
        state, param = sram.get((lane, "state")), sram.get((lane, "param"))
        if not state or not param or state["x"] is None or param["x"] is None:
            faults.append(f"lane {lane} lacks a placed state or parameter SRAM")
            continue
        band_top = core[3] - lane * band
        measures = {
            "west of the state SRAM": state["x"] - core[0],
            "between the SRAMs": param["x"] - (state["x"] + width),
            "above the state SRAM": band_top - (state["y"] + height),
            "above the parameter SRAM": band_top - (param["y"] + height),
        }
        limits = {
            "west of the state SRAM": plan.CHANNEL_SIDE,
            "between the SRAMs": plan.CHANNEL_SIDE,
            "above the state SRAM": plan.CHANNEL_ABOVE,
            "above the parameter SRAM": plan.CHANNEL_ABOVE,
        }
        for label, value in measures.items():
            narrowest[label] = min(narrowest[label], value)
            if value < limits[label] - 1e-6:
                faults.append(f"lane {lane}: {value:.2f} um {label}, at least {limits[label]:g} um")

        # Rows on the three sides away from the other SRAM, the state SRAM's west side left to revision B's wire lane
        state_sides = ("north", "south") if geometry else ("west", "north", "south")
        for kind, macro, sides in (("state", state, state_sides),
                                   ("param", param, ("east", "north", "south"))):
            x0, y0 = macro["x"], macro["y"]
            x1, y1 = x0 + width, y0 + height
            near, far = plan.HALO, plan.HALO + 5.0
            strips = {
                "west": (x0 - far, y0, x0 - near, y1),
                "east": (x1 + near, y0, x1 + far, y1),
                "north": (x0, y1 + near, x1, y1 + far),
                "south": (x0, y0 - far, x1, y0 - near),
            }
            for side in sides:
                if not any(reach((r[0], r[1], r[2], r[1] + plan.ROW_HEIGHT), strips[side]) for r in layout.rows):
                    missing_rows.append(f"lane {lane} {kind} SRAM has no rows on its {side} side")

        # Rows over the part of the lane's region east of the parameter SRAM, at its port 0 pins
        if geometry:
            boxes = [box for box in geometry.regions.get(f"lane{lane}", []) if box[0] >= param["x"] + width - 1e-6]
            if not boxes:
                missing_rows.append(f"lane {lane}: the geometry gives the lane's region no part east of "
                                    f"the parameter SRAM")
            for box in boxes:
                places, short = short_rows(layout, core, box)
                if short or not places:
                    missing_rows.append(f"lane {lane}: {len(short)} of the {len(places)} rows east of the parameter "
                                        f"SRAM (x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}) "
                                        f"are missing or short, the first at y {(short or [box[1]])[0]:.2f}")

        # No row and no cell between the halos of the pair
        channel = (state["x"] + width + plan.HALO, min(state["y"], param["y"]) - plan.HALO,
                   param["x"] - plan.HALO, max(state["y"], param["y"]) + height + plan.HALO)
        if channel[2] <= channel[0]:
            continue
        rows = []
        for x0, y, x1 in layout.rows:
            if reach((x0, y, x1, y + plan.ROW_HEIGHT), channel):
                rows.append((min(y + plan.ROW_HEIGHT - channel[1], channel[3] - y), -y, x0, x1))
        if rows:
            depth, y, x0, x1 = max(rows)
            occupied.append(f"lane {lane}: {plural(len(rows), 'row')} in the channel between the SRAMs, the deepest "
                            f"at y {-y:.2f} from {x0:.2f} to {x1:.2f}, {depth:.2f} um in from its north or south end")
        cells = []
        for name, component in layout.components.items():
            master = component["master"]
            if master == plan.SRAM or component["x"] is None or master not in sizes:
                continue
            x, y = component["x"], component["y"]
            depth = reach((x, y, x + sizes[master][0], y + sizes[master][1]), channel)
            if depth:
                cells.append((depth, name, master, x, y))
        if cells:
            depth, name, master, x, y = max(cells)
            occupied.append(f"lane {lane}: {plural(len(cells), 'cell')} in the channel between the SRAMs, the deepest "
                            f"{name} ({master}) at {x:.2f} {y:.2f}, {depth:.2f} um in")
    detail = ", ".join(f"{value:.1f} um {label}" for label, value in narrowest.items())
    detail = f"narrowest {detail}, no row or cell between the SRAMs"
    if geometry:
        detail += ", rows over each lane's region east of its parameter SRAM"
    report.check("channels and rows round the SRAMs", faults + missing_rows + occupied, detail)


def check_wire_lanes(report, layout, sizes, geometry):
    faults = []
    for index, lane in enumerate(geometry.wire_lanes):
        where = f"wire lane {index} (x {lane[0]:.2f} to {lane[2]:.2f})"
        rows = [(y, x0, x1) for x0, y, x1 in layout.rows if reach((x0, y, x1, y + plan.ROW_HEIGHT), lane)]
        if rows:
            y, x0, x1 = min(rows)
            faults.append(f"{where}: {plural(len(rows), 'row')} in it, the lowest at y {y:.2f} "
                          f"from {x0:.2f} to {x1:.2f}")
        cells = []
        for name, component in layout.components.items():
            master = component["master"]
            if component["x"] is None or master not in sizes:
                continue
            x, y = component["x"], component["y"]
            depth = reach((x, y, x + sizes[master][0], y + sizes[master][1]), lane)
            if depth:
                cells.append((depth, name, master, x, y))
        if cells:
            depth, name, master, x, y = max(cells)
            faults.append(f"{where}: {plural(len(cells), 'cell')} in it, the deepest {name} ({master}) "
                          f"at {x:.2f} {y:.2f}, {depth:.2f} um in")
    if not geometry.wire_lanes:
        faults.append(f"{geometry.path} gives no wire lane")
    spans = ", ".join(f"x {lane[0]:.2f} to {lane[2]:.2f}" for lane in geometry.wire_lanes)
    report.check("wire lanes", faults, f"no row or cell in {plural(len(geometry.wire_lanes), 'wire lane')} ({spans})")


def check_spares(report, layout, sizes, geometry, list_file=None):
    faults = []
    groups = defaultdict(dict)
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found.group(2) not in SPARE_ROLES:
            faults.append(f"{name} is no spare_NNN_role name")
            continue
        groups[int(found.group(1))][found.group(2)] = (name, component)
    for group in sorted(set(groups) - set(range(len(geometry.spare_sites)))):
        faults.append(f"spare_{group:03d} has no site in the geometry")

    # Each group whole, fixed, in one row and near its site
    reach_limit = SPARE_REACH_ROWS * plan.ROW_HEIGHT
    for group, (area, site_x, site_y) in enumerate(geometry.spare_sites):
        label = f"spare_{group:03d}"
        cells = groups.get(group, {})
        if not cells:
            faults.append(f"{label} is missing, its site {area} {site_x:.2f} {site_y:.2f}")
            continue
        missing = [role for role in SPARE_ROLES if role not in cells]
        if missing:
            faults.append(f"{label} lacks {', '.join(missing)}")
        for role, (name, component) in sorted(cells.items()):
            if component["master"] != SPARE_ROLES[role]:
                faults.append(f"{name} is {component['master']}, expected {SPARE_ROLES[role]}")
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not fixed")
        placed = [c for _, c in cells.values() if c["x"] is not None and c["master"] in sizes]
        if not placed:
            continue
        rows = {c["y"] for c in placed}
        if len(rows) > 1:
            faults.append(f"{label} stands in {len(rows)} rows, from y {min(rows):.2f} to {max(rows):.2f}")
        x0 = min(c["x"] for c in placed)
        x1 = max(c["x"] + sizes[c["master"]][0] for c in placed)
        y0 = min(rows)
        y1 = max(c["y"] + sizes[c["master"]][1] for c in placed)
        distance = math.hypot(max(x0 - site_x, 0, site_x - x1), max(y0 - site_y, 0, site_y - y1))
        if distance > reach_limit + 1e-6:
            faults.append(f"{label} stands {distance:.2f} um from its site {area} {site_x:.2f} {site_y:.2f}, "
                          f"more than {SPARE_REACH_ROWS} rows")
    count = sum(len(cells) for cells in groups.values())
    expected = len(geometry.spare_sites) * len(SPARE_ROLES)
    if count != expected:
        faults.append(f"{count} spare cells, expected {len(geometry.spare_sites)} groups of {len(SPARE_ROLES)}, "
                      f"{expected}")
    detail = (f"{len(groups)} groups of {len(SPARE_ROLES)} fixed spares, each in one row within "
              f"{SPARE_REACH_ROWS} rows of its site")

    # The list that the spare step wrote
    if list_file:
        listed, problems = read_spare_list(list_file)
        faults += problems
        present = {cell[0]: cell[1] for cells in groups.values() for cell in cells.values()}
        absent = sorted(set(listed) - set(present))
        if absent:
            faults.append(f"{len(absent)} listed spares are not in the DEF, such as {absent[0]}")
        unlisted = sorted(set(present) - set(listed))
        if unlisted:
            faults.append(f"{len(unlisted)} spares are not listed, such as {unlisted[0]}")
        for name in sorted(set(listed) & set(present)):
            if listed[name].master != present[name]["master"]:
                faults.append(f"{name} is {present[name]['master']}, listed as {listed[name].master}")
        detail += f", as listed in {Path(list_file).name}"
    report.check("spare groups", faults, detail)


def check_halos(report, layout, sizes, sram):
    faults = []
    width, height = sizes[plan.SRAM]
    boxes = [(m["x"] - plan.HALO, m["y"] - plan.HALO, m["x"] + width + plan.HALO, m["y"] + height + plan.HALO)
             for m in sram.values() if m["x"] is not None]
    for name, component in layout.components.items():
        master = component["master"]
        if master == plan.SRAM or component["x"] is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        x = component["x"] + cell_width / 2
        y = component["y"] + cell_height / 2
        for x0, y0, x1, y1 in boxes:
            if x0 < x < x1 and y0 < y < y1:
                faults.append(f"{name} ({master}) at {component['x']:.2f} {component['y']:.2f} is inside a halo")
                break
    report.check("SRAM halos", faults, f"no cell within {plan.HALO:g} um of an SRAM")


def check_pins(report, def_file, pin_file):
    name = "pins at their release 1.2 positions"
    try:
        reference = [row for row in pin_order.read_pin_file(pin_file) if row[0] != "surface"]
        pins, die, units = pin_order.read_pins(def_file)
    except (OSError, ValueError) as error:
        report.check(name, [f"cannot read the pins: {error}"])
        return
    names = {row[2] for row in reference}
    signals = {pin_name: pin for pin_name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    faults = [f"{pin_name} is not in the reference" for pin_name in sorted(set(signals) - names)]

    # Compare edge, order, layer and centre of each pin
    faults += pin_order.compare_rows(signals, reference, die, units)
    missing = [row[2] for row in reference if row[2] not in signals]
    if missing:
        faults.append(f"{len(missing)} reference pins are missing from the DEF, such as {missing[0]}")
    edges = defaultdict(int)
    for row in reference:
        edges[row[0]] += 1
    report.check(name, faults, f"{len(reference)} signal pins as in {Path(pin_file).name} ("
                 + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())) + ")")


def check_routing(report, layout, settings):
    faults = []
    top = settings.get("MAX_ROUTING_LAYER", "")
    allowed = {"li1", "met1", "met2", "met3", "met4"}
    if top != "met4":
        faults.append(f"MAX_ROUTING_LAYER is '{top}', signals must stay on li1 to met4")
    for net, layers in layout.wire_layers.items():
        above = layers - allowed
        if above:
            faults.append(f"signal net {net} is routed on {', '.join(sorted(above))}")
    report.check("signal routing layers", faults, "signals on li1 to met4")


def spares_in_use(report, layout, path):
    """Revision B's spares that a connection list names, by their DEF names"""
    try:
        connections = spare_connections.read(path)
    except spare_connections.ListError as error:
        report.check("connection list", error.problems)
        return set()
    names = {unescape(name): name for name in layout.components}
    used = {names[name] for name in connections.used(names) if SPARE.match(name)}
    report.check("connection list", [f"{name} is not in the DEF" for name in connections.absent(names)],
                 f"{len(connections)} pins of {len(connections.pins)} instances, {len(used)} spares in use")
    return used


def check_scan(report, layout, spares=False, used=()):
    """Chains and scan_en tree. Revision B's spare flops stay off both, but
    for those in used, which are ordinary flops."""
    netlist = Netlist(layout)
    faults = []
    components = layout.components
    plain = [name for name, c in components.items() if FLOP.search(c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    scan_flops = {name for name, c in components.items() if SCAN_FLOP.search(c["master"])}

    # Revision B's spare flops stay off the chains and the scan_en tree
    spare_flops = {name for name in scan_flops if spares and SPARE.match(name) and name not in used}
    scan_flops -= spare_flops
    domain = {name: netlist.clock_port(name) for name in scan_flops}

    # First stages of synchronizers, as the stitcher finds them
    first_stages = set()
    for name in scan_flops:
        source = netlist.source(netlist.net(name, "D"))
        if source is None or source[0] == "PIN":
            continue
        cell = source[0]
        crossing = cell in domain and domain[cell] != domain[name]
        constant = "__conb" in netlist.master(cell) and netlist.net(name, "RESET_B") is not None
        loads = [(i, p) for i, p in netlist.sinks(netlist.output(name)) if p != "SCD"]
        paired = len(loads) == 1 and loads[0][1] == "D" and domain.get(loads[0][0]) == domain[name]
        if crossing or (constant and paired):
            first_stages.add(name)

    # Trace each chain from scan_in to scan_out
    chained = defaultdict(int)
    chain_nets = {}
    lengths = []
    for chain in range(plan.SCAN_CHAINS):
        net = layout.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        gated = False
        for _ in range(len(scan_flops) + 8):
            if net is None:
                break
            chain_nets[net] = chain
            sinks = netlist.sinks(net)
            nexts = [(i, p) for i, p in sinks if (p == "SCD" and i in scan_flops)
                     or (p == "D" and LOCKUP.search(netlist.master(i)))]
            if ("PIN", f"scan_out[{chain}]") in sinks:
                ended = True
                break

            # The gate that test_mode opens, between the last flop and scan_out
            gates = [(i, p) for i, p in sinks if OUTPUT_GATE.search(netlist.master(i))]
            if not nexts and len(gates) == 1 and not gated:
                gate, pin = gates[0]
                other = "B" if pin == "A" else "A"
                if netlist.source(netlist.net(gate, other)) == ("PIN", "test_mode"):
                    gated = True
                    net = netlist.output(gate)
                    continue
            if len(nexts) != 1:
                faults.append(f"chain {chain} forks or stops after {len(order)} cells at net {net}")
                break
            inst, _ = nexts[0]
            order.append(inst)
            net = netlist.output(inst)
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif not gated:
            faults.append(f"chain {chain} reaches scan_out[{chain}] without the gate that test_mode opens")
        flops = [i for i in order if i in scan_flops]
        for inst in flops:
            chained[inst] += 1
        lengths.append(len(flops))
        if flops and flops[-1] in first_stages:
            faults.append(f"chain {chain} ends on synchronizer first stage {flops[-1]}")
        for before, after in zip(order, order[1:]):
            if before in scan_flops and after in scan_flops and domain[before] != domain[after]:
                faults.append(f"chain {chain} passes from {domain[before]} to {domain[after]} "
                              f"at {after} without a lock-up latch")
        for index, inst in enumerate(order):
            if LOCKUP.search(netlist.master(inst)):
                heads = [i for i in order[:index] if i in scan_flops]
                if not heads or any(domain[i] != "ref_clk" for i in heads):
                    faults.append(f"chain {chain}: lock-up latch {inst} does not follow the reference head")
    reference = {name for name in scan_flops if domain[name] == "ref_clk"}
    loose = sorted(name for name in scan_flops if chained[name] != 1)
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain or on several, such as {loose[0]}")
    unknown = sorted(name for name in scan_flops if domain[name] not in ("clk", "ref_clk"))
    if unknown:
        faults.append(f"{len(unknown)} scan flops have no clk or ref_clk clock, such as {unknown[0]}")
    if lengths and min(lengths) and max(lengths) / min(lengths) > CHAIN_BALANCE:
        faults.append(f"chain lengths {lengths} differ by more than {100 * (CHAIN_BALANCE - 1):.0f}%")
    if len([n for n in range(plan.SCAN_CHAINS) if layout.net_of.get(("PIN", f"scan_in[{n}]"))]) != plan.SCAN_CHAINS:
        faults.append("scan_in ports are missing")
    detail = (f"{len(lengths)} chains of {min(lengths or [0])} to {max(lengths or [0])} flops, "
              f"{len(scan_flops)} scan flops, {len(reference)} reference flops at a chain head, "
              f"{len(first_stages)} first stages")

    # Spare flops on no chain, with their inputs on their own group's tie cell
    for name in sorted(spare_flops):
        group = SPARE.match(name).group(1)
        for pin in ("SCD", "D"):
            net = netlist.net(name, pin)
            if net in chain_nets:
                faults.append(f"spare flop {name} is stitched: its {pin} is on chain {chain_nets[net]}'s net {net}")
        net = netlist.output(name)
        if net in chain_nets:
            faults.append(f"spare flop {name} is stitched: its output is on chain {chain_nets[net]}'s net {net}")
        for pin, tie in SPARE_FLOP_TIES.items():
            net = netlist.net(name, pin)
            if netlist.driver.get(net) != (f"spare_{group}_tie", tie):
                faults.append(f"spare flop {name} has its {pin} on {net or 'no net'}, not on "
                              f"spare_{group}_tie's {tie}")
    if spares:
        detail += f", {len(spare_flops)} spare flops on no chain and tied off"
    if used:
        detail += f", {len(scan_flops & set(used))} in use on the chains"
    report.check("scan chains", faults, detail)

    # Buffer tree of scan_en
    faults = []
    enable_pins = [(name, "SCE") for name, c in components.items()
                   if (SCAN_FLOP.search(c["master"]) or CLOCK_GATE.search(c["master"])) and name not in spare_flops]
    net = layout.net_of.get(("PIN", "scan_en"))
    reached = set(netlist.sinks(net)) if net else set()
    missing = [pin for pin in enable_pins if pin not in reached]
    if missing:
        faults.append(f"{len(missing)} SCE pins are not driven from scan_en, such as {missing[0][0]}")
    enabled = sorted(name for name in spare_flops if (name, "SCE") in reached)
    if enabled:
        faults.append(f"{plural(len(enabled), 'spare flop')} have their SCE driven from scan_en, "
                      f"such as {enabled[0]}")
    widest = 0
    nets = [net] if net else []
    while nets:
        current = nets.pop()
        loads = netlist.loads.get(current, [])
        widest = max(widest, len(loads))
        nets += [netlist.output(i) for i, p in loads if REPEATER.search(netlist.master(i))]
    if widest > SCAN_EN_FANOUT:
        faults.append(f"a scan_en tree net drives {widest} pins, more than {SCAN_EN_FANOUT}")
    detail = f"{len(enable_pins)} SCE pins, largest fanout {widest}"
    if spares:
        detail += ", no spare flop's SCE among them"
    report.check("scan_en buffer tree", faults, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--floorplan", default=str(ROOT / "flow/floorplan.mk"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--liberty", default=str(plan.CELL_LIBRARY))
    parser.add_argument("--pins", default=str(REFERENCE_PINS), help="reference pin order")
    parser.add_argument("--geometry", help="revision B's floorplan geometry, which turns on its rules")
    parser.add_argument("--spares", help="revision B's spare list, held against the DEF's spares")
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()

    report = Report()
    geometry = None
    if args.geometry:
        try:
            geometry = Geometry(args.geometry)
        except (OSError, ValueError) as error:
            report.check("revision B geometry", [f"cannot read {args.geometry}: {error}"])
            print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
            sys.exit(1)
    elif args.spares or args.connections:
        parser.error(f"--spares and {spare_connections.OPTION} need --geometry")
    settings = read_make_settings([args.config, args.floorplan])
    scripts = [ROOT / "flow" / name for name in
               ("io_place.tcl", "macro_place.tcl", "pdn.tcl", "scan_replace.tcl", "scan_stitch.tcl", "cts_pre.tcl")]
    if geometry:
        scripts += [ROOT / "flow/keep_registers.tcl", ROOT / "flow/spare_cells.tcl"]
    check_settings(report, settings, scripts, geometry)

    print(f"check_floorplan: reading {args.def_file}")
    layout = Def(args.def_file)
    sizes = read_cell_sizes(CELL_LEF)
    sizes[plan.SRAM] = plan.read_macro_size(plan.SRAM_LEF, plan.SRAM)

    netlist_area = None
    if args.netlist:
        instances = plan.read_netlist(args.netlist)
        cells, _, macros = plan.cell_area(instances, plan.read_cell_areas(args.liberty))
        netlist_area = cells + macros * sizes[plan.SRAM][0] * sizes[plan.SRAM][1]

    core = check_outline(report, layout, settings, netlist_area)
    check_utilization(report, layout, sizes, core)
    sram = check_macros(report, layout, core, sizes, geometry)
    check_channels(report, layout, core, sizes, sram, geometry)
    if geometry:
        check_wire_lanes(report, layout, sizes, geometry)
    check_halos(report, layout, sizes, sram)
    check_pins(report, args.def_file, args.pins)
    check_routing(report, layout, settings)
    if geometry:
        check_spares(report, layout, sizes, geometry, args.spares)

    # Take the spares that a fix uses as ordinary cells
    used = spares_in_use(report, layout, args.connections) if args.connections else set()
    check_scan(report, layout, spares=geometry is not None, used=used)

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
