"""Tester cycles of a pattern file, and faults graded over them"""

from dataclasses import dataclass, field

import numpy as np

from .chains import repeater_function
from .engine import Pins

RESETS = ("rst_n", "ref_rst_n")
X = 2
CODES = np.full(256, 255, dtype=np.uint8)
CODES[ord("0")], CODES[ord("1")], CODES[ord("X")] = 0, 1, X


def codes(text):
    values = CODES[np.frombuffer(text.encode(), dtype=np.uint8)]
    if (values == 255).any():
        raise ValueError(f"'{text[:20]}...' holds a character other than 0, 1 and X")
    return values


@dataclass
class Segment:
    start: int
    kind: str                # flush, load, capture, reset or unload
    number: int = None       # the pattern loaded, captured or reset
    shown: int = None        # the pattern whose response the segment compares


@dataclass
class Cycles:
    """The cycles of the flush and the patterns as the tester applies them.
    Cycle k drives inputs[k], compares expected[k] where it is not X at the
    end of the cycle, and ends with a clock edge where edge[k] is set."""
    inputs: list
    outputs: list
    values: np.ndarray       # cycles x inputs, 0, 1 or X
    expected: np.ndarray     # cycles x outputs, 0, 1 or X
    edge: np.ndarray
    segments: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.edge)

    def segment(self, cycle):
        starts = [segment.start for segment in self.segments]
        return self.segments[int(np.searchsorted(starts, cycle, side="right")) - 1]

    def pattern_of(self, cycle):
        """The pattern whose unload or strobe cycle is, or None in the flush"""
        return self.segment(cycle).shown


def tester_cycles(pattern_set, inputs, first=1, last=None, flush=True):
    """The flush (where asked) and patterns first to last in tester order.

    The last pattern is unloaded while the next one in the file is loaded,
    as on the tester, or with scan_in low after the file's last pattern.
    """
    chains = pattern_set.chains
    longest = max(chain.length for chain in chains)
    patterns = pattern_set.patterns
    last = len(patterns) if last is None else last
    if last and not 1 <= first <= last <= len(patterns):
        raise ValueError(f"patterns {first} to {last} asked for, the file has 1 to {len(patterns)}")
    if not last and not flush:
        raise ValueError("no flush and no pattern asked for")
    outputs = list(pattern_set.outputs)
    outputs += [chain.scan_out for chain in chains if chain.scan_out not in outputs]
    column = {port: index for index, port in enumerate(inputs)}
    out_column = {port: index for index, port in enumerate(outputs)}
    for port in list(pattern_set.inputs) + list(pattern_set.hold) + ["scan_en"] + [c.scan_in for c in chains]:
        if port not in column:
            raise ValueError(f"the pattern file drives {port}, which the netlist does not have")

    # Hold ports at their value in shift, forced ports low, the rest unknown
    rest = np.full(len(inputs), X, dtype=np.uint8)
    rest[[column[port] for port in pattern_set.inputs]] = 0
    for port, value in pattern_set.hold.items():
        rest[column[port]] = value
    rest[column["scan_en"]] = 1
    scan_in = [column[chain.scan_in] for chain in chains]
    scan_out = [out_column[chain.scan_out] for chain in chains]
    forced = [column[port] for port in pattern_set.inputs]
    resets = [column[port] for port in RESETS if port in column]

    blocks = []
    segments = []
    cycle = 0

    def add(values, expected, edge, segment):
        nonlocal cycle
        segment.start = cycle
        segments.append(segment)
        blocks.append((values, expected, edge))
        cycle += len(edge)

    def shift(count, loads, unloads):
        values = np.tile(rest, (count, 1))
        expected = np.full((count, len(outputs)), X, dtype=np.uint8)
        for chain, text in enumerate(loads):
            values[count - len(text):, scan_in[chain]] = codes(text)
            values[:count - len(text), scan_in[chain]] = 0
        for chain, text in enumerate(unloads or []):
            expected[:len(text), scan_out[chain]] = codes(text)
        return values, expected

    # Flush
    if flush:
        values = np.tile(rest, (pattern_set.flush.cycles, 1))
        expected = np.full((pattern_set.flush.cycles, len(outputs)), X, dtype=np.uint8)
        for chain in range(len(chains)):
            values[:, scan_in[chain]] = codes(pattern_set.flush.scan_in[chain])
            expected[:, scan_out[chain]] = codes(pattern_set.flush.scan_out[chain])
        add(values, expected, np.ones(pattern_set.flush.cycles, dtype=np.uint8), Segment(0, "flush"))

    # Each load unloads the pattern before it
    previous = None
    edge_first = 1
    for number in list(range(first, last + 1)) + [last + 1] if last else []:
        pattern = patterns[number - 1] if number <= len(patterns) else None
        loads = pattern.load if pattern else ["0" * longest] * len(chains)
        values, expected = shift(longest, loads, previous.unload if previous else None)
        edge = np.ones(longest, dtype=np.uint8)
        edge[0] = edge_first
        if number > last:
            add(values, expected, edge, Segment(0, "unload", None, previous.number))
            break
        add(values, expected, edge, Segment(0, "load", number, previous.number if previous else None))

        # Capture, or the reset pulse with the clock stopped
        if pattern.kind == "capture":
            values = rest.copy()[None, :]
            values[0, column["scan_en"]] = 0
            values[0, forced] = codes(pattern.force)
            expected = np.full((1, len(outputs)), X, dtype=np.uint8)
            expected[0, [out_column[port] for port in pattern_set.outputs]] = codes(pattern.strobe)
            add(values, expected, np.ones(1, dtype=np.uint8), Segment(0, "capture", number, number))
            edge_first = 1
        else:
            kept = blocks[-1][0][-1]
            values = np.tile(kept, (3, 1))
            values[2, resets] = 0
            add(values, np.full((3, len(outputs)), X, dtype=np.uint8), np.array([1, 0, 0], dtype=np.uint8),
                Segment(0, "reset", number, None))
            edge_first = 0
        previous = pattern

    values = np.concatenate([block[0] for block in blocks])
    expected = np.concatenate([block[1] for block in blocks])
    starts = np.concatenate([block[2] for block in blocks])

    # Give each cycle the edge that starts the next
    edge = np.ones(len(starts), dtype=np.uint8)
    edge[:-1] = starts[1:]
    return Cycles(list(inputs), outputs, values, expected, edge, segments)


