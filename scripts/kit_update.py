#!/usr/bin/env python3
"""Kit update: banned cells and raised wire capacitance"""

import argparse
import itertools
import re
import sys
from pathlib import Path

CAP_FACTOR = 1.1
SCALED_LAYERS = ["met1", "met2", "met3"]
STANDARD_SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
OUTPUTS = ["banned_cells.txt", "dont_use.txt", "setRC.tcl", "kit_update.rpt", "rules"]


class KitError(Exception):
    pass


def say(message):
    print(f"kit_update: {message}", flush=True)


# Liberty

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path):
    """Cells of a Liberty file: area, footprint, supply pins, logic pins and
    whether the cell holds state"""
    cells = {}
    stack = []
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        opened = GROUP.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells[name] = {"name": name, "area": None, "footprint": None, "supplies": [],
                                      "pins": {}, "state": False}
            elif cell is not None and len(stack) == 3:
                if kind == "pg_pin":
                    cell["supplies"].append(name)
                elif kind in ("pin", "bus", "bundle"):
                    pin = cell["pins"][name] = {"direction": None, "function": None, "three_state": None}
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell["state"] = True
            line = line[opened.end():]
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                if len(stack) == 2 and key == "area":
                    cell["area"] = float(value)
                elif len(stack) == 2 and key == "cell_footprint":
                    cell["footprint"] = value
                elif len(stack) == 3 and pin is not None and key in pin:
                    pin[key] = value.strip()
        for _ in range(line.count("}")):
            if not stack:
                raise KitError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            if len(stack) == 2:
                pin = None
    if not cells:
        raise KitError(f"{path}: no cells read")
    return cells


