"""Capture model of a scan netlist"""

import itertools
import re
from collections import Counter, defaultdict
from dataclasses import dataclass

import numpy as np

from . import liberty, netlist as netlist_reader

CONST0, CONST1, SOURCE, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(11)
OP_NAMES = ["CONST0", "CONST1", "SOURCE", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR"]


class ModelError(ValueError):
    pass


@dataclass
class Site:
    """A cell pin or a port bit, with the model nodes that carry it"""
    name: str
    instance: str            # "" for a port
    pin: str
    direction: str           # input or output, seen from the cell or the block
    unit: str
    nodes: tuple = ()        # one node, or (level, edge) on a clock net
    clock: bool = False
    role: str = ""           # the pin's part in the cell: data, clock, scan_enable, scan_in, clear, preset, gate


@dataclass
class Fault:
    site: int
    value: int
    injections: tuple        # ((node, value), ...); empty where the pin drives nothing
    representative: int = -1


@dataclass
class Register:
    name: str
    master: str
    kind: str                # ff, latch or clock_gate
    state: int               # source node holding the loaded or previous value
    next: int                # node of the value after the cycle
    unit: str
    clock_root: str = ""
    gates: tuple = ()        # clock gates between the root and the register


class Builder:
    def __init__(self):
        self.op = []
        self.fanin = []
        self.constants = {}

    def add(self, op, fanins=()):
        for node in fanins:
            if node >= len(self.op) or node < 0:
                raise ModelError("internal: fanin out of order")
        self.op.append(op)
        self.fanin.append(tuple(fanins))
        return len(self.op) - 1

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.add(CONST1 if value else CONST0)
        return self.constants[value]

    def compile(self, expression, env):
        kind = expression[0]
        if kind == "const":
            return self.constant(expression[1])
        if kind == "var":
            if expression[1] not in env:
                raise ModelError(f"internal: no node for {expression[1]}")
            return env[expression[1]]
        terms = [self.compile(term, env) for term in expression[1:]]
        if kind == "not":
            return self.add(NOT, terms)
        return self.add({"and": AND, "or": OR, "xor": XOR}[kind], terms)

    def select(self, condition, when_true, when_false):
        return self.add(OR, (self.add(AND, (condition, when_true)),
                             self.add(AND, (self.add(NOT, (condition,)), when_false))))


# Units of the hierarchy

LANE_UNITS = [("u_flow_update", "flow update"), ("u_tree", "tree"), ("u_grant_stage", "grant stage"),
              ("u_param_ram", "SRAM wrappers"), ("u_state_ram", "SRAM wrappers"), ("refresh", "refresh"),
              ("u_clock_gate", "@clocking and reset")]
TOP_UNITS = [("u_decoder", "decoder"), ("u_cell_timer", "cell timer"), ("u_rtc", "real-time counter"),
             ("u_core_reset", "clocking and reset"), ("u_ref_reset", "clocking and reset"),
             ("scan_", "scan"), ("clk_", "clocking and reset")]
# The memory self-test's modules and glue, in the lanes and at the top
MBIST_PARTS = (".u_mbist_", ".u_collar.", ".u_comparator.")
PORT_UNITS = {"clk": "clocking and reset", "ref_clk": "clocking and reset", "rst_n": "clocking and reset",
              "ref_rst_n": "clocking and reset", "scan_en": "scan", "test_mode": "scan", "scan_in": "scan",
              "scan_out": "scan"}


def unit_of_name(name):
    """The unit that an instance name gives, or None"""
    lane = re.match(r"u_lane\[(\d+)\]\.(\w+)", name)
    if lane:
        if ".u_test_points." in name:
            return f"lane {lane.group(1)} test points"
        if any(part in name for part in MBIST_PARTS):
            return f"lane {lane.group(1)} MBIST"
        for prefix, unit in LANE_UNITS:
            if lane.group(2).startswith(prefix):
                return unit[1:] if unit.startswith("@") else f"lane {lane.group(1)} {unit}"
        return None
    if any(part in name for part in MBIST_PARTS):
        return "MBIST control"
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix):
            return unit
    return None