def engine_inputs(model, cycles):
    """Input rails of every cycle, the clocks giving the edge that ends it"""
    values = cycles.values.copy()
    for clock in model.clock_ports:
        if clock in cycles.inputs:
            values[:, cycles.inputs.index(clock)] = cycles.edge
    nodes = np.array([model.inputs[port] for port in cycles.inputs], dtype=np.int32)
    return nodes, (values != 0).astype(np.uint8), (values != 1).astype(np.uint8)


def chain_pins(model, chains, cycles, cuts):
    """Pins of seq_sim for faults each of which holds low the scan enables
    of the flops in its entry of cuts. An entry of None pins nothing."""
    place = {}
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            place[flop] = (chain.index, position, chain.length - 1 - position)
    states = len(model.registers)
    chain_of = np.full(states, -1, dtype=np.int32)
    position = np.zeros(states, dtype=np.int32)
    distance = np.zeros(states, dtype=np.int32)
    for index, register in enumerate(model.registers):
        if register.name in place:
            chain_of[index], position[index], distance[index] = place[register.name]

    # Pin each chain from its last cut on
    cut = np.zeros((len(cuts), len(chains)), dtype=np.int32)
    for fault, flops in enumerate(cuts):
        if flops is None:
            cut[fault, :] = np.iinfo(np.int32).max
            continue
        for flop in flops:
            chain, at, _ = place[flop]
            cut[fault, chain] = max(cut[fault, chain], at)
    chain_obs = np.array([cycles.outputs.index(chain.scan_out) for chain in chains], dtype=np.int32)

    # Mark the cycles whose edge shifts: scan_en high and no reset
    column = {port: index for index, port in enumerate(cycles.inputs)}
    shifting = (cycles.edge == 1) & (cycles.values[:, column["scan_en"]] == 1)
    for port in RESETS:
        if port in column:
            shifting &= cycles.values[:, column[port]] == 1
    shift_end = np.arange(cycles.count, dtype=np.int32)
    for cycle in range(cycles.count - 2, -1, -1):
        if shifting[cycle]:
            shift_end[cycle] = shift_end[cycle + 1]

    # Find the last compare that a pin taken in each cycle can rely on
    compared = (cycles.expected[:, chain_obs] != X).any(axis=1)
    last = np.maximum.accumulate(np.where(compared, np.arange(cycles.count), -1))
    reach = np.minimum(shift_end, np.arange(cycles.count) + int(distance.max(initial=0)))
    settled = np.where(last[reach] >= 0, last[reach], reach).astype(np.int32)
    return Pins(chain_of, position, distance, chain_obs, cut, shift_end, settled)


