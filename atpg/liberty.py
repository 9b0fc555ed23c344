"""Liberty cell functions"""

import re
from dataclasses import dataclass, field
from pathlib import Path


class LibertyError(ValueError):
    pass


# Boolean expressions
# An expression is a tuple: ("const", 0|1), ("var", name), ("not", e),
# ("and", e, ...), ("or", e, ...), ("xor", e, ...).

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])(?![\w])|(.))")


def parse_expression(text):
    """Parse a Liberty function. Inversion binds tightest, then XOR, AND
    (&, * or a space) and OR (|, +)."""
    tokens = []
    for name, const, other in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif other.strip():
            tokens.append(("op", other))
    tokens.append(("end", None))
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = ("not", primary())
        elif kind == "op" and value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif kind == "name":
            result = ("var", value)
        elif kind == "const":
            result = ("const", value)
        else:
            raise LibertyError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def conjunction():
        terms = [exclusive()]
        while True:
            if peek() in (("op", "&"), ("op", "*")):
                take()
                terms.append(exclusive())
            elif starts_operand(peek()):
                terms.append(exclusive())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    result = disjunction()
    if peek()[0] != "end":
        raise LibertyError(f"trailing '{peek()[1]}' in '{text}'")
    return result


def variables(expression):
    kind = expression[0]
    if kind == "var":
        return {expression[1]}
    if kind == "const":
        return set()
    found = set()
    for term in expression[1:]:
        found |= variables(term)
    return found