def is_mbist_unit(unit):
    return unit is not None and (unit == "MBIST control" or unit.endswith(" MBIST"))


def unit_of_port(bit):
    name = bit.split("[")[0]
    if name in PORT_UNITS:
        return PORT_UNITS[name]
    return None


class Model:
    """The capture model: one rising edge on every clock, as a combinational
    network of sources (inputs, register states, unknowns) and observations"""

    def __init__(self, netlist_path, library, clocks=("clk", "ref_clk"), spares=None, in_use=()):
        """in_use names the instances that a metal-only fix connects. The spares
        among them are ordinary cells."""
        self.library = library
        self.spare_pattern = re.compile(spares) if spares else None
        widths = {}
        self.netlist = None
        text_masters = set(re.findall(r"^\s*(\\?\w+)\s+\S+\s*\(", open(netlist_path).read(), re.M))
        for master in sorted(text_masters):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master in library.index:
                try:
                    cell = library.cell(master)
                except liberty.LibertyError as error:
                    raise ModelError(f"cell {master}: {error}") from error
                widths[master] = netlist_reader.bus_widths(cell.inputs + cell.outputs)
        self.netlist = netlist_reader.read(netlist_path, widths)
        self.clock_ports = list(clocks)
        self.cells = {}
        for name, instance in self.netlist.instances.items():
            try:
                self.cells[name] = library.cell(instance.master)
            except liberty.LibertyError as error:
                raise ModelError(f"instance {name}: {error}") from error
        self.spares = set()
        self.spares_in_use = set()
        if self.spare_pattern:
            self.spares = {name for name in self.netlist.instances if self.spare_pattern.search(name)}
            if not self.spares:
                raise ModelError(f"no instance matches the spare pattern '{spares}'")
        if in_use:
            absent = sorted(name for name in in_use if name not in self.netlist.instances)
            if absent:
                raise ModelError(f"{absent[0]}, which the fix connects, is not in the netlist")
            self.spares_in_use = self.spares & set(in_use)
            self.spares -= self.spares_in_use
        self.build()

    # Connectivity

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.netlist.inputs:
            self.driver[port] = ("", port)
        for name, instance in self.netlist.instances.items():
            cell = self.cells[name]
            for pin, net in instance.pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise ModelError(f"instance {name}: {cell.name} has no pin {pin}")
                net = self.resolve(net)
                instance.pins[pin] = net
                if pin in cell.outputs:
                    if net.startswith("1'b"):
                        raise ModelError(f"instance {name}: output {pin} tied to a constant")
                    if net in self.driver:
                        raise ModelError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            for pin in cell.inputs:
                if pin not in instance.pins:
                    raise ModelError(f"instance {name}: input {pin} is not connected")
        for net in self.loads:
            if not net.startswith("1'b") and net not in self.driver:
                raise ModelError(f"net {net} has loads and no driver")
        for port in self.netlist.outputs:
            net = self.resolve(port)
            if not net.startswith("1'b") and net not in self.driver:
                raise ModelError(f"output {port} has no driver")
        self.check_spares()

    def check_spares(self):
        """Spare cells are read by spare cells alone, and a spare flop by none"""

        # Take a spare tie cell as in use when it holds a pin of a spare in use
        for name in sorted(self.spares) if self.spares_in_use else []:
            cell = self.cells[name]
            nets = [self.netlist.instances[name].pins.get(pin) for pin in cell.outputs]
            loads = {load for net in nets if net is not None for load, _ in self.loads.get(net, [])}
            if not cell.inputs and loads & self.spares_in_use:
                self.spares.discard(name)
                self.spares_in_use.add(name)

        for name in sorted(self.spares):
            cell = self.cells[name]
            for pin in cell.outputs:
                net = self.netlist.instances[name].pins.get(pin)
                if net is None:
                    continue
                if self.is_output_net(net):
                    raise ModelError(f"spare {name}: {pin} drives an output port")
                for load, load_pin in self.loads.get(net, []):
                    if load not in self.spares or cell.kind == "ff":
                        raise ModelError(f"spare {name}: {pin} drives {load}/{load_pin}")

    # Clock nets

    def trace_clocks(self):
        """Every net that carries a clock, with its root and inversions, and
        the clock gates on its way"""
        self.clock_nets = {}
        pending = []
        for port in self.clock_ports:
            if port not in self.netlist.inputs:
                raise ModelError(f"no clock input {port}")
            self.clock_nets[port] = (port, 0, ())
            pending.append(port)
        while pending:
            net = pending.pop()
            root, inverted, gates = self.clock_nets[net]
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                instance = self.netlist.instances[name]
                outputs = [(out, instance.pins.get(out)) for out in cell.outputs]
                following = None
                if cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    function = cell.functions[cell.outputs[0]]
                    if function == ("var", pin):
                        following = (outputs[0][1], inverted)
                    elif function == ("not", ("var", pin)):
                        following = (outputs[0][1], 1 - inverted)
                if following is None and cell.kind == "clock_gate" and pin == cell.state["clock"]:
                    if inverted:
                        raise ModelError(f"clock gate {name} takes an inverted clock")
                    following = (outputs[0][1], inverted)
                    gate = name
                else:
                    gate = None
                if following is not None:
                    out = following[0]
                    if out is None:
                        continue
                    if out in self.clock_nets:
                        raise ModelError(f"clock net {out} is reached twice")
                    self.clock_nets[out] = (root, following[1], gates + ((gate,) if gate else ()))
                    pending.append(out)
                elif cell.kind == "ff" and pin == cell.state["clock"]:
                    if inverted:
                        raise ModelError(f"flop {name} is clocked on the falling edge")
                elif cell.kind == "latch" and pin in cell.clock_pins:
                    if liberty.evaluate(cell.state["enable"], {pin: inverted}) != 1:
                        raise ModelError(f"latch {name} is not open while its clock is low")
                elif cell.kind == "macro":
                    pass
                else:
                    raise ModelError(f"clock net {net} reaches {name}/{pin}, which is not a clock pin")

    # Construction

    def build(self):
        self.connect()
        self.trace_clocks()
        builder = Builder()
        self.builder = builder
        net_node = {}           # data net -> node
        clock_node = {}         # clock net -> (level, edge)
        self.sites = []
        self.site_index = {}
        self.registers = []
        self.inputs = {}        # input port bit -> source node (edge source for a clock)
        self.outputs = {}       # output port bit -> observation node
        self.unknowns = []      # sources that are always unknown (macro outputs)
        self.macro_pins = []    # (instance, pin, node) of macro inputs
        pin_node = {}
        self._ff_nodes = {}

        def add_site(name, instance, pin, direction, nodes, clock=False, role="data"):
            self.site_index[name] = len(self.sites)
            self.sites.append(Site(name, instance, pin, direction, "", tuple(nodes), clock, role))

        # Inputs
        for port in self.netlist.inputs:
            if port in self.clock_ports:
                level = builder.add(CONST0)
                edge = builder.add(SOURCE)
                clock_node[port] = (level, edge)
                self.inputs[port] = edge
                add_site(port, "", "", "input", (level, edge), clock=True, role="clock")
            else:
                node = builder.add(SOURCE)
                net_node[port] = node
                self.inputs[port] = node
                add_site(port, "", "", "input", (node,))

        def net_value(net):
            if net == "1'b0" or net == "1'b1":
                return builder.constant(int(net[-1]))
            return net_node[net]

        def input_pin(name, pin):
            key = (name, pin)
            if key not in pin_node:
                net = self.netlist.instances[name].pins[pin]
                cell = self.cells[name]
                role = self.pin_role(cell, pin)
                if net in self.clock_nets:
                    level, edge = clock_node[net]
                    nodes = (builder.add(BUF, (level,)), builder.add(BUF, (edge,)))
                    add_site(f"{name}/{pin}", name, pin, "input", nodes, clock=True, role=role)
                else:
                    nodes = (builder.add(BUF, (net_value(net),)),)
                    add_site(f"{name}/{pin}", name, pin, "input", nodes, role=role)
                pin_node[key] = nodes
            return pin_node[key]

        def output_pin(name, pin, node, edge=None):
            net = self.netlist.instances[name].pins.get(pin)
            if net is None or not self.loads.get(net) and not self.is_output_net(net):
                add_site(f"{name}/{pin}", name, pin, "output", ())
                return
            if edge is None:
                net_node[net] = node
                add_site(f"{name}/{pin}", name, pin, "output", (node,))
            else:
                clock_node[net] = (node, edge)
                add_site(f"{name}/{pin}", name, pin, "output", (node, edge), clock=True, role="clock")

        # Cells whose outputs the frame computes, in order of their inputs
        def frame_inputs(name):
            cell = self.cells[name]
            if cell.kind == "macro":
                return []
            if cell.kind == "ff":
                used = liberty.variables(cell.state["clear"]) | liberty.variables(cell.state["preset"])
                return [pin for pin in cell.inputs if pin in used]
            return list(cell.inputs)

        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in sorted(self.netlist.instances):
            instance = self.netlist.instances[name]
            needed = {instance.pins[pin] for pin in frame_inputs(name)}
            needed = {net for net in needed if not net.startswith("1'b") and net not in self.netlist.inputs}
            waiting[name] = len(needed)
            for net in needed:
                users[net].append(name)
            if not needed:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin in self.cells[name].outputs:
                net = self.netlist.instances[name].pins.get(pin)
                for user in users.pop(net, []) if net else []:
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count > 0)
            raise ModelError(f"combinational loop through {len(stuck)} cells, such as {', '.join(stuck[:5])}")
        self.order = order

        deferred = []
        for name in order:
            cell = self.cells[name]
            kind = cell.kind
            if kind == "macro":
                for pin in cell.outputs:
                    node = builder.add(SOURCE)
                    self.unknowns.append(node)
                    output_pin(name, pin, node)
                deferred.append(name)
            elif kind == "tie":
                for pin in cell.outputs:
                    node = builder.add(CONST1 if cell.functions[pin][1] else CONST0)
                    output_pin(name, pin, node)
            elif kind == "comb":
                env = {pin: input_pin(name, pin)[0] for pin in cell.inputs}
                clocked = [pin for pin in cell.inputs if self.netlist.instances[name].pins[pin] in self.clock_nets]
                if clocked:
                    pin = clocked[0]
                    level, edge = input_pin(name, pin)
                    function = cell.functions[cell.outputs[0]]
                    node = builder.add(NOT if function[0] == "not" else BUF, (level,))
                    output_pin(name, cell.outputs[0], node, builder.add(BUF, (edge,)))
                    continue
                for pin in cell.outputs:
                    node = builder.compile(cell.functions[pin], env)
                    if builder.op[node] == SOURCE or node in env.values() or node in builder.constants.values():
                        node = builder.add(BUF, (node,))
                    output_pin(name, pin, node)
            elif kind == "ff" and name in self.spares:
                # A spare flop never captures and nothing reads it, so it
                # stays off the registers and its pins reach no observation
                for pin in cell.inputs:
                    input_pin(name, pin)
                for pin in cell.outputs:
                    output_pin(name, pin, None)
            elif kind == "ff":
                state = builder.add(SOURCE)
                env = {pin: input_pin(name, pin)[0] for pin in frame_inputs(name)}
                clear = builder.compile(cell.state["clear"], env)
                preset = builder.compile(cell.state["preset"], env)
                held = builder.add(AND, (builder.add(NOT, (clear,)), builder.add(OR, (preset, state))))
                names = cell.state["names"]
                env.update({names[0]: held, names[1]: builder.add(NOT, (held,))})
                for pin in cell.outputs:
                    node = builder.compile(cell.functions[pin], env)
                    if node in env.values() or builder.op[node] == SOURCE:
                        node = builder.add(BUF, (node,))
                    output_pin(name, pin, node)
                self.registers.append(Register(name, cell.name, "ff", state, -1, ""))
                self._ff_nodes[name] = (state, clear, preset, held)
                deferred.append(name)
            elif kind == "latch":
                (clock_pin,) = cell.clock_pins
                env = {}
                for pin in cell.inputs:
                    nodes = input_pin(name, pin)
                    env[pin] = nodes[0]
                previous = builder.add(SOURCE)
                enable = builder.compile(cell.state["enable"], env)
                value = builder.select(enable, builder.compile(cell.state["data"], env), previous)
                names = cell.state["names"]
                env.update({names[0]: value, names[1]: builder.add(NOT, (value,))})
                for pin in cell.outputs:
                    node = builder.compile(cell.functions[pin], env)
                    if node in env.values():
                        node = builder.add(BUF, (node,))
                    output_pin(name, pin, node)
                self.registers.append(Register(name, cell.name, "latch", previous, value, ""))
            elif kind == "clock_gate":
                clock_pin = cell.state["clock"]
                level, edge = input_pin(name, clock_pin)
                env = {pin: input_pin(name, pin)[0] for pin in cell.inputs if pin != clock_pin}
                previous = builder.add(SOURCE)
                open_now = builder.add(NOT, (level,))
                node_value = builder.select(open_now, builder.compile(cell.state["data"], env), previous)
                self.registers.append(Register(name, cell.name, "clock_gate", previous, node_value, ""))
                out = cell.outputs[0]
                function = cell.functions[out]
                inner = {cell.state["node"]: node_value}
                gated_level = builder.compile(liberty.substitute(function, {clock_pin: ("var", "@level")}),
                                              {**inner, "@level": level})
                when_high = builder.compile(liberty.substitute(function, {clock_pin: 1}), inner)
                when_low = builder.compile(liberty.substitute(function, {clock_pin: 0}), inner)
                gated_edge = builder.add(AND, (edge, when_high, builder.add(NOT, (when_low,))))
                output_pin(name, out, builder.add(BUF, (gated_level,)), gated_edge)
            else:
                raise ModelError(f"instance {name}: cell kind {kind}")

        # Register captures and macro inputs, once every net exists
        registers = {register.name: register for register in self.registers}
        for name in deferred:
            cell = self.cells[name]
            if cell.kind == "macro":
                for pin in cell.inputs:
                    for node in input_pin(name, pin):
                        self.macro_pins.append((name, pin, node))
                continue
            state, clear, preset, held = self._ff_nodes[name]
            env = {pin: input_pin(name, pin)[0] for pin in cell.inputs}
            names = cell.state["names"]
            env.update({names[0]: held, names[1]: builder.add(NOT, (held,))})
            clock = input_pin(name, cell.state["clock"])
            if len(clock) != 2:
                raise ModelError(f"ff {name} takes no clock from {', '.join(self.clock_ports)}")
            _, edge = clock
            following = builder.compile(cell.state["next"], env)
            captured = builder.select(edge, following, held)
            captured = builder.add(AND, (builder.add(NOT, (clear,)), builder.add(OR, (preset, captured))))
            registers[name].next = captured
        del self._ff_nodes

        # Outputs
        for port in self.netlist.outputs:
            net = self.resolve(port)
            source = net_value(net)
            node = builder.add(BUF, (source,))
            self.outputs[port] = node
            add_site(port, "", "", "output", (node,))

        # Clock roots and gates of each register
        for register in self.registers:
            cell = self.cells[register.name]
            pins = self.netlist.instances[register.name].pins
            clock = pins[cell.state["clock"]] if register.kind != "latch" else pins[next(iter(cell.clock_pins))]
            if clock not in self.clock_nets:
                raise ModelError(f"{register.kind} {register.name} takes no clock from {', '.join(self.clock_ports)}")
            register.clock_root, _, register.gates = self.clock_nets[clock]

        self.op = np.array(builder.op, dtype=np.uint8)
        lengths = np.array([len(fanins) for fanins in builder.fanin], dtype=np.int64)
        self.start = np.zeros(len(builder.op) + 1, dtype=np.int32)
        self.start[1:] = np.cumsum(lengths)
        self.fanin = np.array([node for fanins in builder.fanin for node in fanins], dtype=np.int32)
        self.fanin_lists = builder.fanin
        del self.builder
        self.assign_units()
        self.make_faults()

    def pin_role(self, cell, pin):
        if pin in cell.clock_pins:
            return "clock"
        if cell.scan.get("test_scan_enable") == pin:
            return "scan_enable"
        if cell.scan.get("test_scan_in") == pin:
            return "scan_in"
        if cell.kind == "ff":
            if pin in liberty.variables(cell.state["clear"]):
                return "clear"
            if pin in liberty.variables(cell.state["preset"]):
                return "preset"
        if cell.kind == "clock_gate":
            return "gate"
        return "data"

    def is_output_net(self, net):
        return any(self.resolve(port) == net for port in self.netlist.outputs)

    # Units

    def assign_units(self):
        """Named instances take the unit of their name. Other cells take the
        unit most of their loads have, from the outputs back, spare cells not
        counted; clock and reset buffers belong to clocking and reset."""
        unit = {name: "spare cells" for name in self.spares}
        for name in self.netlist.instances:
            if name in unit:
                continue
            found = unit_of_name(name)
            if found:
                unit[name] = found
        for net in self.clock_nets:
            driver = self.driver.get(net)
            if driver and driver[0] and driver[0] not in unit:
                unit[driver[0]] = "clocking and reset"
        port_unit = {}
        for port in self.netlist.inputs + self.netlist.outputs:
            port_unit[port] = unit_of_port(port)
        for port in self.netlist.outputs:
            if port_unit[port] is None:
                base = port.split("[")[0]
                bit = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
                if base == "grant_valid":
                    port_unit[port] = f"lane {bit} grant stage"
                elif base == "grant_flow":
                    port_unit[port] = f"lane {bit // 8} grant stage"
                else:
                    port_unit[port] = "decoder"
        output_loads = defaultdict(list)
        for port in self.netlist.outputs:
            output_loads[self.resolve(port)].append(port_unit[port])

        # Cells fed by the memory self-test. Only these join its units by their
        # loads, so that the logic in front of its glue and collars stays in
        # the unit that it served before the self-test was inserted.
        fed = set()
        for name in self.order:
            if name in unit:
                continue
            for pin in self.cells[name].inputs:
                driver = self.driver.get(self.netlist.instances[name].pins[pin])
                if driver and driver[0] and (driver[0] in fed or is_mbist_unit(unit.get(driver[0]))):
                    fed.add(name)
                    break

        # Reset trees: cells all of whose loads are clear or preset pins or reset-tree cells
        for name in reversed(self.order):
            if name in unit:
                continue
            cell = self.cells[name]
            votes = Counter()
            for pin in cell.outputs:
                net = self.netlist.instances[name].pins.get(pin)
                if not net:
                    continue
                for load, load_pin in self.loads.get(net, []):
                    load_cell = self.cells[load]
                    role = self.pin_role(load_cell, load_pin)
                    if role in ("clear", "preset") and load_cell.kind == "ff":
                        votes["@reset"] += 1
                    elif load in unit and load not in self.spares and (name in fed or not is_mbist_unit(unit[load])):
                        votes[unit[load]] += 1
                for port_owner in output_loads.get(net, []):
                    votes[port_owner] += 1
            if not votes:
                continue
            if set(votes) == {"@reset"} or set(votes) == {"@reset", "clocking and reset"}:
                unit[name] = "clocking and reset"
                continue
            votes.pop("@reset", None)
            best = max(votes.values())
            unit[name] = sorted(owner for owner, count in votes.items() if count == best)[0]
        # Cells that drive nothing take the unit of their inputs' drivers
        for name in self.order:
            if name in unit:
                continue
            votes = Counter()
            for pin in self.cells[name].inputs:
                net = self.netlist.instances[name].pins[pin]
                driver = self.driver.get(net)
                if driver and driver[0] in unit:
                    votes[unit[driver[0]]] += 1
                elif driver and not driver[0]:
                    votes[port_unit.get(net) or "decoder"] += 1
            unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else "decoder"
        # Input ports take the unit most of their loads have
        for port in self.netlist.inputs:
            if port_unit[port] is None:
                votes = Counter(unit[load] for load, _ in self.loads.get(port, []))
                port_unit[port] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] \
                    if votes else "decoder"
        self.instance_unit = unit
        for site in self.sites:
            site.unit = unit[site.instance] if site.instance else port_unit[site.name]
        for register in self.registers:
            register.unit = unit[register.name]

    # Faults

    def make_faults(self):
        self.faults = []
        for index, site in enumerate(self.sites):
            for value in (0, 1):
                if not site.nodes:
                    injections = ()
                elif site.clock:
                    injections = ((site.nodes[0], value), (site.nodes[1], 0))
                else:
                    injections = ((site.nodes[0], value),)
                self.faults.append(Fault(index, value, injections))
        self.collapse()

    def collapse(self):
        """Equivalent faults: inside a combinational cell by its truth table,
        and across a net with one load"""
        parent = list(range(len(self.faults)))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        def fault_id(site_name, value):
            return 2 * self.site_index[site_name] + value

        # Nets with exactly one load
        for net, loads in self.loads.items():
            if net.startswith("1'b") or len(loads) != 1 or self.is_output_net(net):
                continue
            driver = self.driver.get(net)
            if driver is None:
                continue
            driver_site = driver[1] if not driver[0] else f"{driver[0]}/{driver[1]}"
            load_site = f"{loads[0][0]}/{loads[0][1]}"
            for value in (0, 1):
                join(fault_id(driver_site, value), fault_id(load_site, value))

        # Inside combinational cells
        tables = {}
        for name, cell in self.cells.items():
            if cell.kind != "comb" or len(cell.inputs) > 8:
                continue
            if cell.name not in tables:
                tables[cell.name] = self.cell_fault_classes(cell)
            for group in tables[cell.name]:
                members = [fault_id(f"{name}/{pin}", value) for pin, value in group]
                for member in members[1:]:
                    join(members[0], member)
        for index, fault in enumerate(self.faults):
            fault.representative = find(index)

    @staticmethod
    def cell_fault_classes(cell):
        pins = cell.inputs
        rows = list(itertools.product((0, 1), repeat=len(pins)))
        signatures = defaultdict(list)
        for pin in pins + cell.outputs:
            for value in (0, 1):
                signature = []
                for row in rows:
                    values = dict(zip(pins, row))
                    if pin in pins:
                        values[pin] = value
                    for out in cell.outputs:
                        if out == pin:
                            signature.append(value)
                        else:
                            signature.append(liberty.evaluate(cell.functions[out], values))
                signatures[tuple(signature)].append((pin, value))
        return [group for group in signatures.values() if len(group) > 1]

    # Views for the engine

    @property
    def size(self):
        return len(self.op)

    def fault_arrays(self, indices):
        starts = [0]
        nodes, values = [], []
        for index in indices:
            for node, value in self.faults[index].injections:
                nodes.append(node)
                values.append(value)
            starts.append(len(nodes))
        return (np.array(starts, dtype=np.int32), np.array(nodes, dtype=np.int32),
                np.array(values, dtype=np.uint8))

    def fanouts(self):
        if not hasattr(self, "_fanouts"):
            lists = [[] for _ in range(self.size)]
            for node, fanins in enumerate(self.fanin_lists):
                for source in fanins:
                    lists[source].append(node)
            self._fanouts = lists
        return self._fanouts