def simulate(engine, model, cycles, faults, pins=None):
    """First detecting cycle of each fault over the cycles, from an unknown
    start, or -1. Raises where the good machine disagrees with a value the
    file expects."""
    nodes, high, low = engine_inputs(model, cycles)
    state_src = [register.state for register in model.registers]
    state_next = [register.next for register in model.registers]
    observe = [model.outputs[port] for port in cycles.outputs]
    mask = (cycles.expected != X).astype(np.uint8)
    starts, fault_nodes, values = model.fault_arrays(faults)
    first, _, good_high, good_low = engine.seq_sim(nodes, high, low, state_src, state_next, observe, starts,
                                                   fault_nodes, values, obs_mask=mask, pins=pins)
    good = np.where((good_high == 1) & (good_low == 1), X, good_high)
    wrong = (mask == 1) & (good != X) & (good != cycles.expected)
    if wrong.any():
        cycle, output = (int(value) for value in np.argwhere(wrong)[0])
        segment = cycles.segment(cycle)
        raise ValueError(f"the good machine gives {good[cycle, output]} at {cycles.outputs[output]} in cycle "
                         f"{cycle - segment.start} of the {segment.kind} of pattern {segment.number}, the file "
                         f"{cycles.expected[cycle, output]}")
    unknown = int(((mask == 1) & (good == X)).sum())
    return first, unknown


def check_pins(engine, model, chains, cycles, pins, limit):
    """Hold every pin of the first limit cycles against the compare it
    relies on: the good value of a chain register must reach scan_out
    unchanged, as the chains' order and inversions say. Returns the pins
    checked."""
    count = min(limit, cycles.count)
    flops = np.nonzero(pins.chain >= 0)[0]
    nodes, high, low = engine_inputs(model, cycles)
    state_src = [register.state for register in model.registers]
    state_next = [register.next for register in model.registers]
    observe = [model.outputs[port] for port in cycles.outputs] + [state_src[index] for index in flops]
    mask = np.zeros((count, len(observe)), dtype=np.uint8)
    empty = np.zeros(1, dtype=np.int32)
    _, _, good_high, good_low = engine.seq_sim(nodes, high[:count], low[:count], state_src, state_next, observe,
                                               empty, empty[:0], empty[:0].astype(np.uint8), obs_mask=mask)
    inversion = {}
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            inversion[flop] = chain.unload_inversion[position]
    checked = 0
    for column, index in enumerate(flops, len(cycles.outputs)):
        chain = int(pins.chain[index])
        cycle = np.arange(count)
        reach = cycle + int(pins.distance[index])
        usable = reach <= np.minimum(pins.shift_end[:count], count - 1)
        cycle, reach = cycle[usable], reach[usable]
        wanted = cycles.expected[reach, pins.chain_obs[chain]]
        held = np.where(good_high[cycle, column] & good_low[cycle, column], X, good_high[cycle, column])
        used = (wanted != X) & (held != X)
        shown = held[used] ^ inversion[model.registers[index].name]
        if (shown != wanted[used]).any():
            at = int(cycle[used][np.nonzero(shown != wanted[used])[0][0]])
            raise ValueError(f"{model.registers[index].name} holds a value in cycle {at} that scan_out does not "
                             "show, so the chains' order or inversions are wrong")
        checked += int(used.sum())
    return checked


def held_scan_enables(model, fault):
    """The flops whose scan enable a fault holds low, where that is all it
    does: a stuck-at 0 on a scan flop's SCE pin, or a fault on the scan
    enable's buffer tree whose every load is such a pin. None otherwise."""
    site = model.sites[fault.site]
    value = fault.value
    pending = []
    if not site.instance:
        if site.direction != "input":
            return None
        pending.append((site.name, value))
    else:
        cell = model.cells[site.instance]
        pins = model.netlist.instances[site.instance].pins
        if cell.kind == "ff" and site.role == "scan_enable":
            return {site.instance} if value == 0 else None
        inversion = repeater_function(cell)
        if inversion is None:
            return None
        net = pins.get(cell.outputs[0])
        if net is None:
            return None
        pending.append((net, value ^ inversion if site.direction == "input" else value))
    held = set()
    seen = set()
    while pending:
        net, value = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if model.is_output_net(net):
            return None
        for load, pin in model.loads.get(net, []):
            cell = model.cells[load]
            inversion = repeater_function(cell)
            if cell.kind == "ff" and model.pin_role(cell, pin) == "scan_enable" and value == 0:
                held.add(load)
            elif inversion is not None:
                following = model.netlist.instances[load].pins.get(cell.outputs[0])
                if following is not None:
                    pending.append((following, value ^ inversion))
            else:
                return None
    return held or None