def evaluate(expression, values):
    kind = expression[0]
    if kind == "const":
        return expression[1]
    if kind == "var":
        return values[expression[1]]
    if kind == "not":
        return 1 - evaluate(expression[1], values)
    results = [evaluate(term, values) for term in expression[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    if kind == "xor":
        return sum(results) % 2
    raise LibertyError(f"unknown operator {kind}")


def substitute(expression, values):
    """Replace variables by constants or expressions, and fold constants"""
    kind = expression[0]
    if kind == "var":
        value = values.get(expression[1], expression)
        return ("const", value) if isinstance(value, int) else value
    if kind == "const":
        return expression
    terms = [substitute(term, values) for term in expression[1:]]
    if kind == "not":
        term = terms[0]
        return ("const", 1 - term[1]) if term[0] == "const" else ("not", term)
    constants = [term[1] for term in terms if term[0] == "const"]
    others = [term for term in terms if term[0] != "const"]
    if kind == "and":
        if 0 in constants:
            return ("const", 0)
        return ("const", 1) if not others else others[0] if len(others) == 1 else ("and", *others)
    if kind == "or":
        if 1 in constants:
            return ("const", 1)
        return ("const", 0) if not others else others[0] if len(others) == 1 else ("or", *others)
    parity = sum(constants) % 2
    if not others:
        return ("const", parity)
    result = others[0] if len(others) == 1 else ("xor", *others)
    return ("not", result) if parity else result


def prime_cover(expression, names=None):
    """The sum of every prime implicant of a function. A state table gives
    its rows as minterms, whose sum is X in three-valued simulation where
    the function is known (GATE | SCE with GATE unknown and SCE high)."""
    names = sorted(variables(expression)) if names is None else list(names)
    count = len(names)
    if count > 8:
        return expression
    ones = []
    for row in range(2 ** count):
        values = {name: (row >> position) & 1 for position, name in enumerate(names)}
        if evaluate(expression, values):
            ones.append(row)
    if not ones:
        return ("const", 0)
    if len(ones) == 2 ** count:
        return ("const", 1)
    # Terms are (value, mask): mask bits are the variables the term leaves out
    terms = {(row, 0) for row in ones}
    primes = set()
    while terms:
        merged = set()
        used = set()
        listed = sorted(terms)
        for first in listed:
            for second in listed:
                if first[1] != second[1] or first >= second:
                    continue
                difference = first[0] ^ second[0]
                if difference and not difference & (difference - 1):
                    merged.add((first[0] & ~difference, first[1] | difference))
                    used.add(first)
                    used.add(second)
        primes |= terms - used
        terms = merged
    products = []
    for value, mask in sorted(primes):
        literals = []
        for position, name in enumerate(names):
            if mask >> position & 1:
                continue
            literals.append(("var", name) if value >> position & 1 else ("not", ("var", name)))
        products.append(literals[0] if len(literals) == 1 else ("and", *literals))
    return products[0] if len(products) == 1 else ("or", *products)


# Groups

@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_groups(text):
    """Parse Liberty text into nested groups. Attributes keep their last value."""
    tokens = [token for token in GROUP_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            value_tokens = []
            position += 2
            while position < count and tokens[position] not in (";", "}"):
                value_tokens.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = " ".join(value.strip('"') for value in value_tokens)
            continue
        if following == "(":
            position += 2
            args = []
            while position < count and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        raise LibertyError(f"cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise LibertyError("unbalanced braces at the end of the file")
    return root


# Cells

@dataclass
class CellType:
    name: str
    kind: str                       # comb, tie, ff, latch, clock_gate, macro
    inputs: list
    outputs: list
    functions: dict = field(default_factory=dict)     # output pin -> expression
    state: dict = field(default_factory=dict)         # the sequential group's expressions
    clock_pins: set = field(default_factory=set)      # pins that take a clock
    scan: dict = field(default_factory=dict)          # test_scan_in, test_scan_enable pins


def bus_bits(group, types):
    """Pin names of a pin or bus group"""
    name = group.args[0]
    if group.kind == "pin":
        ranged = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        if ranged:
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = 1 if high >= low else -1
            return [f"{ranged.group(1)}[{bit}]" for bit in range(low, high + step, step)]
        return [name]
    bus_type = types.get(group.attributes.get("bus_type"))
    if bus_type is None:
        raise LibertyError(f"bus {name} has no known bus_type")
    return [f"{name}[{bit}]" for bit in range(min(bus_type), max(bus_type) + 1)]


def read_cell(group, types, macros):
    name = group.args[0]
    inputs, outputs, functions = [], [], {}
    internal = {}
    for pin in group.find("pin") + group.find("bus"):
        direction = pin.attributes.get("direction")
        bits = bus_bits(pin, types)
        if direction == "input":
            inputs += bits
        elif direction == "output":
            outputs += bits
            if "function" in pin.attributes:
                functions[bits[0]] = parse_expression(pin.attributes["function"])
            elif "state_function" in pin.attributes:
                functions[bits[0]] = parse_expression(pin.attributes["state_function"])
        elif direction == "internal":
            internal[bits[0]] = pin
        else:
            raise LibertyError(f"cell {name}: pin {bits[0]} has direction {direction}")
    ffs, latches, tables = group.find("ff"), group.find("latch"), group.find("statetable")
    if name in macros:
        return CellType(name, "macro", inputs, outputs)
    if len(ffs) + len(latches) + len(tables) > 1:
        raise LibertyError(f"cell {name}: more than one sequential group")
    missing = [pin for pin in outputs if pin not in functions]
    if missing:
        raise LibertyError(f"cell {name}: output {missing[0]} has no function")
    if ffs:
        ff = ffs[0]
        state_names = ff.args
        attributes = ff.attributes
        if "clear" in attributes and "preset" in attributes:
            raise LibertyError(f"cell {name}: a flop with both clear and preset")
        clocked = parse_expression(attributes.get("clocked_on", ""))
        if clocked[0] != "var":
            raise LibertyError(f"cell {name}: clocked_on is not a single rising pin")
        state = {
            "names": state_names,
            "clock": clocked[1],
            "next": parse_expression(attributes["next_state"]),
            "clear": parse_expression(attributes["clear"]) if "clear" in attributes else ("const", 0),
            "preset": parse_expression(attributes["preset"]) if "preset" in attributes else ("const", 0),
        }
        return CellType(name, "ff", inputs, outputs, functions, state, {clocked[1]})
    if latches:
        latch = latches[0]
        attributes = latch.attributes
        if "clear" in attributes or "preset" in attributes:
            raise LibertyError(f"cell {name}: latch with clear or preset")
        enable = parse_expression(attributes["enable"])
        clock_pins = variables(enable)
        if len(clock_pins) != 1:
            raise LibertyError(f"cell {name}: latch enable on more than one pin")
        state = {"names": latch.args, "enable": enable, "data": parse_expression(attributes["data_in"])}
        return CellType(name, "latch", inputs, outputs, functions, state, clock_pins)
    if tables:
        return read_clock_gate(name, group, tables[0], inputs, outputs, functions, internal)
    if any(variables(function) - set(inputs) for function in functions.values()):
        raise LibertyError(f"cell {name}: a function names an unknown pin")
    kind = "tie" if not inputs and all(function[0] == "const" for function in functions.values()) else "comb"
    return CellType(name, kind, inputs, outputs, functions)


def read_clock_gate(name, group, table, inputs, outputs, functions, internal):
    """A latch-based clock gate: a state table whose node follows the enables
    while the clock is low and holds while it is high, and a gated output"""
    if group.attributes.get("clock_gating_integrated_cell", "").split("_")[0] != "latch":
        raise LibertyError(f"cell {name}: state table that is not a latch-based clock gate")
    clock = [pin.args[0] for pin in group.find("pin") if pin.attributes.get("clock_gate_clock_pin") == "true"]
    if len(clock) != 1:
        raise LibertyError(f"cell {name}: no single clock_gate_clock_pin")
    clock = clock[0]
    columns = table.args[0].split()
    node = table.args[1].strip()
    if node not in internal or clock not in columns:
        raise LibertyError(f"cell {name}: state table ({table.args}) without its node or clock")
    rows = [row.strip() for row in table.attributes.get("table", "").split(",") if row.strip()]
    others = [column for column in columns if column != clock]
    follow = {}
    for row in rows:
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(columns):
            raise LibertyError(f"cell {name}: cannot read state table row '{row}'")
        levels = dict(zip(columns, parts[0]))
        result = parts[2][0]
        if levels[clock] == "H":
            if result != "N" or any(levels[column] != "-" for column in others):
                raise LibertyError(f"cell {name}: the node does not hold while {clock} is high")
            continue
        if levels[clock] != "L" or result not in ("L", "H"):
            raise LibertyError(f"cell {name}: state table row '{row}' is not a transparent latch")
        if any(levels[column] not in ("L", "H") for column in others):
            raise LibertyError(f"cell {name}: state table row '{row}' leaves an enable open")
        follow[tuple(int(levels[column] == "H") for column in others)] = int(result == "H")
    if len(follow) != 2 ** len(others):
        raise LibertyError(f"cell {name}: state table does not cover every enable value")
    terms = []
    for values, result in sorted(follow.items()):
        if result:
            terms.append(("and", *[("var", column) if value else ("not", ("var", column))
                                   for column, value in zip(others, values)]))
    data = ("const", 0) if not terms else terms[0] if len(terms) == 1 else ("or", *terms)
    data = prime_cover(data)
    state = {"node": node, "clock": clock, "data": data}
    return CellType(name, "clock_gate", inputs, outputs, functions, state, {clock})


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)


def group_span(text, start):
    """End of the group whose opening brace is at or after start"""
    depth = 0
    position = text.index("{", start)
    for found in re.finditer(r"[{}]|\"(?:[^\"\\]|\\.)*\"|/\*.*?\*/", text[position:], re.S):
        token = found.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return position + found.end()
    raise LibertyError("unbalanced braces")


class Library:
    """The cells that a netlist uses, from Liberty files"""

    def __init__(self, paths, macros=()):
        self.texts = [Path(path).read_text() for path in paths]
        self.macros = set(macros)
        self.index = {}
        self.types = {}
        for number, text in enumerate(self.texts):
            for found in re.finditer(r"^\s*type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
                body = text[found.start():group_span(text, found.start())]
                low = re.search(r"bit_from\s*:\s*(\d+)", body)
                high = re.search(r"bit_to\s*:\s*(\d+)", body)
                if low and high:
                    self.types[found.group(1)] = (int(low.group(1)), int(high.group(1)))
            for found in CELL_START.finditer(text):
                self.index.setdefault(found.group(1), (number, found.start()))
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            if name not in self.index:
                raise LibertyError(f"no Liberty cell {name}")
            number, start = self.index[name]
            text = self.texts[number]
            body = text[start:group_span(text, start)]
            root = parse_groups(body)
            cells = root.find("cell")
            if len(cells) != 1:
                raise LibertyError(f"cannot read cell {name}")
            cell = cells[0]
            scan = {}
            for test_cell in cell.find("test_cell"):
                for pin in test_cell.find("pin"):
                    role = pin.attributes.get("signal_type", "")
                    if role.startswith("test_scan_"):
                        scan[role] = pin.args[0]
            cell.groups = [group for group in cell.groups if group.kind != "test_cell"]
            self.cells[name] = read_cell(cell, self.types, self.macros)
            self.cells[name].scan = scan
        return self.cells[name]
