#!/usr/bin/env python3
"""SRAM timing views across the kit"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"
CELL_LIBS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
OLDER = "sram_1rw1r_32_256_8_sky130"

# Column label, Liberty file, process letter. The first is the macro's own
# view, against which every ratio is taken.
VIEWS = [
    ("macro", f"{SRAM}_TT_1p8V_25C.lib", "TT"),
    ("tt", f"{OLDER}_TT_1p8V_25C.lib", "TT"),
    ("ss", f"{OLDER}_SS_1p8V_25C.lib", "SS"),
    ("ff", f"{OLDER}_FF_1p8V_25C.lib", "FF"),
    ("0C", f"{OLDER}_TT_1p8V_0C.lib", "TT"),
    ("100C", f"{OLDER}_TT_1p8V_100C.lib", "TT"),
    ("1v7", f"{OLDER}_TT_1p7V_25C.lib", "TT"),
    ("1v9", f"{OLDER}_TT_1p9V_25C.lib", "TT"),
]
LEFS = {"macro": f"{SRAM}.lef", "tt": f"{OLDER}.lef"}

READS = [("dout0", "clk0"), ("dout1", "clk1")]
CONSTRAINED = [("addr0", "clk0"), ("din0", "clk0"), ("wmask0", "clk0"), ("csb0", "clk0"), ("web0", "clk0"),
               ("addr1", "clk1"), ("csb1", "clk1")]
CLOCKS = ["clk0", "clk1"]

# Kit cells that stand for the macro's periphery and its input registers,
# at the corners that bound it. The typical corner comes first.
YARDSTICK = [("sky130_fd_sc_hd__inv_2", "A", "Y"), ("sky130_fd_sc_hd__nand2_1", "A", "Y"),
             ("sky130_fd_sc_hd__buf_2", "A", "X"), ("sky130_fd_sc_hd__dfxtp_1", "CLK", "Q")]
FLOP = "sky130_fd_sc_hd__dfxtp_1"
KIT_CORNERS = ["tt_025C_1v80", "tt_100C_1v80", "ss_100C_1v60", "ff_100C_1v95", "ff_n40C_1v95"]
READ_REGISTER = "sky130_fd_sc_hd__sedfxtp_1"

# Sign-off corners and the least derate that sign-off takes on a macro with
# a typical view only
SLOW = {"process": "SS", "voltage": 1.60, "temperature": 100.0}
FAST = {"process": "FF", "voltage": 1.95, "temperature": -40.0}
LEAST_LATE = 1.10
LEAST_EARLY = 0.90
STEP = 0.05

# The memory compiler's analytical temperature factor, (VDD - VT) over
# (VDD - VT - SHIFT * (T - 25)), with the threshold and its rise per degree
# that the older views were made with
THRESHOLD = 0.40
SHIFT = 0.01725

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ff": 1e-3, "pf": 1.0, "nf": 1e3}


def say(message=""):
    print(f"sram_views: {message}" if message else "", flush=True)


# Read Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse(text):
    """The top group of a Liberty text. A fault raises ValueError."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    stack = []
    top = None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the text ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else None

    while position < len(tokens):
        word = take()
        if word == "}":
            if not stack:
                raise ValueError("a closing brace with no group open")
            stack.pop()
            continue
        if word == ";":
            continue
        following = take()
        if following == ":":
            value = []
            while peek() not in (";", "}", None):
                value.append(unquote(take()))
            if peek() == ";":
                take()
            if not stack:
                raise ValueError(f"attribute {word} outside any group")
            stack[-1].attrs[word] = " ".join(value)
        elif following == "(":
            args, current, depth = [], [], 1
            while True:
                item = take()
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if item == "," and depth == 1:
                    args.append(" ".join(current))
                    current = []
                elif item not in ("(", ")") or depth > 1:
                    current.append(unquote(item))
            if current or args:
                args.append(" ".join(current))
            if peek() == "{":
                take()
                group = Group(word, args)
                if stack:
                    stack[-1].groups.append(group)
                elif top is None:
                    top = group
                else:
                    raise ValueError("more than one top group")
                stack.append(group)
            elif stack:
                stack[-1].complex.setdefault(word, []).append(args)
            else:
                raise ValueError(f"attribute {word} outside any group")
        else:
            raise ValueError(f"unexpected '{following}' after '{word}'")
    if stack or top is None:
        raise ValueError("unbalanced groups")
    return top