class Expression:
    """A Liberty function string, evaluated over named inputs"""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in self.TOKEN.findall(text):
            self.tokens.append(("name", name) if name else ("constant", constant == "1") if constant else
                               ("symbol", symbol))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise KitError(f"cannot read the function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("symbol", "|"), ("symbol", "+")):
            self.take()
            terms.append(self.parse_and())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("symbol", "&"), ("symbol", "*")):
                self.take()
            elif not (kind in ("name", "constant") or (kind, value) in (("symbol", "!"), ("symbol", "("))):
                break
            terms.append(self.parse_xor())
        return ("and", terms) if len(terms) > 1 else terms[0]

    # Liberty binds XOR tighter than AND
    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == ("symbol", "^"):
            self.take()
            terms.append(self.parse_not())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.peek() == ("symbol", "!"):
            self.take()
            node = ("not", self.parse_not())
        else:
            node = self.parse_atom()
        while self.peek() == ("symbol", "'"):
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("symbol", "("):
            node = self.parse_or()
            if self.take() != ("symbol", ")"):
                raise KitError(f"unbalanced parentheses in '{self.text}'")
            return node
        raise KitError(f"cannot read the function '{self.text}'")

    def names(self, node=None):
        node = node or self.tree
        if node[0] == "name":
            return {node[1]}
        if node[0] == "constant":
            return set()
        if node[0] == "not":
            return self.names(node[1])
        return set().union(*(self.names(term) for term in node[1]))

    def evaluate(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        if kind == "not":
            return not self.evaluate(values, node[1])
        results = [self.evaluate(values, term) for term in node[1]]
        if kind == "and":
            return all(results)
        if kind == "or":
            return any(results)
        return sum(results) % 2 == 1


def logic_view(cell):
    """Inputs and the truth table of a single-output combinational cell, or
    None for any other cell"""
    if cell["state"]:
        return None
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    if len(outputs) != 1 or not outputs[0]["function"] or outputs[0]["three_state"] or not inputs:
        return None
    expression = Expression(outputs[0]["function"])
    if not expression.names() <= set(inputs):
        return None
    table = {}
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table[bits] = expression.evaluate(dict(zip(inputs, bits)))
    return inputs, table


def prime_implicants(count, ones):
    """Prime implicants of a function of count inputs, each as a dict of
    input index to value"""
    cubes = []
    for pattern in itertools.product((None, False, True), repeat=count):
        fixed = {index: value for index, value in enumerate(pattern) if value is not None}
        covered = [bits for bits in itertools.product((False, True), repeat=count)
                   if all(bits[index] == value for index, value in fixed.items())]
        if all(bits in ones for bits in covered):
            cubes.append(fixed)
    return [cube for cube in cubes
            if not any(other != cube and other.items() <= cube.items() for other in cubes)]


def read_once_terms(count, ones):
    """The terms of a function that is an OR of products of input literals,
    each input in exactly one product, or None"""
    primes = prime_implicants(count, ones)
    used = [index for prime in primes for index in prime]
    if sorted(used) != list(range(count)):
        return None
    return primes


def parity(inputs, table, odd):
    return len(inputs) == 3 and all(value == ((sum(bits) % 2 == 1) == odd) for bits, value in table.items())


def two_level_invert(inputs, table, and_or):
    """True for an AND-OR-invert cell (and_or) or an OR-AND-invert cell: at
    least two terms, each input in exactly one, one of them joining two
    inputs or more. Every input enters its term uncomplemented but for the
    kit's active-low inputs (named *_N), which enter complemented. Polarity
    is what keeps out the non-inverting cells, which have the same form over
    the opposite literals."""
    ones = {bits for bits, result in table.items() if result != and_or}
    terms = read_once_terms(len(inputs), ones)
    if not terms or len(terms) < 2 or max(len(term) for term in terms) < 2:
        return False
    return all(value == (and_or != inputs[index].endswith("_N")) for term in terms for index, value in term.items())


def drive(cell):
    found = re.search(r"_(\d+)$", cell["name"])
    return int(found.group(1)) if found else None


def clock_family(cells, function_of):
    """Cells of the kit's clock buffer or inverter footprints on the standard
    supplies"""
    family = []
    for cell in cells.values():
        footprint = (cell["footprint"] or "").rpartition("__")[2]
        if not footprint.startswith("clk") or set(cell["supplies"]) != STANDARD_SUPPLIES:
            continue
        view = logic_view(cell)
        if view and len(view[0]) == 1 and all(value == function_of(bits[0]) for bits, value in view[1].items()):
            family.append(cell)
    return family


def smallest(family):
    unsized = [cell["name"] for cell in family if cell["area"] is None]
    if unsized:
        raise KitError(f"no area for {' '.join(unsized)}")
    least = min(cell["area"] for cell in family)
    return [cell for cell in family if cell["area"] == least]


def banned_cells(cells):
    """Each banned cell with the rule that bans it"""
    views = {name: logic_view(cell) for name, cell in cells.items()}
    rules = [
        ("3-input XOR: one output, the odd parity of exactly three inputs",
         [name for name, view in views.items() if view and parity(*view, odd=True)]),
        ("3-input XNOR: one output, the even parity of exactly three inputs",
         [name for name, view in views.items() if view and parity(*view, odd=False)]),
        ("4-input AOI, drive 1: four inputs, the complement of an OR of AND terms",
         [name for name, view in views.items()
          if view and len(view[0]) == 4 and drive(cells[name]) == 1 and two_level_invert(*view, and_or=True)]),
        ("4-input OAI, drive 1: four inputs, the complement of an AND of OR terms",
         [name for name, view in views.items()
          if view and len(view[0]) == 4 and drive(cells[name]) == 1 and two_level_invert(*view, and_or=False)]),
    ]
    for label, function_of in (("clock buffer", lambda value: value), ("clock inverter", lambda value: not value)):
        family = clock_family(cells, function_of)
        members = " ".join(sorted(cell["name"].rpartition("__")[2] for cell in family))
        picked = smallest(family) if family else []
        rule = f"smallest {label}: least area of the clock footprint family ({members})"
        rules.append((rule, [cell["name"] for cell in picked]))
    banned = {}
    for rule, names in rules:
        if not names:
            raise KitError(f"no cell of the Liberty meets the rule '{rule}'")
        for name in sorted(names):
            banned.setdefault(name, rule)
    return banned


# Layer RC of the flow

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+.*-layer\s+(\w+)\b.*-capacitance\s+)(\S+)(.*)$")


def number_text(value):
    if value == 0:
        return "0"
    mantissa, exponent = f"{value:.8e}".split("e")
    return f"{mantissa.rstrip('0').rstrip('.')}e{exponent}"


def scale_set_rc(path):
    """The platform's layer RC with the scaled layers' capacitance raised"""
    lines = []
    changes = []
    for line in Path(path).read_text().splitlines(keepends=True):
        found = LAYER_RC.match(line.rstrip("\n"))
        if found and found.group(2) in SCALED_LAYERS:
            old = float(found.group(3))
            new = old * CAP_FACTOR
            line = f"{found.group(1)}{number_text(new)}{found.group(4)}\n"
            changes.append((found.group(2), found.group(3), number_text(new)))
        lines.append(line)
    missing = [layer for layer in SCALED_LAYERS if layer not in [change[0] for change in changes]]
    if missing:
        raise KitError(f"{path} sets no capacitance for {' '.join(missing)}")
    if len(changes) != len(SCALED_LAYERS):
        raise KitError(f"{path} sets the capacitance of a scaled layer more than once")
    return "".join(lines), changes


# Extraction rules

