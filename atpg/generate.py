"""Stuck-at pattern generation for a scan netlist"""

import argparse
import hashlib
import json
import multiprocessing
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "atpg"

from atpg import chains as chain_reader  # noqa: E402
from atpg import engine, liberty, patterns, sat, sequence  # noqa: E402
from atpg.model import Model, ModelError  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import spare_connections  # noqa: E402

ALL = np.uint64(0xFFFFFFFFFFFFFFFF)
CHAINS = 8
HELD = {"test_mode": 1, "rst_n": 1, "ref_rst_n": 1}
CONTROLS = ("clk", "ref_clk", "scan_en", "test_mode", "rst_n", "ref_rst_n")

# Classes, in the order they are settled
CAPTURE, CHAIN, POSSIBLE = "detected by capture", "detected by the chain test", "possibly detected"
SHIFT = "detected in shift"
UNUSED, TIED, REDUNDANT = "unused", "tied", "redundant"
UNTESTABLE, ABORTED, NOT_DETECTED = "ATPG-untestable", "aborted", "not detected"
STRUCTURAL = (UNUSED, TIED, REDUNDANT)
DETECTED = (CAPTURE, CHAIN, SHIFT)
CLASS_ORDER = [CAPTURE, CHAIN, SHIFT, POSSIBLE, UNUSED, TIED, REDUNDANT, UNTESTABLE, ABORTED, NOT_DETECTED]


def say(message):
    print(f"atpg: {message}", flush=True)


SOLVER_BATCH = 32
RETRY_FACTOR = 50

# Solver runs go to worker processes forked from the generator, which
# share its model
WORKER = None


def solve(job):
    name, index = job
    return WORKER.target(name, index)


def classify(index):
    return WORKER.classify(index)


