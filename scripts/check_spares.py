#!/usr/bin/env python3
"""Spare cells of a routed layout"""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_connections  # noqa: E402

ROLES = {
    "nand0": "sky130_fd_sc_hd__nand2_2",
    "nand1": "sky130_fd_sc_hd__nand2_2",
    "nor0": "sky130_fd_sc_hd__nor2_2",
    "nor1": "sky130_fd_sc_hd__nor2_2",
    "aoi": "sky130_fd_sc_hd__a21oi_2",
    "oai": "sky130_fd_sc_hd__o21ai_2",
    "mux": "sky130_fd_sc_hd__mux2_2",
    "inv0": "sky130_fd_sc_hd__inv_2",
    "inv1": "sky130_fd_sc_hd__inv_2",
    "buf": "sky130_fd_sc_hd__buf_2",
    "flop": "sky130_fd_sc_hd__sdfrtp_1",
    "tie": "sky130_fd_sc_hd__conb_1",
}
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")
MICRONS = re.compile(r"^-?\d+\.\d{3}$")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LIST_ORIENTATIONS = {value: key for key, value in DEF_ORIENTATIONS.items()}
PIN_KIND = {"CLK": "clocked", "SCD": "stitched", "SCE": "stitched"}

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
SIZED = re.compile(r"^(\d*)'")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class CheckError(Exception):
    """An input that the check cannot read"""


class Spare:
    def __init__(self, name, master, x, y, orientation, group, group_field, role):
        self.name = name
        self.master = master
        self.x = Decimal(x)
        self.y = Decimal(y)
        self.orientation = orientation
        self.group = group
        self.group_field = group_field
        self.role = role

    def tie_net(self, pin):
        """The tie net that an input pin must be on"""
        level = "hi" if self.role == "flop" and pin == "RESET_B" else "lo"
        return f"spare_{self.group}_{level}"


def tie_nets(group):
    return f"spare_{group}_lo", f"spare_{group}_hi"


# Read the spare list

def read_list(path):
    """The listed spares by name, and the problems of the list"""
    spares = {}
    problems = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return spares, [f"cannot read the list {path}: {error.strerror}"]

    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"list line {number}"
        if len(fields) != 6:
            problems.append(f"{where} does not parse: {len(fields)} tab-separated fields, 6 expected")
            continue
        name, master, x, y, orientation, group = (field.strip() for field in fields)
        found = SPARE_NAME.match(name)
        if not found:
            problems.append(f"{where} does not parse: '{name}' is not a spare_<group>_<role> name")
            continue
        if not MICRONS.match(x) or not MICRONS.match(y):
            problems.append(f"{where} does not parse: location '{x}' '{y}' is not in um with three decimals")
            continue
        if orientation not in LIST_ORIENTATIONS:
            problems.append(f"{where} does not parse: unknown orientation '{orientation}'")
            continue
        if group not in (found.group(1), f"spare_{found.group(1)}"):
            problems.append(f"{where}: group '{group}' differs from the group of {name}")
            continue
        role = found.group(2)
        if role not in ROLES:
            problems.append(f"{where}: {name} has no spare role '{role}'")
            continue
        if master != ROLES[role]:
            problems.append(f"{where}: {name} is listed as {master}, the {role} role is {ROLES[role]}")
            continue
        if name in spares:
            problems.append(f"{where}: {name} is listed twice")
            continue
        spares[name] = Spare(name, master, x, y, orientation, found.group(1), group, role)

    groups = {}
    for spare in spares.values():
        groups.setdefault(spare.group, set()).add(spare.role)
    for group, roles in sorted(groups.items()):
        missing = [role for role in ROLES if role not in roles]
        if missing:
            problems.append(f"group {group} of the list lacks {', '.join(missing)}")
    if not spares and not problems:
        problems.append("the list is empty")
    return spares, problems


# Read the cell views and the layout