def numbers(text):
    return [float(item) for item in re.split(r"[\s,]+", text.strip()) if item]


def interpolate(index, values, point):
    """Linear between the nearest two index points, and past either end
    along the last two, as a timer extrapolates"""
    if len(index) != len(values):
        raise ValueError("a table's index and values differ in length")
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


class Library:
    """A Liberty file with its units and templates. Naming cells reads only
    those from a large library."""

    def __init__(self, path, cells=None):
        self.path = Path(path)
        text = self.path.read_text()
        if cells is not None:
            text = only_cells(text, cells)
        self.top = parse(text)
        self.time = unit(self.top.attrs.get("time_unit", "1ns"))
        load_unit = self.top.complex.get("capacitive_load_unit")
        self.capacitance = float(load_unit[0][0]) * UNITS[load_unit[0][1].strip().lower()] if load_unit else 1.0
        self.templates = {group.name: group for group in self.top.groups if group.kind.endswith("_template")}
        self.types = {group.name: group for group in self.top.find("type")}
        self.cells = {group.name: group for group in self.top.find("cell")}
        conditions = self.top.first("operating_conditions")
        self.conditions = {key: float(conditions.attrs[key]) for key in ("process", "voltage", "temperature")
                           if conditions and key in conditions.attrs}

    def pins(self, cell):
        """{pin or bus: (group, width)}, power pins aside"""
        found = {}
        for group in cell.groups:
            if group.kind == "pin":
                found[group.name] = (group, 1)
            elif group.kind == "bus":
                kind = self.types.get(group.attrs.get("bus_type", ""))
                found[group.name] = (group, int(float(kind.attrs["bit_width"])) if kind else 0)
        return found

    def timing(self, pin, timing_type, related=None):
        """Timing groups of a pin or bus and of its member pins"""
        groups = pin.find("timing") + [timing for member in pin.find("pin") for timing in member.find("timing")]
        return [group for group in groups if unquote(group.attrs.get("timing_type", "combinational")) == timing_type
                and (related is None or unquote(group.attrs.get("related_pin", "")).strip() == related)]

    def lookup(self, table, slew, load):
        """A table's value in ns at a slew in ns and a load in pF"""
        values = [numbers(row) for row in table.complex["values"][0]]
        template = self.templates.get(table.name)
        if len(values) == 1 and len(values[0]) == 1:
            return values[0][0] * self.time
        axes = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}") if template else None
            index = table.complex.get(f"index_{number}")
            if index is None and template:
                index = template.complex.get(f"index_{number}")
            if variable is None or index is None:
                continue
            if "capacitance" in variable:
                point = load / self.capacitance
            elif "transition" in variable:
                point = slew / self.time
            else:
                raise ValueError(f"table variable {variable} is not handled")
            axes.append((numbers(index[0][0]), point))
        if len(axes) == 1:
            row = values[0] if len(values) == 1 else [line[0] for line in values]
            return interpolate(axes[0][0], row, axes[0][1]) * self.time
        if len(axes) != 2:
            raise ValueError(f"table {table.name} has no index")
        rows = [interpolate(axes[1][0], line, axes[1][1]) for line in values]
        return interpolate(axes[0][0], rows, axes[0][1]) * self.time