class Generator:
    def __init__(self, args):
        self.args = args
        self.rng = np.random.Generator(np.random.PCG64(args.seed))
        self.started = time.time()

    def elapsed(self):
        return f"{time.time() - self.started:.1f} s"

    # Reading

    def read(self):
        args = self.args
        say(f"reading the Liberty of {len(args.liberty)} files, macros {', '.join(args.macro)}")
        self.library = liberty.Library(args.liberty, macros=args.macro)
        say(f"reading {args.netlist}")
        in_use = ()
        if args.spare_connections:
            try:
                in_use = set(spare_connections.read(args.spare_connections).pins)
            except spare_connections.ListError as error:
                raise ModelError(str(error)) from error
        self.model = Model(args.netlist, self.library, spares=args.spares, in_use=in_use)
        model = self.model
        if model.spares:
            say(f"{len(model.spares)} spare cells, none of them read and the flops among them never clocked")
        if args.spare_connections:
            say(f"{len(model.spares_in_use)} spares in use by {args.spare_connections}, taken as ordinary cells: "
                f"{', '.join(sorted(model.spares_in_use)) or 'none'}")
        say(f"{len(model.netlist.instances)} instances, {model.size} model nodes, "
            f"{sum(1 for r in model.registers if r.kind == 'ff')} flops, "
            f"{sum(1 for r in model.registers if r.kind == 'latch')} latches, "
            f"{sum(1 for r in model.registers if r.kind == 'clock_gate')} clock gates, "
            f"{len(model.unknowns)} macro outputs ({self.elapsed()})")
        physical = sorted({cell.name for cell in model.cells.values()
                           if any(word in cell.name for word in ("__tap", "__fill", "__decap", "__diode"))})
        if physical:
            raise ModelError(f"the netlist holds physical-only cells ({', '.join(physical[:4])})")

    def check_chains(self):
        """Chains of the netlist, held against the database's connectivity"""
        model = self.model
        self.chains = chain_reader.trace_all(chain_reader.from_model(model), CHAINS)
        for chain in self.chains:
            say(f"chain {chain.index}: {chain.length} flops"
                + (f", lock-up latch {', '.join(chain.lockups)}" if chain.lockups else "")
                + (f", {sum(chain.load_inversion)} inverted" if any(chain.load_inversion) else ""))
        say(f"tracing the chains in {self.args.database}")
        stitched = chain_reader.trace_all(chain_reader.from_def(self.args.database, self.library), CHAINS)
        problems = chain_reader.compare(self.chains, stitched)
        on_chain = Counter(flop for chain in self.chains for flop in chain.flops)
        flops = {register.name for register in model.registers if register.kind == "ff"}
        twice = sorted(flop for flop, count in on_chain.items() if count > 1)
        missing = sorted(flops - set(on_chain))
        if twice:
            problems.append(f"{len(twice)} flops on two chains, such as {twice[0]}")
        if missing:
            problems.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
        latches = {register.name for register in model.registers if register.kind == "latch"}
        stray = sorted(latches - {latch for chain in self.chains for latch in chain.lockups})
        if stray:
            problems.append(f"latches off the chains: {', '.join(stray)}")
        if problems:
            for problem in problems:
                say(f"  {problem}")
            raise ModelError("the chains do not match the database")
        say(f"the chains match the database: lengths {', '.join(str(chain.length) for chain in self.chains)}")

    # Frames

    def setup(self):
        model = self.model
        inputs = model.inputs
        self.flops = [register for register in model.registers if register.kind == "ff"]
        self.flop_index = {register.name: index for index, register in enumerate(self.flops)}
        self.others = [register for register in model.registers if register.kind != "ff"]
        self.forced = [port for port in model.netlist.inputs if port.split("[")[0] not in CONTROLS]
        self.strobed = list(model.netlist.outputs)
        unknown = list(model.unknowns) + [register.state for register in self.others]

        capture_fixed = {inputs["test_mode"]: 1, inputs["scan_en"]: 0, inputs["rst_n"]: 1,
                         inputs["ref_rst_n"]: 1, inputs["clk"]: 1, inputs["ref_clk"]: 1}
        reset_fixed = {inputs["test_mode"]: 1, inputs["scan_en"]: 1, inputs["rst_n"]: 0,
                       inputs["ref_rst_n"]: 0, inputs["clk"]: 0, inputs["ref_clk"]: 0}
        reset_fixed.update({inputs[port]: 0 for port in self.forced})
        self.flop_next = np.array([register.next for register in self.flops], dtype=np.int32)
        self.output_nodes = np.array([model.outputs[port] for port in self.strobed], dtype=np.int32)
        self.capture_observe = np.concatenate([self.output_nodes, self.flop_next])
        self.capture_fixed = capture_fixed
        self.reset_fixed = reset_fixed
        self.unknown = unknown
        self.free_capture = [inputs[port] for port in self.forced] + [register.state for register in self.flops]
        self.free_reset = [register.state for register in self.flops]

        observe = set(self.capture_observe.tolist())
        macro_pins = {node for _, _, node in model.macro_pins}
        self.setups = {
            "capture": sat.Setup(model, capture_fixed, unknown, observe),
            "sram": sat.Setup(model, capture_fixed, [register.state for register in self.others],
                              observe | macro_pins),
            "resets": sat.Setup(model, {node: value for node, value in capture_fixed.items()
                                        if node not in (inputs["rst_n"], inputs["ref_rst_n"], inputs["clk"],
                                                        inputs["ref_clk"])}, unknown, observe),
            "test_mode": sat.Setup(model, {node: value for node, value in capture_fixed.items()
                                           if node != inputs["test_mode"]}, unknown, observe),
            "scan_en": sat.Setup(model, {node: value for node, value in capture_fixed.items()
                                         if node != inputs["scan_en"]}, unknown, observe),
            "free": sat.Setup(model, {}, [], observe | macro_pins),
        }
        self.engine = engine.Model(model.op, model.start, model.fanin, threads=self.args.threads)

    def sources(self, fixed, free_values, words):
        """Source arrays for words*64 patterns: fixed values, free sources
        from free_values (node -> uint64 array of words), every other source unknown"""
        size = self.model.size
        high = np.full((words, size), ALL, dtype=np.uint64)
        low = np.full((words, size), ALL, dtype=np.uint64)
        for node, value in fixed.items():
            high[:, node] = ALL if value else 0
            low[:, node] = 0 if value else ALL
        for node, bits in free_values.items():
            high[:, node] = bits
            low[:, node] = ~bits
        return high, low

    def random_words(self, count, words):
        return self.rng.integers(0, 2 ** 64, size=(count, words), dtype=np.uint64, endpoint=False)

    # Faults

    def fault_lists(self):
        model = self.model
        self.representatives = sorted({fault.representative for fault in model.faults})
        self.classes = {}
        self.causes = {}
        self.first_pattern = {}
        say(f"faults: {len(model.faults)} uncollapsed, {len(self.representatives)} after equivalence collapsing")

        # Unused: a pin that drives nothing, or whose cone reaches no observation or macro pin
        reaches = np.zeros(model.size, dtype=bool)
        observed = set(self.capture_observe.tolist()) | {node for _, _, node in model.macro_pins}
        for register in self.others:
            observed.add(register.next)
        fanouts = model.fanouts()
        for node in range(model.size - 1, -1, -1):
            if node in observed or any(reaches[load] for load in fanouts[node]):
                reaches[node] = True
        # Tied: a node constant with every source unknown
        high, low = self.sources({}, {}, 1)
        good_high, good_low = self.engine.good_sim(high, low)
        constant = {}
        known = good_high[0] != good_low[0]
        for node in np.nonzero(known)[0]:
            constant[int(node)] = 1 if good_high[0][node] == ALL else 0
        for index in self.representatives:
            fault = model.faults[index]
            if not fault.injections or not any(reaches[node] for node, _ in fault.injections):
                self.classes[index] = UNUSED
            elif all(constant.get(node) == value for node, value in fault.injections):
                self.classes[index] = TIED
        self.pending = [index for index in self.representatives if index not in self.classes]
        say(f"{sum(1 for c in self.classes.values() if c == UNUSED)} unused and "
            f"{sum(1 for c in self.classes.values() if c == TIED)} tied (collapsed); "
            f"{len(self.pending)} to test")

    # Chain test

    def flush_sequence(self):
        # Alternating values fill the chains, and a single one follows them out
        longest = max(chain.length for chain in self.chains) + 4
        alternating = ("0011" * (longest // 4 + 1))[:longest]
        return alternating + "1" + "0" * longest

    def chain_test(self):
        model = self.model
        inputs = model.inputs
        sequence = self.flush_sequence()
        cycles = len(sequence)
        pi_ports = list(model.netlist.inputs)
        pi_nodes = np.array([inputs[port] for port in pi_ports], dtype=np.int32)
        values = np.zeros((cycles, len(pi_ports)), dtype=np.uint8)
        shift = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ref_rst_n": 1, "clk": 1, "ref_clk": 1}
        for column, port in enumerate(pi_ports):
            if port in shift:
                values[:, column] = shift[port]
            elif port.startswith("scan_in["):
                values[:, column] = np.array([int(bit) for bit in sequence], dtype=np.uint8)
        self.flush_in = ["".join(str(int(bit)) for bit in values[:, pi_ports.index(f"scan_in[{c}]")])
                         for c in range(CHAINS)]
        state_src = np.array([register.state for register in model.registers], dtype=np.int32)
        state_next = np.array([register.next for register in model.registers], dtype=np.int32)
        observe = np.array([model.outputs[f"scan_out[{c}]"] for c in range(CHAINS)], dtype=np.int32)
        targets = self.shift_candidates(pi_ports, observe)
        starts, nodes, fault_values = model.fault_arrays(targets)
        say(f"chain test: {cycles} shift cycles, {len(targets)} faults in groups of 63 ({self.elapsed()})")
        first, possible, good_high, good_low = self.engine.seq_sim(
            pi_nodes, values, 1 - values, state_src, state_next, observe, starts, nodes, fault_values)
        self.flush_out = []
        for c in range(CHAINS):
            text = []
            for cycle in range(cycles):
                high, low = good_high[cycle][c], good_low[cycle][c]
                text.append("X" if high and low else "1" if high else "0")
            self.flush_out.append("".join(text))
        detected = 0
        self.flush_possible = set()
        for index, cycle, maybe in zip(targets, first, possible):
            if cycle >= 0:
                self.classes[index] = CHAIN
                detected += 1
            elif maybe:
                self.flush_possible.add(index)

        # A fault that leaves its own register holding its start value shows
        # X at scan_out. Detected from both start values of that register,
        # with every other state unknown, it is detected from any start.
        register_index = {register.name: position for position, register in enumerate(model.registers)}
        split = sorted(index for index in self.flush_possible
                       if model.sites[model.faults[index].site].instance in register_index)
        both = set(split)
        for value in (0, 1):
            starts, nodes, fault_values = model.fault_arrays(split)
            init_state = np.array([register_index[model.sites[model.faults[index].site].instance]
                                   for index in split], dtype=np.int32)
            init_value = np.full(len(split), value, dtype=np.uint8)
            first, _, _, _ = self.engine.seq_sim(pi_nodes, values, 1 - values, state_src, state_next, observe,
                                                 starts, nodes, fault_values, init_state, init_value)
            both &= {index for index, cycle in zip(split, first) if cycle >= 0}
        for index in both:
            self.classes[index] = CHAIN
            self.flush_possible.discard(index)
        detected += len(both)
        self.flush_split = len(both)
        say(f"chain test: {len(both)} of {len(split)} faults that hold their own register X are detected "
            f"from both of its start values ({self.elapsed()})")
        self.pending = [index for index in self.pending if index not in self.classes]
        say(f"chain test: {detected} detected, {len(self.flush_possible)} possibly; {len(self.pending)} left "
            f"({self.elapsed()})")

    def reachable(self, fixed, observe, links=()):
        """Which faults can reach an observed node under fixed source values.
        A node that is constant with every other source unknown stays
        constant under a fault elsewhere, so an effect passes a gate only
        where no other input holds its controlling value. A fault that
        changes a constant node is kept where any path leads from it to a
        node that can reach an observation. links are (state, next) pairs
        that carry an effect into the next cycle."""
        model = self.model
        high, low = self.sources(fixed, {}, 1)
        good_high, good_low = self.engine.good_sim(high, low)
        known = good_high[0] != good_low[0]
        value = good_high[0] == ALL
        controlling = {5: 0, 6: 0, 7: 1, 8: 1}
        sensitive = np.zeros(model.size, dtype=bool)

        def spread(nodes):
            pending = list(nodes)
            for node in pending:
                sensitive[node] = True
            while pending:
                node = pending.pop()
                fanins = model.fanin_lists[node]
                control = controlling.get(int(model.op[node]))
                for position, source in enumerate(fanins):
                    if sensitive[source]:
                        continue
                    if control is not None and any(known[other] and int(value[other]) == control
                                                   for number, other in enumerate(fanins) if number != position):
                        continue
                    sensitive[source] = True
                    pending.append(source)

        spread(int(node) for node in observe)
        changed = True
        while changed:
            changed = False
            for state, following in links:
                if sensitive[state] and not sensitive[following]:
                    spread([following])
                    changed = True
        reaches = sensitive.copy()
        fanouts = model.fanouts()
        for node in range(model.size - 1, -1, -1):
            if not reaches[node] and any(reaches[load] for load in fanouts[node]):
                reaches[node] = True

        def possible(index):
            for node, stuck in model.faults[index].injections:
                if known[node]:
                    if int(value[node]) != stuck and reaches[node]:
                        return True
                elif sensitive[node]:
                    return True
            return False
        return possible

    def shift_candidates(self, pi_ports, observe):
        """Faults that can reach scan_out in shift"""
        model = self.model
        inputs = model.inputs
        fixed = {inputs[port]: 0 for port in pi_ports if not port.startswith("scan_in[")}
        fixed.update({inputs[port]: 1 for port in ("scan_en", "test_mode", "rst_n", "ref_rst_n", "clk", "ref_clk")})
        links = [(register.state, register.next) for register in model.registers]
        possible = self.reachable(fixed, observe, links)
        candidates = [index for index in self.pending if possible(index)]
        say(f"chain test: {len(candidates)} of {len(self.pending)} faults can reach scan_out in shift")
        return candidates

    # Capture patterns

    def simulate(self, kind, free, targets, words, count=None):
        """Good and fault simulation of words*64 patterns. free maps free
        source nodes to uint64 arrays. Returns (first detecting lane per
        target or -1, possibly detecting flag, good values)."""
        fixed = self.capture_fixed if kind == "capture" else self.reset_fixed
        high, low = self.sources(fixed, free, words)
        good_high, good_low = self.engine.good_sim(high, low)
        if kind == "capture":
            observe = self.capture_observe
        else:
            observe = self.flop_next
        valid = np.full((words, len(observe)), ALL, dtype=np.uint64)
        if count is not None:
            for word in range(words):
                lanes = min(max(count - 64 * word, 0), 64)
                valid[word, :] = ALL if lanes == 64 else np.uint64((1 << lanes) - 1)
        if not targets:
            return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=bool), (good_high, good_low)
        starts, nodes, values = self.model.fault_arrays(targets)
        detected, possible = self.engine.fault_sim(good_high, good_low, starts, nodes, values, observe, valid)
        first = np.full(len(targets), -1, dtype=np.int64)
        for word in range(words):
            bits = detected[:, word]
            hit = (bits != 0) & (first < 0)
            if hit.any():
                lowest = bits[hit] & (~bits[hit] + np.uint64(1))
                lanes = np.log2(lowest.astype(np.float64)).astype(np.int64)
                first[hit] = word * 64 + lanes
        maybe = (possible != 0).any(axis=1)
        return first, maybe, (good_high, good_low)

    def add_patterns(self, kind, free, lanes):
        """Keep the patterns in the given lanes: their free source values"""
        nodes = self.free_capture if kind == "capture" else self.free_reset
        for lane in lanes:
            word, bit = divmod(int(lane), 64)
            values = np.array([(int(free[node][word]) >> bit) & 1 for node in nodes], dtype=np.uint8)
            self.patterns.append((kind, values))

    def keep_detecting(self, kind, free, targets, first):
        """Keep the lanes that first detect some target, in lane order, and
        class those targets as detected by them. Returns the faults and
        the patterns kept."""
        new = {index: int(lane) for index, lane in zip(targets, first) if lane >= 0}
        kept = sorted(set(new.values()))
        base = len(self.patterns)
        position = {lane: base + number for number, lane in enumerate(kept)}
        self.add_patterns(kind, free, kept)
        for index, lane in new.items():
            self.classes[index] = CAPTURE
            self.first_pattern[index] = position[lane]
        self.pending = [index for index in self.pending if index not in self.classes]
        return len(new), len(kept)

    def random_patterns(self):
        self.patterns = []
        words = self.args.words
        for round_number in range(self.args.random_rounds):
            if not self.pending:
                break
            free = dict(zip(self.free_capture, self.random_words(len(self.free_capture), words)))
            before = len(self.pending)
            first, _, _ = self.simulate("capture", free, self.pending, words)
            detected, kept = self.keep_detecting("capture", free, self.pending, first)
            say(f"random round {round_number + 1}: {detected} detected by {kept} of {words * 64} patterns, "
                f"{len(self.pending)} left ({self.elapsed()})")
            if detected < self.args.random_stop * before:
                break

    def reset_patterns(self):
        """Reset pulses between load and unload, clocks stopped: all ones,
        all zeros and random loads"""
        nodes = self.free_reset
        words = self.random_words(len(nodes), 1)
        # Lane 0 loads all ones, lane 1 all zeros, the others at random
        pattern_bits = (words[:, 0] & ~np.uint64(3)) | np.uint64(1)
        free = {node: np.array([bits], dtype=np.uint64) for node, bits in zip(nodes, pattern_bits)}
        first, _, _ = self.simulate("reset", free, self.pending, 1)
        detected, kept = self.keep_detecting("reset", free, self.pending, first)
        say(f"reset patterns: {detected} detected by {kept} patterns, {len(self.pending)} left ({self.elapsed()})")

    def pattern_words(self, selected):
        """Free source arrays holding the given patterns, 64 to a word"""
        kinds = {self.patterns[number][0] for number in selected}
        assert len(kinds) == 1
        kind = kinds.pop()
        nodes = self.free_capture if kind == "capture" else self.free_reset
        words = (len(selected) + 63) // 64
        bits = np.zeros((len(nodes), words), dtype=np.uint64)
        for position, number in enumerate(selected):
            word, lane = divmod(position, 64)
            values = self.patterns[number][1].astype(np.uint64)
            bits[:, word] |= values << np.uint64(lane)
        return kind, dict(zip(nodes, bits)), words

    def solver_patterns(self):
        """Target each fault left on its cone. A pattern found is filled at
        random and simulated against every fault left before the next target."""
        self.proved = {}
        possible = self.reachable(self.capture_fixed, self.capture_observe)
        targets = []
        for index in self.pending:
            if possible(index):
                targets.append(index)
            else:
                self.proved[index] = "blocked"
        say(f"solver: {len(self.proved)} faults cannot reach an observed node under the capture set-up")
        aborted = 0
        found = 0
        count = 0
        position = 0
        with self.workers() as pool:
            while position < len(targets):
                # Solve ahead in parallel and simulate the batch's patterns
                # in the lanes of one word. A pattern is used only if no
                # earlier used pattern has detected its fault, as in a serial
                # run.
                batch = []
                while position < len(targets) and len(batch) < SOLVER_BATCH:
                    if targets[position] not in self.classes:
                        batch.append(targets[position])
                    position += 1
                results = pool.map(solve, [("capture", index) for index in batch])
                count += len(batch)
                used, missed = self.settle(batch, results)
                found += used
                aborted += missed
                if count // 500 != (count - len(batch)) // 500:
                    say(f"solver: {count} of {len(targets)} targeted, {found} patterns, "
                        f"{len(self.proved)} untestable, {aborted} aborted ({self.elapsed()})")
        # Aborted faults get a second try with a larger budget
        retry = sorted(index for index, name in self.classes.items() if name == ABORTED)
        if retry:
            for index in retry:
                del self.classes[index]
            results = [sat.target(self.setups["capture"], self.model.faults[index].injections,
                                  RETRY_FACTOR * self.args.conflicts) for index in retry]
            used, aborted = self.settle(retry, results)
            found += used
            say(f"solver: {len(retry)} aborted faults tried again with {RETRY_FACTOR} times the budget, "
                f"{aborted} still aborted")
        self.pending = [index for index in self.pending if index not in self.classes]
        say(f"solver: {found} patterns, {len(self.proved)} proved untestable in capture, {aborted} aborted "
            f"({self.elapsed()})")

    def settle(self, targets, results):
        """Take the solver's results of targets in order: an aborted fault,
        a fault proved untestable in capture, or a pattern. Returns the
        patterns kept and the faults aborted."""
        found = []
        aborted = 0
        for index, (result, assignment) in zip(targets, results):
            if result == sat.ABORTED:
                self.classes[index] = ABORTED
                aborted += 1
            elif result == sat.UNTESTABLE:
                self.proved[index] = "capture"
            else:
                found.append((index, self.fill(assignment)))
        return self.use_solver_patterns(found), aborted

    def workers(self):
        global WORKER
        WORKER = self
        return multiprocessing.get_context("fork").Pool(self.args.jobs)

    def target(self, name, index):
        return sat.target(self.setups[name], self.model.faults[index].injections, self.args.conflicts)

    def fill(self, assignment):
        """A solver pattern with its open sources filled at random"""
        values = self.rng.integers(0, 2, size=len(self.free_capture), dtype=np.uint8)
        for position, node in enumerate(self.free_capture):
            if node in assignment:
                values[position] = assignment[node]
        return values

    def use_solver_patterns(self, found):
        """Simulate solver patterns, one to a lane, against every fault left,
        and keep each one whose own fault no earlier kept pattern detects.
        Returns the number kept."""
        if not found:
            return 0
        free = {}
        for position, node in enumerate(self.free_capture):
            word = np.uint64(0)
            for lane, (_, values) in enumerate(found):
                word |= np.uint64(int(values[position])) << np.uint64(lane)
            free[node] = np.array([word], dtype=np.uint64)
        rest = [other for other in self.pending if other not in self.classes and other not in self.proved]
        starts, nodes, fault_values = self.model.fault_arrays(rest)
        high, low = self.sources(self.capture_fixed, free, 1)
        good_high, good_low = self.engine.good_sim(high, low)
        valid = np.full((1, len(self.capture_observe)), ALL, dtype=np.uint64)
        detected, _ = self.engine.fault_sim(good_high, good_low, starts, nodes, fault_values,
                                            self.capture_observe, valid)
        lanes = {other: int(bits) for other, bits in zip(rest, detected[:, 0]) if bits}
        used = 0
        for lane, (index, values) in enumerate(found):
            if index in self.classes:
                continue
            if not lanes.get(index, 0) >> lane & 1:
                raise RuntimeError(f"the solver's pattern for fault {self.describe(index)} does not detect it "
                                   "in fault simulation")
            number = len(self.patterns)
            self.patterns.append(("capture", values))
            used += 1
            bit = 1 << lane
            for other, bits in lanes.items():
                if bits & bit and other not in self.classes:
                    self.classes[other] = CAPTURE
                    self.first_pattern[other] = number
        return used

    def classify(self, index):
        """Redundant with every constraint of the test set-up removed, or
        else the first constraint whose removal makes the fault testable"""
        names = ("free", "sram", "resets", "test_mode", "scan_en")
        if not self.analyses["free"](index):
            result = sat.UNTESTABLE
        else:
            result, _ = self.target("free", index)
        if result == sat.UNTESTABLE:
            return REDUNDANT, ""
        if result == sat.ABORTED:
            result, _ = sat.target(self.setups["free"], self.model.faults[index].injections,
                                   RETRY_FACTOR * self.args.conflicts)
            if result == sat.UNTESTABLE:
                return REDUNDANT, ""
            if result == sat.ABORTED:
                return ABORTED, ""
        labels = {"sram": "SRAM", "resets": "held resets", "test_mode": "test_mode",
                  "scan_en": "scan_en low in capture"}
        for name in names[1:]:
            if self.analyses[name](index) and self.target(name, index)[0] == sat.DETECTED:
                return UNTESTABLE, labels[name]
        return UNTESTABLE, "test set-up"

    def classify_untestable(self):
        """Each fault proved untestable in capture: redundant with every
        constraint of the test set-up removed, or else the constraint that
        holds it"""
        counts = Counter()
        names = ("free", "sram", "resets", "test_mode", "scan_en")
        self.analyses = {name: self.reachable(self.setups[name].fixed, sorted(self.setups[name].observe))
                         for name in names}
        proved = sorted(self.proved)
        with self.workers() as pool:
            for number, (index, (name, cause)) in enumerate(zip(proved, pool.imap(classify, proved, chunksize=16))):
                self.classes[index] = name
                if cause:
                    self.causes[index] = cause
                counts[cause or name] += 1
                if (number + 1) % 2000 == 0:
                    say(f"untestable: {number + 1} of {len(proved)} classified ({self.elapsed()})")
        say("untestable in capture: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
            + f" ({self.elapsed()})")

    def compact(self):
        """Reverse-order fault simulation: a pattern that detects nothing that
        a later one has not is dropped"""
        detected = sorted(index for index, name in self.classes.items() if name == CAPTURE)
        remaining = set(detected)
        keep = set()
        order = list(range(len(self.patterns)))[::-1]
        position = 0
        while position < len(order) and remaining:
            kind = self.patterns[order[position]][0]
            block = []
            while position < len(order) and len(block) < 64 and self.patterns[order[position]][0] == kind:
                block.append(order[position])
                position += 1
            _, free, words = self.pattern_words(block)
            targets = sorted(remaining)
            first, _, _ = self.simulate(kind, free, targets, words, len(block))
            for index, lane in zip(targets, first):
                if lane >= 0:
                    keep.add(block[lane])
                    remaining.discard(index)
        if remaining:
            raise RuntimeError(f"{len(remaining)} detected faults lost in compaction")
        before = len(self.patterns)
        self.patterns = [self.patterns[number] for number in sorted(keep)]
        say(f"compaction: {before} patterns to {len(self.patterns)} ({self.elapsed()})")

    def final_simulation(self):
        """Fault simulation of the final set, which the classes and the
        expected responses come from"""
        targets = [index for index in self.representatives
                   if self.classes.get(index) not in STRUCTURAL + (CHAIN,)]
        detected_before = {index for index in targets if self.classes.get(index) == CAPTURE}
        first_pattern = {}
        possible = set()
        self.responses = []
        numbers = list(range(len(self.patterns)))
        position = 0
        while position < len(numbers):
            kind = self.patterns[numbers[position]][0]
            block = []
            while position < len(numbers) and len(block) < 64 and self.patterns[numbers[position]][0] == kind:
                block.append(numbers[position])
                position += 1
            _, free, words = self.pattern_words(block)
            open_targets = [index for index in targets if index not in first_pattern]
            first, maybe, (good_high, good_low) = self.simulate(kind, free, open_targets, words, len(block))
            for index, lane, flag in zip(open_targets, first, maybe):
                if lane >= 0:
                    first_pattern[index] = block[lane]
                elif flag:
                    possible.add(index)
            self.responses.append((block, kind, good_high, good_low))
        lost = detected_before - set(first_pattern)
        if lost:
            raise RuntimeError(f"{len(lost)} faults detected during generation are not detected by the final set, "
                               f"such as {self.describe(min(lost))}")
        for index in targets:
            if index in first_pattern:
                self.classes[index] = CAPTURE
                self.first_pattern[index] = first_pattern[index]
            elif index in possible or index in self.flush_possible:
                self.classes[index] = POSSIBLE
            elif index not in self.classes:
                self.classes[index] = NOT_DETECTED
        say(f"final set: {len(self.patterns)} patterns, {len(first_pattern)} faults detected in capture "
            f"({self.elapsed()})")

    # Scan enables held low

    def grade_scan_enables(self):
        """Faults that hold scan flops' SCE low, graded over the flush and the
        first patterns in tester order from an unknown start. In each fault's
        machine the chain is cut at its last held flop, so only the registers
        from there to scan_out and those of the other chains are pinned to
        the good values that a later compare of the same shift checks."""
        model = self.model
        held = {}
        for index in self.representatives:
            if self.classes.get(index) in (POSSIBLE, NOT_DETECTED):
                flops = sequence.held_scan_enables(model, model.faults[index])
                if flops:
                    held[index] = flops
        on_pin = sum(1 for index in held if model.sites[model.faults[index].site].role == "scan_enable")
        say(f"scan enables held low: {len(held)} faults left, {on_pin} on an SCE pin and {len(held) - on_pin} "
            "on the scan enable's buffers")
        if not held:
            return
        self.sets = self.pattern_set()
        last = min(self.args.shift_patterns, len(self.sets.patterns))
        cycles = sequence.tester_cycles(self.sets, list(model.netlist.inputs), 1, last)
        targets = sorted(held)
        pins = sequence.chain_pins(model, self.chains, cycles, [held[index] for index in targets])

        # Check the chain arithmetic of the pins over the flush and the first pattern
        longest = max(chain.length for chain in self.chains)
        try:
            checked = sequence.check_pins(self.engine, model, self.chains, cycles, pins,
                                          self.sets.flush.cycles + longest + 1)
            say(f"scan enables held low: {checked} pins of the flush and pattern 1 match the compares they rely "
                f"on ({self.elapsed()})")
            first, unknown = sequence.simulate(self.engine, model, cycles, targets, pins)
        except ValueError as error:
            raise ModelError(f"held scan enables: {error}") from error
        if unknown:
            say(f"scan enables held low: {unknown} compared bits are unknown in the good machine and count for nothing")
        flush = shift = 0
        for index, cycle in zip(targets, first):
            if cycle < 0:
                continue
            number = cycles.pattern_of(int(cycle))
            if number is None:
                self.classes[index] = CHAIN
                flush += 1
            else:
                self.classes[index] = SHIFT
                self.first_pattern[index] = number - 1
                shift += 1
            self.causes.pop(index, None)
        say(f"scan enables held low: {flush} detected by the flush and {shift} in the shifts of patterns 1 to {last} "
            f"({cycles.count} cycles), {len(targets) - flush - shift} left ({self.elapsed()})")

    # Output

    def describe(self, index):
        fault = self.model.faults[index]
        return f"{self.model.sites[fault.site].name} stuck-at-{fault.value}"

    def value_text(self, high, low, lane):
        bit = np.uint64(1) << np.uint64(lane)
        one, zero = bool(high & bit), bool(low & bit)
        return "X" if one and zero else "1" if one else "0"

    def pattern_set(self):
        chains = self.chains
        sets = patterns.PatternSet(
            design=self.model.netlist.module,
            netlist=hashlib.sha256(Path(self.args.netlist).read_bytes()).hexdigest(),
            period_ns=40,
            hold=dict(HELD),
            chains=[patterns.Chain(chain.index, chain.length, chain.scan_in, chain.scan_out) for chain in chains],
            inputs=list(self.forced),
            outputs=list(self.strobed),
            flush=patterns.Flush(len(self.flush_in[0]), list(self.flush_in), list(self.flush_out)),
        )
        characters = np.array(["0", "1", "X"])
        orders = []
        for chain in chains:
            order = np.array([self.flop_index[name] for name in reversed(chain.flops)], dtype=np.int64)
            load_inversion = np.array(chain.load_inversion[::-1], dtype=np.uint8)
            unload_inversion = np.array(chain.unload_inversion[::-1], dtype=np.uint8)
            orders.append((order, load_inversion, unload_inversion))
        forced_count = len(self.forced)
        for block, kind, good_high, good_low in self.responses:
            captured_high = good_high[:, self.flop_next]
            captured_low = good_low[:, self.flop_next]
            strobed_high = good_high[:, self.output_nodes]
            strobed_low = good_low[:, self.output_nodes]
            for lane, number in enumerate(block):
                word, bit = divmod(lane, 64)
                shift = np.uint64(bit)
                values = self.patterns[number][1]
                states = values[forced_count:] if kind == "capture" else values
                high = ((captured_high[word] >> shift) & np.uint64(1)).astype(np.uint8)
                low = ((captured_low[word] >> shift) & np.uint64(1)).astype(np.uint8)
                unknown = high & low
                loads, unloads = [], []
                for order, load_inversion, unload_inversion in orders:
                    loads.append("".join(characters[states[order] ^ load_inversion]))
                    expected = np.where(unknown[order] == 1, 2, high[order] ^ unload_inversion)
                    unloads.append("".join(characters[expected]))
                pattern = patterns.Pattern(number + 1, kind, loads, unloads)
                if kind == "capture":
                    pattern.force = "".join(characters[values[:forced_count]])
                    high = ((strobed_high[word] >> shift) & np.uint64(1)).astype(np.uint8)
                    low = ((strobed_low[word] >> shift) & np.uint64(1)).astype(np.uint8)
                    pattern.strobe = "".join(characters[np.where(high & low == 1, 2, high)])
                sets.patterns.append(pattern)
        sets.patterns.sort(key=lambda pattern: pattern.number)
        return sets

    def report(self):
        model = self.model
        faults = model.faults
        units = sorted({site.unit for site in model.sites})
        table = {unit: {"uncollapsed": Counter(), "collapsed": Counter()} for unit in units}
        causes = {unit: Counter() for unit in units}
        for index, fault in enumerate(faults):
            representative = fault.representative
            name = self.classes[representative]
            unit = model.sites[fault.site].unit
            table[unit]["uncollapsed"][name] += 1
            if representative == index:
                table[unit]["collapsed"][name] += 1
            if name == UNTESTABLE:
                causes[unit][self.causes[representative]] += 1
        return table, causes

    def write(self):
        out = Path(self.args.output_dir)
        out.mkdir(parents=True, exist_ok=True)
        pattern_set = getattr(self, "sets", None) or self.pattern_set()
        patterns.write(out / "patterns.txt", pattern_set,
                       comments=[f"Stuck-at patterns of {pattern_set.design}, written by atpg/generate.py",
                                 f"seed {self.args.seed}"])
        table, causes = self.report()
        hazards = self.hazards()
        with open(out / "faults.tsv", "w") as output:
            output.write("fault\tsite\tvalue\tunit\tclass\tcause\trepresentative\tpattern\trole\thazard\n")
            for index, fault in enumerate(self.model.faults):
                site = self.model.sites[fault.site]
                representative = fault.representative
                pattern = self.first_pattern.get(representative)
                output.write(f"{index}\t{site.name}\t{fault.value}\t{site.unit}\t{self.classes[representative]}\t"
                             f"{self.causes.get(representative, '')}\t{representative}\t"
                             f"{'' if pattern is None else pattern + 1}\t{site.role}\t"
                             f"{hazards.get(index, '')}\n")
        summary = {"netlist": pattern_set.netlist, "seed": self.args.seed, "patterns": len(self.patterns),
                   "capture_patterns": sum(1 for kind, _ in self.patterns if kind == "capture"),
                   "reset_patterns": sum(1 for kind, _ in self.patterns if kind == "reset"),
                   "flush_cycles": pattern_set.flush.cycles,
                   "longest_chain": max(chain.length for chain in self.chains),
                   "run_time_s": round(time.time() - self.started, 1),
                   "units": {unit: {"uncollapsed": dict(value["uncollapsed"]), "collapsed": dict(value["collapsed"]),
                                    "untestable_causes": dict(causes[unit])}
                             for unit, value in table.items()}}
        if self.model.spares:
            summary["spare_cells"] = {"instances": len(self.model.spares), "faults": dict(self.spare_classes())}
        (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
        self.print_coverage(table, causes, summary)

    def spare_classes(self):
        model = self.model
        return Counter(self.classes[fault.representative] for fault in model.faults
                       if model.sites[fault.site].instance in model.spares)

    def check_spares(self):
        """Every fault on a spare cell must leave the test coverage"""
        model = self.model
        counts = self.spare_classes()
        say(f"spare cells: {sum(counts.values())} faults on {len(model.spares)} cells, "
            + ", ".join(f"{name} {counts[name]}" for name in CLASS_ORDER if counts[name]))
        others = [index for index, fault in enumerate(model.faults)
                  if model.sites[fault.site].instance in model.spares
                  and self.classes[fault.representative] not in STRUCTURAL]
        if others:
            return (f"{len(others)} faults on spare cells are neither unused nor tied, such as "
                    f"{self.describe(others[0])} ({self.classes[model.faults[others[0]].representative]})")
        return None

    def hazards(self):
        """Faults of the hazards that the netlist simulation draws from"""
        model = self.model
        tags = {}
        # The crossing from the reference flops, through buffers, into core flops
        toggle_sites = set()
        for register in self.flops:
            if register.clock_root != "ref_clk":
                continue
            cell = model.cells[register.name]
            for pin in cell.outputs:
                path = [f"{register.name}/{pin}"]
                pending = [(model.netlist.instances[register.name].pins.get(pin), path)]
                while pending:
                    net, path = pending.pop()
                    for load, load_pin in model.loads.get(net, []):
                        load_cell = model.cells[load]
                        if chain_reader.repeater_function(load_cell) is not None:
                            out = load_cell.outputs[0]
                            pending.append((model.netlist.instances[load].pins.get(out),
                                            path + [f"{load}/{load_pin}", f"{load}/{out}"]))
                        elif load_cell.kind == "ff" and model.pin_role(load_cell, load_pin) == "data" and \
                                self.flops[self.flop_index[load]].clock_root == "clk":
                            toggle_sites.update(path + [f"{load}/{load_pin}"])
        output_drivers = set()
        for port in model.netlist.outputs:
            if port.startswith("scan_out"):
                continue
            output_drivers.add(port)
            driver = model.driver.get(model.resolve(port))
            if driver and driver[0]:
                output_drivers.add(f"{driver[0]}/{driver[1]}")
        gated = {register.name for register in self.flops if register.gates}
        for index, fault in enumerate(model.faults):
            site = model.sites[fault.site]
            name = None
            if site.name in toggle_sites:
                name = "toggle into its synchronizer"
            elif site.name in output_drivers:
                name = "output strobe"
            elif site.role == "scan_enable":
                name = "scan enable pin"
            elif site.role == "gate" and site.pin == "GATE":
                name = "clock-gate enable"
            elif site.instance in gated and site.role == "data" and model.cells[site.instance].kind == "ff":
                name = "register behind a clock gate"
            if name:
                tags[index] = name
        return tags

    def print_coverage(self, table, causes, summary):
        for basis in ("uncollapsed", "collapsed"):
            say(f"{basis} faults by class and unit")
            header = ["unit", "faults"] + [name for name in CLASS_ORDER] + ["FC %", "TC %"]
            say("  " + " | ".join(header))
            totals = Counter()
            for unit in sorted(table):
                counts = table[unit][basis]
                totals.update(counts)
                say("  " + " | ".join([unit, str(sum(counts.values()))] + [str(counts[name]) for name in CLASS_ORDER]
                                      + coverage(counts)))
            say("  " + " | ".join(["block", str(sum(totals.values()))] + [str(totals[name]) for name in CLASS_ORDER]
                                  + coverage(totals)))
        total_causes = Counter()
        for unit_causes in causes.values():
            total_causes.update(unit_causes)
        say("ATPG-untestable by cause (uncollapsed): "
            + ", ".join(f"{name} {count}" for name, count in sorted(total_causes.items())))
        say(f"{summary['patterns']} patterns ({summary['capture_patterns']} capture, "
            f"{summary['reset_patterns']} reset), flush of {summary['flush_cycles']} cycles, "
            f"longest chain {summary['longest_chain']}, run time {summary['run_time_s']} s")


def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts[name] for name in DETECTED)
    structural = sum(counts[name] for name in STRUCTURAL)
    fault_coverage = 100.0 * detected / total if total else 0.0
    test_coverage = 100.0 * detected / (total - structural) if total - structural else 0.0
    return [f"{fault_coverage:.2f}", f"{test_coverage:.2f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True, help="the layout's DEF, whose chains are compared")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--words", type=int, default=4)
    parser.add_argument("--random-rounds", type=int, default=64)
    parser.add_argument("--random-stop", type=float, default=0.002)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=12, help="solver processes")
    parser.add_argument("--shift-patterns", type=int, default=8,
                        help="patterns after the flush over which held scan enables are graded")
    parser.add_argument("--spares", metavar="REGEX",
                        help="instances that are spare cells: read by no other cell, the flops never clocked")
    parser.add_argument(spare_connections.OPTION, dest="spare_connections", help=spare_connections.OPTION_HELP)
    args = parser.parse_args()

    generator = Generator(args)
    try:
        generator.read()
        generator.check_chains()
        generator.setup()
        generator.fault_lists()
        generator.chain_test()
        generator.random_patterns()
        generator.reset_patterns()
        generator.solver_patterns()
        generator.classify_untestable()
        generator.compact()
        generator.final_simulation()
        generator.grade_scan_enables()
        generator.write()
    except (ModelError, liberty.LibertyError, chain_reader.ChainError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    unsettled = [index for index in generator.representatives
                 if generator.classes.get(index) in (ABORTED, NOT_DETECTED, None)]
    if unsettled:
        say(f"FAIL: {len(unsettled)} faults not settled, such as {generator.describe(unsettled[0])}")
        sys.exit(1)
    if generator.model.spares:
        problem = generator.check_spares()
        if problem:
            say(f"FAIL: {problem}")
            sys.exit(1)
    say("every fault settled")


if __name__ == "__main__":
    main()
