"""Scan chains as stitched"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

from . import liberty

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import Def  # noqa: E402


class ChainError(ValueError):
    pass


@dataclass
class Chain:
    index: int
    scan_in: str
    scan_out: str
    cells: list = field(default_factory=list)       # from scan_in to scan_out, lock-up latches included
    flops: list = field(default_factory=list)       # flops only, from scan_in to scan_out
    load_inversion: list = field(default_factory=list)    # per flop: scan_in to its state
    unload_inversion: list = field(default_factory=list)  # per flop: its state to scan_out
    lockups: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.flops)


class Connectivity:
    """Drivers and loads of nets, from a netlist or a DEF"""

    def __init__(self, masters, nets, cells):
        self.masters = masters          # instance -> cell type
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    continue
                cell = cells[instance]
                if pin in cell.outputs:
                    self.driver[net] = (instance, pin)
        self.port_net = {pin: net for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}

    def input_net(self, instance, pin):
        return self.pin_net.get((instance, pin))


def repeater_function(cell):
    """0 for a buffer, 1 for an inverter, None otherwise"""
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions[cell.outputs[0]]
    pin = cell.inputs[0]
    if function == ("var", pin):
        return 0
    if function == ("not", ("var", pin)):
        return 1
    return None


def state_inversion(cell, pin):
    """Whether an output pin of a register shows its state inverted"""
    function = cell.functions[pin]
    names = cell.state["names"]
    if function == ("var", names[0]):
        return 0
    if function == ("var", names[1]) or function == ("not", ("var", names[0])):
        return 1
    raise ChainError(f"{cell.name}/{pin} is not the register's state")


def trace(connectivity, index, test_mode="test_mode"):
    """Walk one chain back from scan_out[index] to scan_in[index]"""
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    net = connectivity.port_net.get(scan_out)
    if net is None:
        raise ChainError(f"{scan_out} is not connected")
    inversion = 0
    cells = []
    gate_seen = False
    while True:
        if net == connectivity.port_net.get(scan_in):
            break
        driver = connectivity.driver.get(net)
        if driver is None:
            raise ChainError(f"chain {index}: net {net} has no driver and is not {scan_in}")
        instance, pin = driver
        cell = connectivity.cells[instance]
        repeater = repeater_function(cell)
        if repeater is not None:
            inversion ^= repeater
            net = connectivity.input_net(instance, cell.inputs[0])
        elif cell.kind == "comb" and not cells and not gate_seen and len(cell.inputs) == 2:
            # The output gate: an AND with test_mode, held high in test
            others = [other for other in cell.inputs
                      if connectivity.input_net(instance, other) != connectivity.port_net.get(test_mode)
                      and not driven_by_port(connectivity, connectivity.input_net(instance, other), test_mode)]
            if len(others) != 1:
                raise ChainError(f"chain {index}: {instance} before {scan_out} does not take test_mode")
            values = {other: 1 for other in cell.inputs}
            if liberty.evaluate(cell.functions[cell.outputs[0]], values) != 1 or liberty.evaluate(
                    cell.functions[cell.outputs[0]], {**values, others[0]: 0}) != 0:
                raise ChainError(f"chain {index}: {instance} is not an AND gate")
            gate_seen = True
            net = connectivity.input_net(instance, others[0])
        elif cell.kind == "ff":
            scan_pin = cell.scan.get("test_scan_in")
            if not scan_pin:
                raise ChainError(f"chain {index}: {instance} ({cell.name}) has no scan input")
            cells.append((instance, "flop", inversion ^ state_inversion(cell, pin)))
            inversion = 0
            net = connectivity.input_net(instance, scan_pin)
        elif cell.kind == "latch":
            cells.append((instance, "latch", inversion ^ state_inversion(cell, pin)))
            inversion = 0
            net = connectivity.input_net(instance, "D" if "D" in cell.inputs else cell.inputs[0])
        else:
            raise ChainError(f"chain {index}: {instance} ({cell.name}) is neither a register nor a buffer")
        if net is None:
            raise ChainError(f"chain {index}: {instance} has an open input")
        if len(cells) > 100000:
            raise ChainError(f"chain {index}: loop")
    if not gate_seen:
        raise ChainError(f"chain {index}: {scan_out} has no AND gate with {test_mode}")
    cells.reverse()
    chain = Chain(index, scan_in, scan_out)
    chain.cells = [instance for instance, _, _ in cells]
    chain.flops = [instance for instance, kind, _ in cells if kind == "flop"]
    chain.lockups = [instance for instance, kind, _ in cells if kind == "latch"]
    chain.load_inversion, chain.unload_inversion = stage_parities(cells, inversion)
    return chain


def stage_parities(cells, head):
    """Inversion from scan_in to each flop's state after the load, and from
    each flop's state to scan_out over the unload. cells holds (instance,
    kind, inversion from its state to the next stage), head the inversion
    from scan_in to the first stage."""
    load, unload = [], []
    running = head
    for position, (_, kind, out_inversion) in enumerate(cells):
        if kind == "flop":
            load.append(running)
            total = 0
            for _, _, later in cells[position:]:
                total ^= later
            unload.append(total)
        running ^= out_inversion
    return load, unload


def driven_by_port(connectivity, net, port):
    """Whether net is the port seen through buffers"""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net == connectivity.port_net.get(port):
            return True
        driver = connectivity.driver.get(net)
        if driver is None:
            return False
        cell = connectivity.cells[driver[0]]
        if repeater_function(cell) != 0:
            return False
        net = connectivity.input_net(driver[0], cell.inputs[0])
    return False


def from_model(model):
    nets = {}
    for name, instance in model.netlist.instances.items():
        for pin, net in instance.pins.items():
            if not net.startswith("1'b"):
                nets.setdefault(net, []).append((name, pin))
    for port in model.netlist.inputs:
        nets.setdefault(port, []).append(("PIN", port))
    for port in model.netlist.outputs:
        nets.setdefault(model.resolve(port), []).append(("PIN", port))
    masters = {name: instance.master for name, instance in model.netlist.instances.items()}
    return Connectivity(masters, nets, model.cells)


def from_def(path, library):
    """Connectivity of a DEF's components and nets, without the escapes of
    their names"""
    layout = Def(path)

    def plain(name):
        return name.replace("\\", "")

    masters = {plain(name): component["master"] for name, component in layout.components.items()}
    nets = {plain(net): [(plain(instance), plain(pin)) for instance, pin in connections]
            for net, connections in layout.nets.items()}
    used = {}
    for name, master in masters.items():
        if master in library.index:
            used[name] = library.cell(master)
    for pins in nets.values():
        for instance, _ in pins:
            if instance != "PIN" and instance not in used:
                raise ChainError(f"{path}: {instance} has no Liberty cell")
    return Connectivity(masters, nets, used)


def trace_all(connectivity, count):
    return [trace(connectivity, index) for index in range(count)]


def compare(netlist_chains, database_chains):
    """Differences between the chains read from the netlist and from the database"""
    problems = []
    for mine, theirs in zip(netlist_chains, database_chains):
        if mine.cells != theirs.cells:
            first = next((position for position, (a, b) in enumerate(zip(mine.cells, theirs.cells)) if a != b),
                         min(len(mine.cells), len(theirs.cells)))
            problems.append(f"chain {mine.index}: the netlist has {len(mine.cells)} cells and the database "
                            f"{len(theirs.cells)}; first difference at position {first}")
        elif (mine.load_inversion, mine.unload_inversion) != (theirs.load_inversion, theirs.unload_inversion):
            problems.append(f"chain {mine.index}: inversions differ between the netlist and the database")
    if len(netlist_chains) != len(database_chains):
        problems.append("the netlist and the database hold different numbers of chains")
    return problems