def read_lef(paths):
    """Signal pins of every master with their direction, and the master's size"""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        master = pin = None
        for line in text.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {"pins": {}, "uses": {}, "size": None}
                pin = None
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                masters[master]["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[master]["pins"][pin] = None
                masters[master]["uses"][pin] = "SIGNAL"
            elif words[0] == "DIRECTION" and pin and len(words) > 1:
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and len(words) > 1:
                masters[master]["uses"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    for view in masters.values():
        view["pins"] = {pin: direction for pin, direction in view["pins"].items()
                        if view["uses"][pin] not in ("POWER", "GROUND")}
    return masters


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    """Components and net connections of a DEF"""

    label = "DEF"

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.cells = {}
        self.pins = {}
        self.nets = {}
        self.ports = {}
        self.unparsed = []
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read DEF {path}: {error.strerror}")

        section = None
        statement = []
        for line in text.splitlines():
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                    net = None
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue

            if section == "components":
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.read_component(" ".join(statement))
                    statement = []
                continue

            # Read connections up to the first property, skip the routing
            if stripped.startswith("- "):
                if net is not None:
                    self.unparsed.append(f"net {net['name']}: no ';' before the next net")
                net = self.start_net(stripped)
            elif net is not None and net["open"]:
                self.read_connections(net, stripped)
            if stripped.endswith(";"):
                if net is not None:
                    self.finish_net(net)
                net = None

        if self.units is None:
            raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
        if not self.components:
            raise CheckError(f"{path} has no COMPONENTS")

    def read_component(self, statement):
        words = statement.replace(";", " ; ").split()
        if len(words) < 4 or words[0] != "-":
            self.unparsed.append(statement)
            return
        name = unescape_def(words[1])
        master = words[2]
        status = x = y = orientation = None
        for index, word in enumerate(words):
            if word != "+" or index + 1 >= len(words):
                continue
            keyword = words[index + 1]
            if keyword == "UNPLACED":
                status = keyword
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = words[index + 2:index + 7]
                if (len(place) < 5 or place[0] != "(" or place[3] != ")"
                        or not re.match(r"^-?\d+$", place[1]) or not re.match(r"^-?\d+$", place[2])
                        or place[4] not in DEF_ORIENTATIONS):
                    self.unparsed.append(statement)
                    return
                status, x, y, orientation = keyword, int(place[1]), int(place[2]), place[4]
        self.components[name] = (master, status, x, y, orientation)
        self.cells[name] = master
        self.pins.setdefault(name, {})

    def start_net(self, line):
        words = line.replace(";", " ; ").split()
        net = {"name": unescape_def(words[1]) if len(words) > 1 else None, "open": True,
               "pending": [], "connections": [], "bad": None}
        if net["name"] is None:
            net["bad"] = "no net name"
        self.read_connections(net, " ".join(words[2:]))
        return net

    def read_connections(self, net, text):
        words = net["pending"] + text.replace(";", " ; ").split()
        net["pending"] = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                net["open"] = False
                return
            if word != "(":
                net["bad"] = f"unexpected '{word}'"
                net["open"] = False
                return
            if ")" not in words[index:]:
                net["pending"] = words[index:]
                return
            close = words.index(")", index)
            inside = words[index + 1:close]
            if len(inside) < 2 or inside[0] == "*":
                net["bad"] = f"connection '( {' '.join(inside)} )' is not read"
                net["open"] = False
                return
            net["connections"].append((unescape_def(inside[0]), unescape_def(inside[1])))
            index = close + 1

    def finish_net(self, net):
        if net["bad"] or net["pending"]:
            self.unparsed.append(f"net {net['name']}: {net['bad'] or 'connection not closed'}")
            return
        name = net["name"]
        for cell, pin in net["connections"]:
            if cell == "PIN":
                self.ports.setdefault(name, []).append(pin)
            else:
                self.nets.setdefault(name, []).append((cell, pin))
                self.pins.setdefault(cell, {})[pin] = name

    def ports_on(self, net):
        return [f"port {port}" for port in self.ports.get(net, [])]


class ParseError(Exception):
    pass


class Netlist:
    """Instances, declarations and assignments of one flat Verilog module"""

    label = "netlist"

    def __init__(self, path):
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        self.starts = []
        for found in TOKEN.finditer(self.text):
            word = found.group()
            if not word.startswith(("//", "/*")):
                self.tokens.append(word)
                self.starts.append(found.start())
        self.tokens.append("")
        self.starts.append(len(self.text))
        self.index = 0

        self.module = None
        self.vectors = {}
        self.port_bits = {}
        self.declarations = []
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.assigns = []
        self.unparsed = []
        self.parse()

        self.nets = {}
        for cell, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    self.nets.setdefault(net, []).append((cell, pin))
        self.assigned = {}
        for left, right in self.assigns:
            for bit in left + right:
                if bit is not None:
                    partners = [other for other in left + right if other not in (None, bit)]
                    self.assigned.setdefault(bit, []).extend(partners or ["a constant"])

    # Step through the tokens
    def peek(self, ahead=0):
        return self.tokens[min(self.index + ahead, len(self.tokens) - 1)]

    def take(self, expected=None):
        word = self.tokens[self.index]
        if word == "":
            raise ParseError("unexpected end of file")
        if expected is not None and word != expected:
            raise ParseError(f"'{expected}' expected, found '{word}'")
        self.index += 1
        return word

    def take_name(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if re.match(r"^[A-Za-z_][\w$]*$", word):
            return word
        raise ParseError(f"name expected, found '{word}'")

    def skip_statement(self):
        while self.peek() not in (";", ""):
            self.index += 1
        if self.peek() == ";":
            self.index += 1

    # Parse the module
    def parse(self):
        while self.peek() not in ("module", ""):
            self.index += 1
        if self.peek() != "module":
            raise CheckError("the netlist has no module")
        self.take()
        self.module = self.take_name()
        if self.peek() == "(":
            while self.peek() not in (")", ""):
                if self.peek() in DECLARATIONS:
                    raise CheckError("the netlist's module header declares its ports, which is not read")
                self.index += 1
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                break
            if word == "":
                raise CheckError("the netlist's module has no endmodule")
            start = self.index
            try:
                if word in DECLARATIONS:
                    self.parse_declaration()
                elif word == "assign":
                    self.parse_assign()
                elif word == "module":
                    raise CheckError("the netlist has more than one module")
                else:
                    self.parse_instances()
            except ParseError as error:
                self.index = start
                self.skip_statement()
                line = self.text.count("\n", 0, self.starts[start]) + 1
                excerpt = " ".join(self.tokens[start:min(self.index, start + 4)])
                self.unparsed.append(f"line {line} ({excerpt} ...): {error}")
        self.take("endmodule")
        if "module" in self.tokens[self.index:]:
            raise CheckError("the netlist has more than one module")

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_declaration(self):
        start = self.index
        kind = self.take()
        if self.peek() == "signed":
            self.take()
        bounds = self.parse_range() if self.peek() == "[" else None
        names = [self.take_name()]
        while self.peek() == ",":
            self.take()
            names.append(self.take_name())
        self.take(";")
        self.declarations.append((kind, bounds, names, self.starts[start], self.starts[self.index - 1] + 1))
        for name in names:
            bits = [name] if bounds is None else [f"{name}[{bit}]" for bit in bit_range(*bounds)]
            if bounds is not None:
                self.vectors[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in bits:
                    self.port_bits[bit] = kind

    def parse_assign(self):
        self.take("assign")
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            self.assigns.append((left, right))
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def parse_instances(self):
        start = self.index
        master = self.take_name()
        if self.peek() == "#":
            self.take()
            self.skip_parentheses()
        names = []
        while True:
            name = self.take_name()
            if self.peek() == "[":
                raise ParseError("instance arrays are not read")
            pins = self.parse_connections()
            if name in self.cells or name in dict(names):
                raise ParseError(f"instance {name} appears twice")
            names.append((name, pins))
            if self.peek() != ",":
                break
            self.take()
        self.take(";")
        span = (self.starts[start], self.starts[self.index - 1] + 1, len(names))
        for name, pins in names:
            self.cells[name] = master
            self.pins[name] = pins
            self.spans[name] = span

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def parse_connections(self):
        pins = {}
        self.take("(")
        if self.peek() == ")":
            self.take()
            return pins
        while True:
            if self.peek() != ".":
                raise ParseError("connections by position are not read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            bits = [None] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if pin in pins or f"{pin}[0]" in pins:
                raise ParseError(f"pin {pin} is connected twice")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek() == ")":
                self.take()
                return pins
            self.take(",")

    def parse_expression(self):
        """The bits of an expression, most significant first, None for a constant"""
        word = self.peek()
        if word == "{":
            self.take()
            if re.match(r"^\d+$", self.peek()) and self.peek(1) == "{":
                count = int(self.take())
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            bits = self.parse_expression()
            while self.peek() == ",":
                self.take()
                bits += self.parse_expression()
            self.take("}")
            return bits
        if re.match(r"^\d", word) or word.startswith("'"):
            self.take()
            width = SIZED.match(word)
            return [None] * (int(width.group(1)) if width and width.group(1) else 1)
        name = self.take_name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return [f"{name}[{bit}]" for bit in bit_range(high, low)]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in bit_range(*self.vectors[name])]
        return [name]

    def ports_on(self, net):
        found = [f"port {net}"] if net in self.port_bits else []
        return found + [f"assign with {partner}" for partner in self.assigned.get(net, [])]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Check the spares

def readers(view, net, cell, pin):
    """Everything on a net besides one pin"""
    others = [f"{other} {other_pin}" for other, other_pin in view.nets.get(net, [])
              if (other, other_pin) != (cell, pin)]
    return others + view.ports_on(net)


def signal_pins(lef, master, fallback):
    view = lef.get(master) or lef.get(fallback)
    return view["pins"] if view else {}


def check_view(view, spares, lef, fail, connections=None):
    """Presence, masters and connections of the spares in one view. The pins
    that a connection list names are left to check_listed."""
    for name, spare in sorted(spares.items()):
        listed = connections.pins.get(name, {}) if connections else {}
        note = ""
        if connections:
            note = ", a pin that the connection list does not name" if listed else ", and the connection list lacks it"
        if name not in view.cells:
            fail(f"{name} is missing in the {view.label}")
            continue
        master = view.cells[name]
        if master != spare.master:
            fail(f"{name} is resized in the {view.label}: {master}, listed as {spare.master}")
        pins = signal_pins(lef, master, spare.master)
        pin_nets = view.pins.get(name, {})
        for pin in sorted(set(pin_nets) - set(pins)):
            fail(f"{name} has pin {pin} in the {view.label}, which {master} does not have")

        if spare.role == "tie":
            for pin, expected in (("LO", tie_nets(spare.group)[0]), ("HI", tie_nets(spare.group)[1])):
                net = pin_nets.get(pin)
                if net != expected and pin not in listed:
                    fail(f"{name} {pin} drives {net or 'no net'} in the {view.label}, not {expected}{note}")
            continue

        for pin, direction in sorted(pins.items()):
            net = pin_nets.get(pin)
            if pin in listed:
                continue
            if direction == "OUTPUT":
                if net is not None:
                    for reader in readers(view, net, name, pin):
                        fail(f"{name} {pin} (net {net}) is read by {reader} in the {view.label}{note}")
                continue
            expected = spare.tie_net(pin)
            if net is None:
                fail(f"{name} {pin} is unconnected in the {view.label}, not on {expected}{note}")
            elif net != expected:
                kind = PIN_KIND.get(pin, "rewired")
                fail(f"{name} {pin} is on {net} in the {view.label}, not on {expected} ({kind}){note}")

    groups = sorted({spare.group for spare in spares.values()})
    for group in groups:
        for net in tie_nets(group):
            for cell, pin in view.nets.get(net, []):
                if cell in spares and spares[cell].group == group:
                    continue
                if connections and connections.net(cell, pin) == net:
                    continue
                direction = (lef.get(view.cells.get(cell)) or {"pins": {}})["pins"].get(pin)
                what = "is driven by" if direction == "OUTPUT" else "reaches"
                fail(f"tie net {net} {what} {cell} {pin} in the {view.label}, which is no spare of group {group}")
            for port in view.ports_on(net):
                fail(f"tie net {net} reaches {port} in the {view.label}")

    for cell in sorted(view.cells):
        if cell.startswith("spare_") and cell not in spares:
            fail(f"{cell} ({view.cells[cell]}) is in the {view.label} but not in the list")


def check_listed(view, connections, spares, lef, fail):
    """Every pin of the connection list on its listed net in one view"""
    for cell, pin, net in connections.rows():
        if cell not in view.cells:
            fail(f"{cell}, named in the connection list, is missing in the {view.label}")
            continue
        master = view.cells[cell]
        if master in lef and pin not in lef[master]["pins"]:
            fail(f"{cell} ({master}) has no signal pin {pin}, which the connection list names")
            continue
        found = view.pins.get(cell, {}).get(pin)
        if found == net:
            continue
        if cell in spares and found in tie_nets(spares[cell].group):
            fail(f"{cell} {pin} is still on its tie net {found} in the {view.label}, listed on {net}")
        else:
            fail(f"{cell} {pin} is on {found or 'no net'} in the {view.label}, listed on {net}")


def origin_point(layout, name, lef, fallback):
    """The master's origin of a placed component, in DEF units"""
    master, status, x, y, orientation = layout.components[name]
    view = lef.get(master) if (lef.get(master) or {}).get("size") else lef[fallback]
    width, height = (value * layout.units for value in view["size"])
    shift = {"N": (0, 0), "S": (width, height), "W": (height, 0), "E": (0, width),
             "FN": (width, 0), "FS": (0, height), "FW": (0, 0), "FE": (height, width)}[orientation]
    return x + shift[0], y + shift[1]


def microns(point, units):
    return " ".join(f"{Decimal(value) / units:.3f}" for value in point)


def check_placement(layout, spares, lef, fail):
    """Origin, orientation and status of each spare in the DEF"""
    for name, spare in sorted(spares.items()):
        if name not in layout.components:
            continue
        master, status, x, y, orientation = layout.components[name]
        if status is None or status == "UNPLACED":
            fail(f"{name} is not placed in the DEF")
            continue
        if status != "FIXED":
            fail(f"{name} is {status} in the DEF, not FIXED")

        # Compare origins, as the list gives the master's origin and the DEF the lower left corner
        listed = (spare.x * layout.units, spare.y * layout.units)
        origin = origin_point(layout, name, lef, spare.master)
        if listed != origin:
            note = " (the list gives the lower left corner, not the origin)" if listed == (x, y) else ""
            fail(f"{name} is moved: origin at {microns(origin, layout.units)} um in the DEF, "
                 f"listed at {spare.x} {spare.y}{note}")
        if DEF_ORIENTATIONS[orientation] != spare.orientation:
            fail(f"{name} is turned: {DEF_ORIENTATIONS[orientation]} in the DEF, listed {spare.orientation}")


def check_agreement(layout, netlist, spares, lef, fail):
    """Every spare pin on the same net in both views"""
    for name, spare in sorted(spares.items()):
        if name not in layout.cells or name not in netlist.cells:
            continue
        pins = set(signal_pins(lef, layout.cells[name], spare.master))
        pins |= set(signal_pins(lef, netlist.cells[name], spare.master))
        for pin in sorted(pins):
            in_def = layout.pins.get(name, {}).get(pin)
            in_netlist = netlist.pins.get(name, {}).get(pin)
            if in_def != in_netlist:
                fail(f"{name} {pin} is on {in_def or 'no net'} in the DEF "
                     f"but on {in_netlist or 'no net'} in the netlist")


def write_list(path, layout, spares, lef, connections=None):
    heading = "# Spare cells as routed: name, master, x and y of the origin (um), orientation, group"
    if connections:
        heading += f", use, pins of the fix ({connections.path.name})"
    lines = [heading]
    for name, spare in sorted(spares.items()):
        master, status, x, y, orientation = layout.components[name]
        x_um, y_um = microns(origin_point(layout, name, lef, spare.master), layout.units).split()
        fields = [name, master, x_um, y_um, DEF_ORIENTATIONS[orientation], spare.group_field]

        # Mark the spares in use with the nets of their listed pins
        if connections:
            pins = connections.pins.get(name, {})
            use = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            fields += ["used", use] if pins else ["spare", "-"]
        lines.append("\t".join(fields))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spares.tsv of the spare cell step")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--report", required=True)
    parser.add_argument("--write-list", help="hand-off list, written when the check passes")
    parser.add_argument(spare_connections.OPTION, dest="connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()

    lines = []
    findings = []

    def say(message):
        line = f"check_spares: {message}"
        print(line, flush=True)
        lines.append(line)

    def fail(message):
        findings.append(message)
        say(f"FAIL: {message}")

    def finish():
        if findings:
            say(f"FAIL: {len(findings)} findings")
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        sys.exit(1 if findings else 0)

    # Remove an old hand-off list, which a failed check must not leave behind
    if args.write_list and Path(args.write_list).exists():
        Path(args.write_list).unlink()
        say(f"removed the previous hand-off list {args.write_list}")

    # Read the list
    spares, problems = read_list(args.list)
    say(f"{len(spares)} spares listed in {args.list}")
    for problem in problems:
        fail(problem)
    if problems:
        finish()
    groups = {spare.group for spare in spares.values()}

    # Read the fix's connections
    connections = None
    used = set()
    if args.connections:
        try:
            connections = spare_connections.read(args.connections)
        except spare_connections.ListError as error:
            for problem in error.problems:
                fail(problem)
            finish()
        used = connections.used(spares)
        say(f"{len(connections)} pins of {len(connections.pins)} instances in {args.connections}, "
            f"{len(used)} of them spares: {', '.join(sorted(used)) or 'none'}")

    # Read the cell views and the layout
    try:
        lef = read_lef(args.lef)
        say(f"{len(lef)} masters in {len(args.lef)} LEF files")
        for master in sorted({spare.master for spare in spares.values()}):
            if master not in lef:
                fail(f"no LEF gives {master}")
                continue
            if lef[master]["size"] is None:
                fail(f"LEF gives no size for {master}")
            for pin, direction in sorted(lef[master]["pins"].items()):
                if direction is None:
                    fail(f"LEF gives no direction for {master} pin {pin}")
        if findings:
            finish()
        say(f"reading {args.def_file}")
        layout = Layout(args.def_file)
        say(f"{len(layout.components)} components and {len(layout.nets)} nets in the DEF")
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        say(f"{len(netlist.cells)} instances and {len(netlist.nets)} nets in the netlist")
    except CheckError as error:
        fail(str(error))
        finish()
    for statement in layout.unparsed[:20]:
        fail(f"DEF statement does not parse: {statement[:160]}")
    for statement in netlist.unparsed[:20]:
        fail(f"netlist statement does not parse: {statement[:160]}")
    if layout.unparsed or netlist.unparsed:
        fail(f"{len(layout.unparsed)} DEF and {len(netlist.unparsed)} netlist statements do not parse")
        finish()

    # Check each view, then the placement and the agreement
    say("checking presence, masters and connections")
    for view in (layout, netlist):
        check_view(view, spares, lef, fail, connections)
    if connections:
        say("checking the pins of the connection list")
        for view in (layout, netlist):
            check_listed(view, connections, spares, lef, fail)
    say("checking placement")
    check_placement(layout, spares, lef, fail)
    say("checking that the DEF and the netlist agree")
    check_agreement(layout, netlist, spares, lef, fail)

    if findings:
        say(f"{len(spares)} spares in {len(groups)} groups")
        finish()
    if connections:
        say(f"{len(spares)} spares in {len(groups)} groups, all in place, {len(used)} in use, the "
            f"{len(connections)} pins of the connection list on their nets, the other {len(spares) - len(used)} "
            "tied and unread")
    else:
        say(f"{len(spares)} spares in {len(groups)} groups, all in place, tied and unread")
    if args.write_list:
        write_list(args.write_list, layout, spares, lef, connections)
        say(f"wrote the hand-off list {args.write_list}")
    finish()


if __name__ == "__main__":
    main()