def unit(text):
    match = re.fullmatch(r"\s*([\d.eE+-]*)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in UNITS:
        raise ValueError(f"unit '{text}' is not understood")
    return float(match.group(1) or 1) * UNITS[match.group(2).lower()]


def only_cells(text, cells):
    """The library's header with the named cells' groups"""
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
    if not starts:
        return text
    kept = [text[:starts[0][0]]]
    for start, name in starts:
        if name not in cells:
            continue
        depth = 0
        index = text.index("{", start)
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        kept.append(text[start:index + 1])
    return "\n".join(kept) + "\n}\n"


def worst(library, timings, kinds, slew, load, pick=max):
    values = [library.lookup(timing.first(kind), slew, load) for timing in timings for kind in kinds
              if timing.first(kind) is not None]
    if not values:
        raise ValueError("no table")
    return pick(values)


# Measure one view

class View:
    def __init__(self, label, path, process):
        self.label = label
        self.path = Path(path)
        self.process = process
        self.library = Library(path)
        if len(self.library.cells) != 1:
            raise ValueError(f"{self.path.name} holds {len(self.library.cells)} cells, not one")
        self.cell_name, self.cell = next(iter(self.library.cells.items()))
        self.pins = self.library.pins(self.cell)
        self.conditions = self.library.conditions

    def figures(self, slew, load):
        """{(kind, pin): value}, times in ns and capacitances in pF"""
        library = self.library
        found = {}
        for output, clock in READS:
            timings = library.timing(self.pin(output), "falling_edge", clock)
            found[("read", output)] = worst(library, timings, ("cell_rise", "cell_fall"), slew, load)
            found[("transition", output)] = worst(library, timings, ("rise_transition", "fall_transition"), slew, load)
        for pin, clock in CONSTRAINED:
            group = self.pin(pin)
            for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
                timings = library.timing(group, timing_type, clock)
                found[(kind, pin)] = worst(library, timings, ("rise_constraint", "fall_constraint"), slew, slew)
        for clock in CLOCKS:
            group = self.pin(clock)
            for kind, timing_type in (("pulse", "min_pulse_width"), ("period", "minimum_period")):
                timings = library.timing(group, timing_type)
                if timings:
                    found[(kind, clock)] = worst(library, timings, ("rise_constraint", "fall_constraint"), slew, slew)
        for pin, _ in CONSTRAINED:
            found[("capacitance", pin)] = float(self.pin(pin).attrs["capacitance"]) * library.capacitance
        for clock in CLOCKS:
            found[("capacitance", clock)] = float(self.pin(clock).attrs["capacitance"]) * library.capacitance
        found[("energy", "clk0")] = max(float(numbers(power.first(kind).complex["values"][0][0])[0])
                                       for power in self.pin("clk0").find("internal_power")
                                       for kind in ("rise_power", "fall_power"))
        return found

    def pin(self, name):
        if name not in self.pins:
            raise ValueError(f"{self.path.name} has no pin {name}")
        return self.pins[name][0]

    def largest_read(self):
        """The largest value of any read table, in ns"""
        return max(value * self.library.time for output, clock in READS
                   for timing in self.library.timing(self.pin(output), "falling_edge", clock)
                   for kind in ("cell_rise", "cell_fall") if timing.first(kind) is not None
                   for row in timing.first(kind).complex["values"][0] for value in numbers(row))

    def hold_values(self):
        """Every value of every hold table"""
        return [value for group, _ in self.pins.values() for timing in self.library.timing(group, "hold_rising")
                for kind in ("rise_constraint", "fall_constraint") if timing.first(kind) is not None
                for row in timing.first(kind).complex["values"][0] for value in numbers(row)]

    def interface(self):
        bus_order = {name: (self.library.types[group.attrs["bus_type"]].attrs.get("bit_from"),
                            self.library.types[group.attrs["bus_type"]].attrs.get("bit_to"))
                     for name, (group, _) in self.pins.items() if group.kind == "bus"}
        return {
            "pins": {name: width for name, (_, width) in self.pins.items()},
            "power": sorted(group.name for group in self.cell.find("pg_pin")),
            "area": float(self.cell.attrs["area"]),
            "order": bus_order,
            "load index": self.library.templates["CELL_TABLE"].complex["index_2"][0][0]
            if "CELL_TABLE" in self.library.templates else None,
        }


def lef_size(path):
    with open(path) as lef:
        head = lef.read(4000)
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", head, re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def lef_pins(path):
    pins = set()
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*PIN\s+(\w+)", line)
            if match:
                pins.add(match.group(1))
    return pins


# Measure the kit's cells

def kit_figures(cell_dir, slew, load):
    """{corner: {(kind, cell): value in ns}}: the worst delay of each
    yardstick cell, and the setup and hold of the flop's D pin"""
    names = [cell for cell, _, _ in YARDSTICK]
    found = {}
    for corner in KIT_CORNERS:
        library = Library(Path(cell_dir) / f"sky130_fd_sc_hd__{corner}.lib", cells=names)
        found[corner] = {}
        for cell, related, output in YARDSTICK:
            pin = library.pins(library.cells[cell])[output][0]
            timings = [timing for timing in pin.find("timing")
                       if unquote(timing.attrs.get("related_pin", "")) == related]
            found[corner][("delay", cell)] = worst(library, timings, ("cell_rise", "cell_fall"), slew, load)
        data = library.pins(library.cells[FLOP])["D"][0]
        for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            found[corner][(kind, FLOP)] = worst(library, library.timing(data, timing_type),
                                                ("rise_constraint", "fall_constraint"), slew, slew)
    return found


def read_register_load(cell_dir):
    library = Library(Path(cell_dir) / "sky130_fd_sc_hd__tt_025C_1v80.lib", cells=[READ_REGISTER])
    return float(library.pins(library.cells[READ_REGISTER])["D"][0].attrs["capacitance"]) * library.capacitance


# Judge the views

def spread(ratios):
    return max(ratios) / min(ratios) - 1.0


def scaling(figures, base):
    """The one factor by which a view's read delays and clock limits follow
    the base view's, or None, and whether its setup and hold are the base's.
    Slews are left out, because the views round them to 1 ps."""
    timed = [key for key in base if key[0] in ("read", "pulse", "period") and key in figures]
    ratios = [figures[key] / base[key] for key in timed if base[key] > 0]
    factor = sum(ratios) / len(ratios) if ratios and spread(ratios) < 0.01 else None
    checks = [key for key in base if key[0] in ("setup", "hold")]
    copied = all(abs(figures[key] - base[key]) < 1e-9 for key in checks)
    return factor, copied


def kit_ratio(kit, corner, kind, pick):
    """The largest or smallest ratio of a kind of figure to typical"""
    typical = kit["tt_025C_1v80"]
    return pick(kit[corner][key] / typical[key] for key in typical if key[0] == kind)


def round_up(value):
    return math.ceil(round(value / STEP, 6)) * STEP


def round_down(value):
    return math.floor(round(value / STEP, 6)) * STEP


def judge(views, figures, kit):
    """A verdict and reasons for each view, and the corner factors that the
    credible figures support"""
    older = figures["tt"]
    macro = figures["macro"]
    verdicts = {}
    factors = {}
    hot = [kit_ratio(kit, "tt_100C_1v80", "delay", pick) for pick in (min, max)]
    for view in views:
        label = view.label
        reasons = []
        read = figures[label][("read", "dout0")]
        period = figures[label].get(("period", "clk0"))
        if period is not None:
            share = period / view.largest_read()
            reasons.append(f"its minimum period is {share:.2f} x its largest read delay"
                           + (", shorter than the read itself" if share < 1 else ""))
        holds = view.hold_values()
        if holds and max(holds) < 0:
            reasons.append("hold is negative at every pin and table point, as the kit's flop has it")
        if label == "macro":
            verdicts[label] = ("reference", reasons + ["the only view of this macro, typical at 1.80 V and 25 C"])
            continue
        if label == "tt":
            read_ratio = read / macro[("read", "dout0")]
            setup_ratio = figures[label][("setup", "addr0")] / macro[("setup", "addr0")]
            reasons.append(f"another layout of the same organisation, read delay x{read_ratio:.2f} and setup "
                           f"x{setup_ratio:.2f} the macro's")
            verdicts[label] = ("second opinion", reasons)
            continue
        factor, copied = scaling(figures[label], older)
        conditions = view.conditions
        if copied:
            reasons.append("setup and hold are the older typical view's, unchanged")
        if factor is None:
            reasons.append("its delays do not follow one factor of the older typical view")
            verdicts[label] = ("unexplained", reasons)
            continue
        if view.process != "TT":
            reasons.append(f"every read delay and clock limit is the older typical view's x{factor:.3f}, "
                           f"and its header gives process {conditions.get('process'):g}, as the typical one does")
            factors[view.process] = factor
            verdicts[label] = ("formula", reasons)
        elif conditions.get("voltage") != 1.8:
            law = 1.8 / conditions["voltage"]
            reasons.append(f"every read delay and clock limit is the older typical view's x{factor:.3f}, "
                           f"against 1.8 V / {conditions['voltage']} V = {law:.3f}")
            factors[f"{conditions['voltage']} V"] = factor
            verdicts[label] = ("formula", reasons)
        else:
            temperature = conditions.get("temperature")
            expected = sorted(1 + (ratio - 1) * (temperature - 25.0) / 75.0 for ratio in hot)
            model = (1.8 - THRESHOLD) / (1.8 - THRESHOLD - SHIFT * (temperature - 25.0))
            reasons.append(f"every read delay and clock limit is the older typical view's x{factor:.3f}, where the "
                           f"kit's cells change by x{expected[0]:.2f} to x{expected[1]:.2f} over the same step")
            if abs(factor / model - 1) < 0.005:
                reasons.append(f"the factor is the compiler's analytical temperature model, x{model:.3f}, whose "
                               f"threshold rises {SHIFT * 1000:.2f} mV a degree from {THRESHOLD:.2f} V")
            off = abs(math.log(factor)) > 3 * max(abs(math.log(ratio)) for ratio in expected) + 0.05
            if off:
                reasons.append("a change of that size is no temperature effect, so the view is a fault of its "
                               "characterisation")
            verdicts[label] = ("fault" if off else "formula", reasons)
    return verdicts, factors


def propose(factors, kit):
    """Late and early derates, and the terms that lead to them"""
    hot = kit_ratio(kit, "tt_100C_1v80", "delay", max)
    cold_span = (25.0 - FAST["temperature"]) / (100.0 - FAST["temperature"])
    cold = min(1 + (kit["ff_n40C_1v95"][key] / kit["ff_100C_1v95"][key] - 1) * cold_span
               for key in kit["ff_100C_1v95"] if key[0] == "delay")
    slow_terms = {"process": factors["SS"], "temperature": hot, "voltage": 1.8 / SLOW["voltage"]}
    fast_terms = {"process": factors["FF"], "temperature": cold, "voltage": 1.8 / FAST["voltage"]}
    slow_views = math.prod(slow_terms.values())
    fast_views = math.prod(fast_terms.values())
    slow_kit = kit_ratio(kit, "ss_100C_1v60", "delay", max)
    fast_kit = kit_ratio(kit, "ff_n40C_1v95", "delay", min)
    setup_kit = kit_ratio(kit, "ss_100C_1v60", "setup", max)
    hold_kit = kit_ratio(kit, "ff_n40C_1v95", "hold", min)
    return {"slow terms": slow_terms, "fast terms": fast_terms, "slow views": slow_views, "fast views": fast_views,
            "slow kit": slow_kit, "fast kit": fast_kit, "setup kit": setup_kit, "hold kit": hold_kit,
            "late delay": max(round_up(max(slow_views, slow_kit)), LEAST_LATE),
            "early delay": min(round_down(min(fast_views, fast_kit)), LEAST_EARLY),
            "late check": max(round_up(setup_kit), LEAST_LATE),
            "early check": min(round_down(hold_kit), LEAST_EARLY)}


def worst_read(views):
    """The largest read delay of any view against the macro's, as the
    largest ratio over the macro's table points, with its view and delay"""
    macro = views[0]
    index = macro.library.templates["CELL_TABLE"].complex
    points = [(slew * macro.library.time, load * macro.library.capacitance)
              for slew in numbers(index["index_1"][0][0]) for load in numbers(index["index_2"][0][0])]
    best = (0.0, None, None)
    for view in views:
        for output, clock in READS:
            for slew, load in points:
                theirs = worst(view.library, view.library.timing(view.pin(output), "falling_edge", clock),
                               ("cell_rise", "cell_fall"), slew, load)
                ours = worst(macro.library, macro.library.timing(macro.pin(output), "falling_edge", clock),
                             ("cell_rise", "cell_fall"), slew, load)
                if theirs / ours > best[0]:
                    best = (theirs / ours, view.label, theirs)
    return best


def load_views(lib_dir):
    views = []
    for label, name, process in VIEWS:
        path = Path(lib_dir) / name
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
        views.append(View(label, path, process))
    return views


def analyse(lib_dir=SRAM_DIR / "lib", cell_dir=CELL_LIBS, slew=0.1, load=None):
    """Everything that sram_paths needs: the derates and the worst read"""
    load = read_register_load(cell_dir) if load is None else load
    views = load_views(lib_dir)
    figures = {view.label: view.figures(slew, load) for view in views}
    kit = kit_figures(cell_dir, slew, load)
    verdicts, factors = judge(views, figures, kit)
    proposal = propose(factors, kit)
    proposal["worst read"] = worst_read(views)
    return views, figures, kit, verdicts, proposal, load


# Print the report

FIGURE_ROWS = ([("read", output) for output, _ in READS] + [("transition", output) for output, _ in READS]
               + [("setup", pin) for pin, _ in CONSTRAINED] + [("hold", pin) for pin, _ in CONSTRAINED]
               + [(kind, clock) for clock in CLOCKS for kind in ("pulse", "period")]
               + [("capacitance", pin) for pin, _ in CONSTRAINED] + [("capacitance", clock) for clock in CLOCKS]
               + [("energy", "clk0")])
ROW_NAMES = {"read": "{clock} to {pin}", "transition": "{pin} slew", "setup": "setup {pin}", "hold": "hold {pin}",
             "pulse": "{pin} min pulse", "period": "{pin} min period", "capacitance": "cap {pin} (fF)",
             "energy": "{pin} energy (pJ)"}


GROUP_NAMES = {"read": "clk to dout", "transition": "dout slew", "setup": "setup", "hold": "hold",
               "pulse": "clk min pulse", "period": "clk min period", "capacitance": "cap (fF)",
               "energy": "clk energy (pJ)"}


def row_name(key):
    kind, pin = key
    clock = dict(READS).get(pin, "")
    return ROW_NAMES[kind].format(pin=pin, clock=clock)


def shown(key, value):
    return value * 1000 if key[0] == "capacitance" else value


def table_rows(figures, labels):
    """(name, keys) of each row. Pins of one kind whose figures agree in
    every view share a row."""
    rows = []
    kinds = list(dict.fromkeys(kind for kind, _ in FIGURE_ROWS))
    for kind in kinds:
        keys = [key for key in FIGURE_ROWS if key[0] == kind and all(key in figures[label] for label in labels)]
        if not keys:
            continue
        same = all(abs(figures[label][key] - figures[label][keys[0]]) < 1e-9 for key in keys for label in labels)
        if same and len(keys) > 1:
            rows.append((f"{GROUP_NAMES[kind]}, {len(keys)} pins", keys))
        else:
            rows += [(row_name(key), [key]) for key in keys]
    return rows


def print_tables(views, figures):
    labels = [view.label for view in views]
    header = f"{'figure':24s}" + "".join(f"{label:>8s}" for label in labels)
    rows = table_rows(figures, labels)
    say("figures (ns unless marked)")
    say(header)
    for name, keys in rows:
        say(f"{name:24s}" + "".join(f"{shown(keys[0], figures[label][keys[0]]):8.3f}" for label in labels))
    say()
    say("against the macro's view")
    say(header)
    for name, keys in rows:
        if figures["macro"][keys[0]] != 0:
            say(f"{name:24s}" + "".join(f"{figures[label][keys[0]] / figures['macro'][keys[0]]:8.3f}"
                                        for label in labels))


def print_interface(views, lef_dir):
    macro = views[0].interface()
    say("interface against the macro's view")
    for view in views[1:]:
        theirs = view.interface()
        notes = []
        extra = sorted(set(theirs["pins"]) - set(macro["pins"]))
        missing = sorted(set(macro["pins"]) - set(theirs["pins"]))
        widths = [name for name in set(theirs["pins"]) & set(macro["pins"])
                  if theirs["pins"][name] != macro["pins"][name]]
        if extra:
            notes.append("extra " + ", ".join(f"{name}[{theirs['pins'][name] - 1}:0]" for name in extra))
        if missing:
            notes.append("without " + ", ".join(missing))
        if widths:
            notes.append("other widths on " + ", ".join(sorted(widths)))
        if not (extra or missing or widths):
            notes.append("same pins and widths")
        if theirs["power"] != macro["power"]:
            notes.append("power pins " + "/".join(theirs["power"]))
        if any(theirs["order"].get(name) != order for name, order in macro["order"].items()):
            notes.append("buses numbered the other way")
        notes.append(f"area {theirs['area']:.1f} um2" + (" (same)" if theirs["area"] == macro["area"] else ""))
        if numbers(theirs["load index"] or "") == numbers(macro["load index"] or ""):
            notes.append("same load index")
        say(f"  {view.label:5s} {'; '.join(notes)}")
    say(f"  the macro's view: area {macro['area']:.1f} um2, power pins {'/'.join(macro['power'])}")
    for label, name in LEFS.items():
        path = Path(lef_dir) / name
        if path.is_file():
            size = lef_size(path)
            pins = lef_pins(path)
            masks = "with" if "wmask1" in {re.sub(r"\[.*", "", pin) for pin in pins} else "without"
            if size:
                say(f"  {label:5s} LEF {name}: {size[0]} x {size[1]} um ({size[0] * size[1]:.1f} um2), {masks} wmask1")


def print_kit(kit):
    say("kit cells (ns) and their ratio to tt_025C_1v80")
    say(f"{'cell':26s}" + "".join(f"{corner:>15s}" for corner in KIT_CORNERS))
    typical = kit["tt_025C_1v80"]
    for key in typical:
        kind, cell = key
        name = cell.replace("sky130_fd_sc_hd__", "") + ("" if kind == "delay" else f" {kind}")
        say(f"{name:26s}" + "".join(f"{kit[corner][key]:8.4f} x{kit[corner][key] / typical[key]:4.2f}"
                                     for corner in KIT_CORNERS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=str(SRAM_DIR / "lib"), help="the SRAM views")
    parser.add_argument("--lef-dir", default=str(SRAM_DIR / "lef"))
    parser.add_argument("--cell-lib-dir", default=str(CELL_LIBS), help="the kit's cell Liberty")
    parser.add_argument("--slew", type=float, default=0.1, help="input slew in ns")
    parser.add_argument("--load", type=float, help="output load in pF; default one read register's D pin")
    args = parser.parse_args()

    try:
        views, figures, kit, verdicts, proposal, load = analyse(args.lib_dir, args.cell_lib_dir, args.slew, args.load)
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)

    say(f"representative point: {args.slew:.3f} ns input slew, {load * 1000:.2f} fF load"
        + ("" if args.load else f" (one {READ_REGISTER} D pin)"))
    for view in views:
        conditions = view.conditions
        say(f"  {view.label:5s} {view.path.name}: cell {view.cell_name}, header {conditions.get('voltage')} V "
            f"{conditions.get('temperature'):g} C, time unit {view.library.time:g} ns, load unit "
            f"{view.library.capacitance:g} pF")
    say()
    print_interface(views, args.lef_dir)
    say()
    print_tables(views, figures)
    say()
    print_kit(kit)
    say()
    say("verdicts")
    older = [view.label for view in views[1:]]
    shared = [reason for reason in verdicts[older[0]][1] if all(reason in verdicts[label][1] for label in older)]
    for view in views:
        verdict, reasons = verdicts[view.label]
        own = [reason for reason in reasons if view.label == "macro" or reason not in shared]
        say(f"  {view.label:5s} {verdict}: {'; '.join(own)}")
    say(f"  every older view: {'; '.join(shared)}")
    say()
    slow, fast = proposal["slow terms"], proposal["fast terms"]
    say(f"slow corner from the views: process {slow['process']:.3f} x temperature {slow['temperature']:.3f} "
        f"(kit cells) x voltage {slow['voltage']:.3f} (1.8 V / {SLOW['voltage']} V) = {proposal['slow views']:.3f}")
    say(f"slow corner from the kit's cells, ss_100C_1v60 over tt_025C_1v80: up to {proposal['slow kit']:.3f}")
    say(f"fast corner from the views: process {fast['process']:.3f} x temperature {fast['temperature']:.3f} "
        f"(kit cells) x voltage {fast['voltage']:.3f} (1.8 V / {FAST['voltage']} V) = {proposal['fast views']:.3f}")
    say(f"fast corner from the kit's cells, ff_n40C_1v95 over tt_025C_1v80: down to {proposal['fast kit']:.3f}")
    say(f"setup of the kit's flop at ss_100C_1v60: x{proposal['setup kit']:.3f}; hold at ff_n40C_1v95: "
        f"x{proposal['hold kit']:.3f}")
    say(f"proposed derates on the macro: delays late {proposal['late delay']:.2f} and early "
        f"{proposal['early delay']:.2f}, checks late {proposal['late check']:.2f} and early "
        f"{proposal['early check']:.2f}")
    ratio, label, value = proposal["worst read"]
    say(f"largest read delay of any view: {label}, up to {value:.3f} ns, x{ratio:.2f} the macro's")
    say("PASS")


if __name__ == "__main__":
    main()