def routing_layers(tech_lef):
    """Routing layers of the technology LEF, bottom up, with their widths"""
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            name = words[1]
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append([name, None])
        elif name and words[:1] == ["WIDTH"] and layers and layers[-1][0] == name and layers[-1][1] is None:
            layers[-1][1] = float(words[1])
    if not layers:
        raise KitError(f"{tech_lef}: no routing layers")
    return layers


RULE_TABLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b(.*)$")
DIST = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)\s*$")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
LAYER_COUNT = re.compile(r"^LayerCount\s+(\d+)\s*$")


def table_kind(kind, rest):
    """OVER, UNDER, OVERUNDER or DIAGUNDER for a capacitance table, RESOVER
    for resistance"""
    if kind == "OVER" and "UNDER" in rest.split():
        return "OVERUNDER"
    return kind


def scale_rules(path, layers):
    """A rules file with every capacitance entry of the scaled layers' own
    tables raised, and the entries scaled per layer"""
    lines = Path(path).read_text().splitlines(keepends=True)
    numbers = {index + 1: name for index, (name, _) in enumerate(layers)}
    scaled = {numbers[index]: index for index in numbers if numbers[index] in SCALED_LAYERS}
    counted = None
    stats = {layer: {"tables": {}, "rows": 0, "entries": 0, "sample": None} for layer in scaled}
    widths = {}
    output = []
    table = None
    rows_left = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"
        count = LAYER_COUNT.match(text)
        if count:
            counted = int(count.group(1))
        header = RULE_TABLE.match(text)
        dist = DIST.match(text)
        if rows_left:
            row = ROW.match(text)
            try:
                values = [float(value) for value in row.groups()] if row else None
            except ValueError:
                values = None
            if values is None:
                raise KitError(f"{where}: cannot read the table row '{text}'")
            rows_left -= 1
            if table and table["layer"] in scaled and table["kind"] != "RESOVER":
                new = [values[0], values[1] * CAP_FACTOR, values[2] * CAP_FACTOR, values[3]]
                words = row.groups()
                line = f"{words[0]} {number_text(new[1])} {number_text(new[2])} {words[3]}\n"
                entry = stats[table["layer"]]
                entry["rows"] += 1
                entry["entries"] += 2
                if entry["sample"] is None and values[1] and values[2]:
                    entry["sample"] = (table["title"], table["width"], words[0], words[1], number_text(new[1]),
                                       words[2], number_text(new[2]))
        elif header:
            metal = int(header.group(1))
            if metal not in numbers:
                raise KitError(f"{where}: Metal {metal} is beyond the {len(layers)} routing layers")
            rest = header.group(3).strip()
            table = {"layer": numbers[metal], "kind": table_kind(header.group(2), rest), "title": text,
                     "width": None} if re.match(r"^\d", rest) else None
        elif dist:
            if table is None:
                raise KitError(f"{where}: a table without a header")
            rows_left = int(dist.group(1))
            table["width"] = float(dist.group(2))
            widths.setdefault(table["layer"], table["width"])
            if table["layer"] in scaled and table["kind"] != "RESOVER":
                tables = stats[table["layer"]]["tables"]
                tables[table["kind"]] = tables.get(table["kind"], 0) + 1
        elif text == "END DIST":
            table = None
        elif table and table["layer"] in scaled and text and not text.startswith("WIDTH"):
            raise KitError(f"{where}: cannot read '{text}' in a table of {table['layer']}")
        elif re.match(r"^-?[\d.]", text):
            raise KitError(f"{where}: a number row outside any table: '{text}'")
        output.append(line)
    if rows_left:
        raise KitError(f"{path}: the last table ends {rows_left} rows early")
    if counted != len(layers):
        raise KitError(f"{path}: LayerCount {counted}, but the technology LEF has {len(layers)} routing layers")
    for index, (name, width) in enumerate(layers, 1):
        if name in widths and width is not None and abs(widths[name] - width) > 1e-6:
            raise KitError(f"{path}: Metal {index} tables are for width {widths[name]}, but {name} is {width} wide,"
                           " so the file does not number the layers as the LEF orders them")
    for name, index in scaled.items():
        if not stats[name]["entries"]:
            raise KitError(f"{path}: no capacitance table of {name} (Metal {index})")
    return "".join(output), stats, scaled


# Outputs

