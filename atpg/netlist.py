"""Flat gate netlist reader"""

import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(ValueError):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)      # pin bit -> net, or "1'b0" / "1'b1"


@dataclass
class Netlist:
    module: str
    inputs: list = field(default_factory=list)     # port bits in declaration order
    outputs: list = field(default_factory=list)
    instances: dict = field(default_factory=dict)
    aliases: dict = field(default_factory=dict)    # net -> net it is assigned from


def plain(name):
    """A name without the Verilog escape"""
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])+);", re.S)
DECLARATION = re.compile(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+\s|\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-F_]+)$")


def expand(name, high, low):
    if not high:
        return [name]
    high, low = int(high), int(low)
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_concatenation(text):
    """Bits of a connection, most significant first"""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"cannot read the concatenation {text[:60]}")
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", text[1:-1]):
            parts += split_concatenation(part)
        return parts
    constant = CONSTANT.match(text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, 2 if base == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    return [plain(text)]


def read(path, widths):
    """Read a flat module. widths gives each master's bus pins as
    {master: {pin: [bit names, least significant first]}}."""
    text = strip_comments(Path(path).read_text())
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise NetlistError(f"{path}: no module header")
    body_end = text.find("endmodule", header.end())
    if body_end < 0 or len(re.findall(r"\bmodule\b", text)) != 1:
        raise NetlistError(f"{path}: expected exactly one module")
    netlist = Netlist(header.group(1))
    for found in STATEMENT.finditer(text[header.end():body_end]):
        statement = found.group(1).strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                bits = expand(plain(name), high, low)
                if kind == "input":
                    netlist.inputs += bits
                elif kind == "output":
                    netlist.outputs += bits
            continue
        if statement.startswith("assign"):
            left, _, right = statement[6:].partition("=")
            left_bits, right_bits = split_concatenation(left), split_concatenation(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of unequal widths: {statement[:80]}")
            for target, source in zip(left_bits, right_bits):
                netlist.aliases[target] = source
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"cannot read the statement '{statement[:80]}'")
        master, name = plain(instance.group(1)), plain(instance.group(2))
        pins = {}
        bus = widths.get(master, {})
        for pin, connection in CONNECTION.findall(instance.group(3)):
            if not connection.strip():
                continue
            bits = split_concatenation(connection)
            if pin in bus:
                names = bus[pin]
                if len(bits) != len(names):
                    raise NetlistError(f"{name}: {pin} takes {len(names)} bits, connected to {len(bits)}")
                for bit, net in zip(reversed(names), bits):
                    pins[bit] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            else:
                raise NetlistError(f"{name}: {len(bits)} bits on the single pin {pin}")
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = Instance(name, master, pins)
    return netlist


def bus_widths(pin_names):
    """Group pin bits such as din0[3] by bus: {bus: [bits, least significant first]}"""
    buses = {}
    for pin in pin_names:
        found = re.match(r"(\w+)\[(\d+)\]$", pin)
        if found:
            buses.setdefault(found.group(1), []).append((int(found.group(2)), pin))
    return {bus: [pin for _, pin in sorted(bits)] for bus, bits in buses.items()}
