#!/usr/bin/env python3
"""Stuck-at fault planting"""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
DEFAULT_LEFS = [
    FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef",
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
BIT_SELECT = re.compile(r"^(\S+?)\[(\d+)\]$")


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind, self.text, self.start, self.end = kind, text, start, end


class Bit:
    """One bit of an expression: a net (name and bit index) or a constant"""
    __slots__ = ("name", "index", "constant")

    def __init__(self, name, index=None, constant=None):
        self.name, self.index, self.constant = name, index, constant

    @property
    def key(self):
        return None if self.constant is not None else (self.name, self.index)

    def verilog(self):
        if self.constant is not None:
            return f"1'b{self.constant}"
        name = self.name + " " if self.name.startswith("\\") else self.name
        return name if self.index is None else f"{name}[{self.index}]"


class Expression:
    """The bits of a connection or assign side, MSB first, and where it lies"""

    def __init__(self, bits, start, end):
        self.bits, self.start, self.end = bits, start, end


class Instance:
    def __init__(self, master, name, start, end):
        self.master, self.name, self.start, self.end = master, name, start, end
        self.connections = {}


def read_lef_pins(lef_files):
    """Signal pins of every macro: {master: {pin: direction}}, bus bits as pin[i]"""
    masters = {}
    for lef in lef_files:
        master = pin = None
        direction = use = None
        for line in Path(lef).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    masters[master][pin] = direction or "INPUT"
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


_lef_cache = {}


def cell_pins(lef_files=None):
    files = tuple(str(path) for path in (lef_files or DEFAULT_LEFS))
    if files not in _lef_cache:
        missing = [path for path in files if not Path(path).is_file()]
        if missing:
            raise ValueError(f"no LEF file {', '.join(missing)}")
        _lef_cache[files] = read_lef_pins(files)
    return _lef_cache[files]


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    """Declarations, instances and assigns of one flat module"""

    def __init__(self, text):
        self.text = text
        self.tokens = [Token(match.lastgroup, match.group(), match.start(), match.end())
                       for match in TOKEN.finditer(text)
                       if match.lastgroup not in ("space", "comment")]
        self.names = {token.text for token in self.tokens if token.kind in ("name", "escaped")}
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.last_declaration_end = None
        self.parse()

    # Token stream
    def peek(self):
        if self.position >= len(self.tokens):
            raise ValueError("netlist ends early")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token.text != expected:
            raise ValueError(f"expected '{expected}' at offset {token.start}, found '{token.text}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take().text != symbol:
            pass

    # Module
    def parse(self):
        modules = [token for token in self.tokens if token.text == "module"]
        if len(modules) != 1:
            raise ValueError(f"the netlist must hold exactly one module, it holds {len(modules)}")
        while self.peek().text != "module":
            self.take()
        self.take("module")
        self.top = self.take().text
        self.skip_to(";")
        while True:
            token = self.peek()
            if token.text == "endmodule":
                self.endmodule = token.start
                break
            if token.text in DECLARATIONS:
                self.declaration()
            elif token.text == "assign":
                self.assign()
            elif token.kind in ("name", "escaped"):
                self.instance()
            else:
                raise ValueError(f"cannot read '{token.text}' at offset {token.start}")

    def declaration(self):
        kind = self.take().text
        width = None
        if self.peek().text == "[":
            self.take("[")
            high = int(self.take().text)
            self.take(":")
            low = int(self.take().text)
            self.take("]")
            width = (high, low)
        while True:
            name = self.take().text
            if width:
                self.vectors[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = (kind, width)
            if self.take().text == ";":
                break
        self.last_declaration_end = self.tokens[self.position - 1].end

    def expression(self):
        """Bits of an expression up to ',' or ')' or ';' at this level"""
        start = self.peek().start
        bits = []
        depth = 0
        end = start
        while True:
            token = self.peek()
            if depth == 0 and token.text in (",", ")", ";", "="):
                return Expression(bits, start, end)
            self.take()
            end = token.end
            if token.text == "{":
                depth += 1
            elif token.text == "}":
                depth -= 1
            elif token.text == ",":
                continue
            elif token.kind == "number":
                bits += self.constant_bits(token.text)
            elif token.kind in ("name", "escaped"):
                if self.peek().text == "[":
                    self.take("[")
                    high = int(self.take().text)
                    low = high
                    if self.peek().text == ":":
                        self.take(":")
                        low = int(self.take().text)
                    end = self.take("]").end
                    step = -1 if high >= low else 1
                    bits += [Bit(token.text, index) for index in range(high, low + step, step)]
                elif token.text in self.vectors:
                    high, low = self.vectors[token.text]
                    step = -1 if high >= low else 1
                    bits += [Bit(token.text, index) for index in range(high, low + step, step)]
                else:
                    bits.append(Bit(token.text))
            else:
                raise ValueError(f"cannot read '{token.text}' in an expression at offset {token.start}")

    @staticmethod
    def constant_bits(text):
        text = text.replace(" ", "").replace("_", "")
        if "'" not in text:
            raise ValueError(f"unsized constant {text} in a connection")
        size, value = text.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:]
        if re.search(r"[xXzZ?]", digits):
            raise ValueError(f"constant {text} holds x or z")
        number = int(digits, base)
        width = int(size) if size else 32
        return [Bit(None, constant=(number >> shift) & 1) for shift in range(width - 1, -1, -1)]

    def assign(self):
        start = self.take("assign").start
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left.bits) != len(right.bits):
            raise ValueError(f"assign at offset {start} has sides of different widths")
        self.assigns.append((left, right))

    def instance(self):
        master = self.take()
        if self.peek().text == "#":
            raise ValueError(f"parameters on instance of {master.text} are not read")
        name = self.take()
        self.take("(")
        instance = Instance(master.text, plain(name.text), master.start, None)
        if self.peek().text != ")":
            while True:
                if self.take().text != ".":
                    raise ValueError(f"instance {instance.name} connects pins by position")
                pin = self.take().text
                self.take("(")
                instance.connections[pin] = self.expression()
                self.take(")")
                if self.take().text == ")":
                    break
        else:
            self.take(")")
        instance.end = self.take(";").end
        if instance.name in self.instances:
            raise ValueError(f"instance {instance.name} is declared twice")
        self.instances[instance.name] = instance

    # Lookups
    def pin_bits(self, instance, pins):
        """The bit that each signal pin of the instance is tied to: {pin: (expression, position)}"""
        bits = {}
        for pin, expression in instance.connections.items():
            members = sorted((key for key in pins if key == pin or key.startswith(pin + "[")),
                             key=lambda key: int(BIT_SELECT.match(key).group(2)) if "[" in key else 0,
                             reverse=True)
            if not members:
                raise ValueError(f"{instance.name} connects {pin}, which {instance.master} lacks")
            if not expression.bits:
                continue
            if len(members) != len(expression.bits):
                raise ValueError(f"{instance.name}/{pin} has {len(expression.bits)} bits, "
                                 f"{instance.master} gives it {len(members)}")
            for position, member in enumerate(members):
                bits[member] = (expression, position)
        return bits

    def unused_name(self, stem, taken=()):
        name = stem
        number = 0
        while name in self.names or name in taken:
            number += 1
            name = f"{stem}_{number}"
        return name

    def net_uses(self, key):
        """Every expression bit that names this net, in connections and assigns"""
        uses = []
        for instance in self.instances.values():
            for expression in instance.connections.values():
                uses += [(expression, position) for position, bit in enumerate(expression.bits)
                         if bit.key == key]
        for left, right in self.assigns:
            for expression in (left, right):
                uses += [(expression, position) for position, bit in enumerate(expression.bits)
                         if bit.key == key]
        return uses


def render(bits):
    if len(bits) == 1:
        return bits[0].verilog()
    return "{" + ", ".join(bit.verilog() for bit in bits) + "}"


def parse_site(site):
    if "/" in site:
        instance, pin = site.rsplit("/", 1)
        if not instance or not pin:
            raise ValueError(f"bad site '{site}'")
        return instance, pin
    return None, site


class Plan:
    """Changes to one module's text: expression bits, new wires, new assigns"""

    def __init__(self, module):
        self.module = module
        self.expressions = {}
        self.wires = []
        self.assigns = []

    def set_bit(self, expression, position, bit):
        _, bits = self.expressions.setdefault(id(expression), (expression, list(expression.bits)))
        bits[position] = bit

    def new_wire(self, stem):
        name = self.module.unused_name(stem, self.wires)
        self.wires.append(name)
        return name

    def apply(self):
        module = self.module
        changes = [(expression.start, expression.end, render(bits))
                   for expression, bits in self.expressions.values()]
        if self.wires:
            if module.last_declaration_end is None:
                raise ValueError("the module declares no nets, so no place for a new wire")
            offset = module.last_declaration_end
            changes.append((offset, offset, "".join(f"\n wire {wire};" for wire in self.wires)))
        if self.assigns:
            changes.append((module.endmodule, module.endmodule, "".join(f" {line}\n" for line in self.assigns)))
        pieces = []
        cursor = 0
        for start, end, piece in sorted(changes, key=lambda change: (change[0], change[1])):
            pieces += [module.text[cursor:start], piece]
            cursor = end
        pieces.append(module.text[cursor:])
        return "".join(pieces)


def plant_module(module, site, value, lef_files=None, notes=None):
    """The text of a read module with SITE stuck at VALUE; the module is left as read"""
    if str(value) not in ("0", "1"):
        raise ValueError(f"stuck-at value must be 0 or 1, not '{value}'")
    value = int(value)
    stuck = Bit(None, constant=value)
    plan = Plan(module)
    note = notes.append if notes is not None else (lambda line: None)
    instance_name, pin = parse_site(site.strip())

    if instance_name is not None:
        instance = module.instances.get(instance_name)
        if instance is None:
            raise ValueError(f"no instance {instance_name}")
        pins = cell_pins(lef_files).get(instance.master)
        if pins is None:
            raise ValueError(f"no LEF view of {instance.master}")
        if pin not in pins:
            raise ValueError(f"{instance.master} has no signal pin {pin}")
        direction = pins[pin]
        tied = module.pin_bits(instance, pins).get(pin)

        # Tie this input pin alone
        if direction == "INPUT":
            if tied is None:
                raise ValueError(f"input pin {site} is not connected")
            plan.set_bit(*tied, stuck)
            note(f"{site}: input pin tied to 1'b{value}")

        # Open the output pin and drive its whole net
        elif direction == "OUTPUT":
            if tied is None:
                note(f"{site}: output pin is not connected, so the netlist is unchanged")
                return module.text
            expression, position = tied
            net = expression.bits[position]
            if net.constant is not None:
                raise ValueError(f"output pin {site} is tied to a constant")
            opened = plan.new_wire("fault_open")
            plan.set_bit(expression, position, Bit(opened))
            plan.assigns.append(f"assign {net.verilog()} = 1'b{value};")
            note(f"{site}: output pin moved to {opened}, its net {plain(net.verilog().strip())} "
                 f"driven with 1'b{value}")
        else:
            raise ValueError(f"{site} is an {direction.lower()} pin, which cannot be planted")

    else:
        match = BIT_SELECT.match(pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        if name not in module.ports:
            raise ValueError(f"no port {name}")
        kind, width = module.ports[name]
        if width is None and index is not None:
            raise ValueError(f"port {name} has one bit, not [{index}]")
        if width is not None:
            if index is None:
                raise ValueError(f"port {name} is a bus: name one bit of it")
            if not min(width) <= index <= max(width):
                raise ValueError(f"port {name} has no bit {index}")
        uses = module.net_uses((name, index))

        # Tie every load of the input port
        if kind == "input":
            for expression, position in uses:
                plan.set_bit(expression, position, stuck)
            if uses:
                note(f"{pin}: input port's {len(uses)} loads tied to 1'b{value}")
            else:
                note(f"{pin}: input port has no loads, so the netlist is unchanged")

        # Move the block's uses off the output port and drive the port
        elif kind == "output":
            inner = plan.new_wire("fault_port")
            for expression, position in uses:
                plan.set_bit(expression, position, Bit(inner))
            plan.assigns.append(f"assign {Bit(name, index).verilog()} = 1'b{value};")
            note(f"{pin}: output port driven with 1'b{value}, its {len(uses)} uses in the block "
                 f"moved to {inner}")
        else:
            raise ValueError(f"port {name} is an inout, which cannot be planted")

    return plan.apply()


def plant(text, site, value, lef_files=None, notes=None):
    """Return the netlist text with SITE stuck at VALUE"""
    return plant_module(Module(text), site, value, lef_files, notes)


def main():
    parser = argparse.ArgumentParser(description="Plant one stuck-at fault in a copy of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True, help="'SITE V', SITE as INSTANCE/PIN or a port bit")
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", help="LEF views for the cells' pins (default: the kit's and the SRAM's)")
    args = parser.parse_args()

    words = args.fault.split()
    try:
        if len(words) != 2:
            raise ValueError(f"fault '{args.fault}' is not 'SITE V'")
        notes = []
        text = plant(Path(args.netlist).read_text(), words[0], words[1], args.lef, notes)
    except (ValueError, OSError) as error:
        print(f"plant_fault: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    for line in notes:
        print(f"plant_fault: {line}")
    print(f"plant_fault: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