def report(args, banned, checked, flow_cells, dont_use, rc_changes, rules_stats):
    lines = ["Kit update", "==========", "",
             f"Liberty of the rules: {args.liberty}"]
    lines += [f"Same names from:      {path}" for path in checked]
    lines += [f"Layer RC:             {args.set_rc}", f"Technology LEF:       {args.tech_lef}",
              f"Capacitance factor:   {CAP_FACTOR} on {' '.join(SCALED_LAYERS)}", "",
              f"Banned cells ({len(banned)})", ""]
    for name, (rule, area) in banned.items():
        lines.append(f"  {name:34s} {area:8.3f} um2  {rule}")
    added = len(dont_use) - len(flow_cells)
    lines += ["", f"Don't-use list: {len(flow_cells)} cells of the flow, {added} banned cells added, "
              f"{len(dont_use)} in all", "", "Layer RC (setRC.tcl, capacitance in pF/um)", ""]
    for layer, old, new in rc_changes:
        lines.append(f"  {layer:5s} {old:>14s} -> {new}")
    for path, (stats, scaled) in rules_stats.items():
        lines += ["", f"Extraction rules {Path(path).name}", ""]
        for layer, index in scaled.items():
            entry = stats[layer]
            kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(entry["tables"].items()))
            lines.append(f"  {layer} (Metal {index}): {sum(entry['tables'].values())} tables ({kinds}), "
                         f"{entry['rows']} rows, {entry['entries']} entries scaled")
            title, width, distance, cc_old, cc_new, fringe_old, fringe_new = entry["sample"]
            lines.append(f"    sample {title}, width {width}, distance {distance}: coupling {cc_old} -> {cc_new},"
                         f" fringe {fringe_old} -> {fringe_new}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the cell Liberty that the rules are stated on")
    parser.add_argument("--check-liberty", nargs="*", default=[], help="Liberty files that must give the same names")
    parser.add_argument("--set-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for the layer order")
    parser.add_argument("--rules", nargs="+", required=True, help="OpenRCX rules files")
    parser.add_argument("--dont-use", nargs="*", default=[], help="the flow's DONT_USE_CELLS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    for name in OUTPUTS:
        target = out / name
        if target.is_dir():
            for stale in target.iterdir():
                stale.unlink()
        elif target.exists():
            target.unlink()

    try:
        missing = [path for path in [args.liberty, args.set_rc, args.tech_lef] + args.check_liberty + args.rules
                   if not Path(path).is_file()]
        if missing:
            raise KitError(f"missing input: {' '.join(missing)}")
        if not args.dont_use:
            raise KitError("the flow's DONT_USE_CELLS is empty")

        say(f"reading {args.liberty}")
        cells = read_liberty(args.liberty)
        rules = banned_cells(cells)
        banned = {name: (rule, cells[name]["area"]) for name, rule in rules.items()}
        say(f"{len(banned)} banned cells: {' '.join(name.rpartition('__')[2] for name in banned)}")
        for path in args.check_liberty:
            say(f"checking the rules on {path}")
            other = banned_cells(read_liberty(path))
            if set(other) != set(banned):
                difference = sorted(set(other) ^ set(banned))
                raise KitError(f"{path} gives other banned cells: {' '.join(difference)}")

        dont_use = list(dict.fromkeys(args.dont_use + list(banned)))

        say(f"scaling {' '.join(SCALED_LAYERS)} capacitance in {args.set_rc}")
        set_rc, rc_changes = scale_set_rc(args.set_rc)

        layers = routing_layers(args.tech_lef)
        say(f"routing layers, Metal 1 up: {' '.join(name for name, _ in layers)}")
        rules_text = {}
        rules_stats = {}
        for path in args.rules:
            say(f"scaling {path}")
            rules_text[path], stats, scaled = scale_rules(path, layers)
            rules_stats[path] = (stats, scaled)
            for layer, index in scaled.items():
                say(f"  {layer} (Metal {index}): {stats[layer]['entries']} entries")
    except KitError as error:
        say(f"ERROR: {error}")
        sys.exit(1)

    (out / "rules").mkdir(parents=True, exist_ok=True)
    (out / "banned_cells.txt").write_text(f"# Generated by scripts/kit_update.py from {args.liberty}\n" +
                                          "".join(f"{name}  # {rule}\n" for name, (rule, _) in banned.items()))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    header = (f"# Generated by scripts/kit_update.py from {args.set_rc}: capacitance of "
              f"{' '.join(SCALED_LAYERS)} times {CAP_FACTOR}\n")
    (out / "setRC.tcl").write_text(header + set_rc)
    for path, text in rules_text.items():
        (out / "rules" / Path(path).name).write_text(text)
    (out / "kit_update.rpt").write_text(report(args, banned, args.check_liberty, args.dont_use, dont_use,
                                               rc_changes, rules_stats))
    say(f"wrote {out}: {len(banned)} banned cells, {len(dont_use)} don't-use cells, {len(args.rules)} rules files")


if __name__ == "__main__":
    main()
