#!/usr/bin/env python3
"""Fault simulation engine against hand-derived results and a plain reference"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "atpg"))

import engine  # noqa: E402
from engine import AND, BUF, CONST0, CONST1, NAND, NOR, NOT, OR, SOURCE, XNOR, XOR  # noqa: E402

MASK = (1 << 64) - 1
X = 2


def say(message):
    print(f"test_engine: {message}", flush=True)


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def expect_equal(got, want, what):
    got, want = np.asarray(got), np.asarray(want)
    if got.shape != want.shape:
        raise Failure(f"{what}: shape {got.shape}, expected {want.shape}")
    if not np.array_equal(got, want):
        where = np.argwhere(got != want)
        first = tuple(int(i) for i in where[0])
        raise Failure(f"{what}: {len(where)} entries differ, first at {first}: {got[first]} against {want[first]}")


class Network:
    """A network built node by node, in the engine's CSR form"""

    def __init__(self):
        self.op, self.fanins = [], []

    def add(self, op, *fanins):
        self.op.append(op)
        self.fanins.append(list(fanins))
        return len(self.op) - 1

    def arrays(self):
        start = np.zeros(len(self.op) + 1, dtype=np.int32)
        start[1:] = np.cumsum([len(f) for f in self.fanins])
        fanin = np.array([x for f in self.fanins for x in f], dtype=np.int32)
        return np.array(self.op, dtype=np.uint8), start, fanin

    def model(self, threads=1):
        return engine.Model(*self.arrays(), threads=threads)


def fault_arrays(faults):
    """CSR form of a list of faults, each a list of (node, value)"""
    fstart = np.zeros(len(faults) + 1, dtype=np.int32)
    fstart[1:] = np.cumsum([len(f) for f in faults])
    fnode = np.array([node for f in faults for node, _ in f], dtype=np.int32)
    fval = np.array([value for f in faults for _, value in f], dtype=np.uint8)
    return fstart, fnode, fval


def lanes(condition):
    """Word whose lane k is set where CONDITION holds for the lane's pattern"""
    return sum(1 << k for k in range(64) if condition(k))


# Reference on the rails, one Python integer a word
def rail_gate(op, inputs):
    if op == BUF:
        return inputs[0]
    if op == NOT:
        return inputs[0][1], inputs[0][0]
    if op in (AND, NAND):
        h, l = MASK, 0
        for a, b in inputs:
            h, l = h & a, l | b
    elif op in (OR, NOR):
        h, l = 0, MASK
        for a, b in inputs:
            h, l = h | a, l & b
    else:
        h, l = inputs[0]
        for a, b in inputs[1:]:
            h, l = (h & b) | (l & a), (h & a) | (l & b)
    return (l, h) if op in (NAND, NOR, XNOR) else (h, l)


def reference_good_sim(network, src_h, src_l):
    h = np.zeros(src_h.shape, dtype=np.uint64)
    l = np.zeros(src_l.shape, dtype=np.uint64)
    for w in range(src_h.shape[0]):
        values = []
        for i, op in enumerate(network.op):
            if op == CONST0:
                values.append((0, MASK))
            elif op == CONST1:
                values.append((MASK, 0))
            elif op == SOURCE:
                values.append((int(src_h[w, i]), int(src_l[w, i])))
            else:
                values.append(rail_gate(op, [values[x] for x in network.fanins[i]]))
        h[w] = [v[0] for v in values]
        l[w] = [v[1] for v in values]
    return h, l


def reference_fault_sim(network, good_h, good_l, faults, obs, obs_valid):
    """Full re-simulation of each faulty machine, no events"""
    words = good_h.shape[0]
    det = np.zeros((len(faults), words), dtype=np.uint64)
    pdet = np.zeros((len(faults), words), dtype=np.uint64)
    for f, fault in enumerate(faults):
        forced = dict(fault)
        for w in range(words):
            values = []
            for i, op in enumerate(network.op):
                if i in forced:
                    values.append((MASK, 0) if forced[i] else (0, MASK))
                elif op in (CONST0, CONST1, SOURCE):
                    values.append((int(good_h[w, i]), int(good_l[w, i])))
                else:
                    values.append(rail_gate(op, [values[x] for x in network.fanins[i]]))
            hit = maybe = 0
            for k, node in enumerate(obs):
                gh, gl = int(good_h[w, node]), int(good_l[w, node])
                fh, fl = values[node]
                strobe = int(obs_valid[w, k]) & (gh ^ gl)
                hit |= strobe & (fh ^ fl) & (gh ^ fh)
                maybe |= strobe & fh & fl
            det[f, w] = hit
            pdet[f, w] = maybe & ~hit & MASK
    return det, pdet


# Reference with one three-valued scalar a machine
def scalar_gate(op, inputs):
    if op == BUF:
        return inputs[0]
    if op == NOT:
        return X if inputs[0] == X else 1 - inputs[0]
    if op in (AND, NAND):
        value = 0 if 0 in inputs else (X if X in inputs else 1)
    elif op in (OR, NOR):
        value = 1 if 1 in inputs else (X if X in inputs else 0)
    else:
        value = X if X in inputs else sum(inputs) % 2
    if op in (NAND, NOR, XNOR) and value != X:
        value = 1 - value
    return value


def scalar_trace(network, pi_nodes, pi_values, state_src, state_next, obs, fault):
    forced = dict(fault)
    state = {node: X for node in state_src}
    trace = []
    for cycle_values in pi_values:
        inputs = dict(zip(pi_nodes, cycle_values))
        values = []
        for i, op in enumerate(network.op):
            if i in forced:
                values.append(forced[i])
            elif op == CONST0:
                values.append(0)
            elif op == CONST1:
                values.append(1)
            elif op == SOURCE:
                values.append(inputs.get(i, state.get(i, X)))
            else:
                values.append(scalar_gate(op, [values[x] for x in network.fanins[i]]))
        trace.append([values[node] for node in obs])
        state = {src: values[nxt] for src, nxt in zip(state_src, state_next)}
    return trace


def reference_seq_sim(network, pi_nodes, pi_values, state_src, state_next, obs, faults):
    good = scalar_trace(network, pi_nodes, pi_values, state_src, state_next, obs, [])
    first_det = np.full(len(faults), -1, dtype=np.int32)
    possible = np.zeros(len(faults), dtype=np.uint8)
    for f, fault in enumerate(faults):
        faulty = scalar_trace(network, pi_nodes, pi_values, state_src, state_next, obs, fault)
        maybe = False
        for cycle, (good_row, fault_row) in enumerate(zip(good, faulty)):
            known = [g != X for g in good_row]
            if any(k and v != X and v != g for k, g, v in zip(known, good_row, fault_row)):
                first_det[f] = cycle
                break
            maybe |= any(k and v == X for k, v in zip(known, fault_row))
        possible[f] = maybe and first_det[f] < 0
    good_h = np.array([[int(v != 0) for v in row] for row in good], dtype=np.uint8).reshape(len(good), len(obs))
    good_l = np.array([[int(v != 1) for v in row] for row in good], dtype=np.uint8).reshape(len(good), len(obs))
    return first_det, possible, good_h, good_l


def rails_of(values):
    """Rails of scalar 0/1/X values given as an integer array"""
    values = np.asarray(values)
    return (values != 0).astype(np.uint8), (values != 1).astype(np.uint8)


# Hand-derived cases
def c17():
    """ISCAS c17 with inputs N1 N2 N3 N6 N7 and outputs N22 N23"""
    net = Network()
    node = {name: net.add(SOURCE) for name in ("N1", "N2", "N3", "N6", "N7")}
    node["N10"] = net.add(NAND, node["N1"], node["N3"])
    node["N11"] = net.add(NAND, node["N3"], node["N6"])
    node["N16"] = net.add(NAND, node["N2"], node["N11"])
    node["N19"] = net.add(NAND, node["N11"], node["N7"])
    node["N22"] = net.add(NAND, node["N10"], node["N16"])
    node["N23"] = net.add(NAND, node["N16"], node["N19"])
    return net, node


def c17_sources(net, node, x_inputs=()):
    """Lane k applies pattern k mod 32: N1 is bit 0, N2 bit 1, N3 bit 2, N6 bit 3, N7 bit 4"""
    src_h = np.zeros((1, len(net.op)), dtype=np.uint64)
    src_l = np.zeros((1, len(net.op)), dtype=np.uint64)
    for bit, name in enumerate(("N1", "N2", "N3", "N6", "N7")):
        ones = lanes(lambda k: (k >> bit) & 1)
        src_h[0, node[name]] = MASK if name in x_inputs else ones
        src_l[0, node[name]] = MASK if name in x_inputs else ones ^ MASK
    return src_h, src_l


def pattern(k):
    return [(k >> bit) & 1 for bit in range(5)]


def test_c17():
    net, node = c17()
    model = net.model()
    good_h, good_l = model.good_sim(*c17_sources(net, node))
    expect_equal(good_h[0, node["N22"]], lanes(lambda k: (pattern(k)[0] and pattern(k)[2]) or
                                              (pattern(k)[1] and not (pattern(k)[2] and pattern(k)[3]))),
                 "good N22")

    # N10 stuck at 1 needs N1 = N3 = 1 and reaches N22 when N16 = 1, which is N2 = 0 or N6 = 1.
    # N11 stuck at 0 needs N3 = 0 or N6 = 0. It then holds N23 at 0, which differs where N2 = 1 or N7 = 1.
    # Forcing both N10 and N16 to 1 holds N22 at 0, which differs wherever the good N22 is 1.
    def sa1_n10(k):
        n1, n2, n3, n6, _ = pattern(k)
        return n1 and n3 and (not n2 or n6)

    def sa0_n11(k):
        _, n2, n3, n6, n7 = pattern(k)
        return (not n3 or not n6) and (n2 or n7)

    def pair(k):
        n1, n2, n3, n6, _ = pattern(k)
        return (n1 and n3) or (n2 and not (n3 and n6))

    faults = [[(node["N10"], 1)], [(node["N11"], 0)], [(node["N10"], 1), (node["N16"], 1)]]
    obs = [node["N22"], node["N23"]]
    det, pdet = model.fault_sim(good_h, good_l, *fault_arrays(faults), obs, np.full((1, 2), MASK, dtype=np.uint64))
    expect_equal(det[:, 0], [lanes(sa1_n10), lanes(sa0_n11), lanes(pair)], "c17 detected lanes")
    expect_equal(pdet, np.zeros((3, 1), dtype=np.uint64), "c17 possible lanes")
    expect(bin(lanes(sa1_n10)).count("1") == 12, "N10 stuck at 1 should have 6 of 32 patterns in both halves")

    # Strobing N22 in the low half only leaves N10 stuck at 1 seen there, and N11 stuck at 0 still seen at N23
    valid = np.array([[lanes(lambda k: k < 32), MASK]], dtype=np.uint64)
    det, _ = model.fault_sim(good_h, good_l, *fault_arrays(faults[:2]), obs, valid)
    expect_equal(det[:, 0], [lanes(lambda k: k < 32 and sa1_n10(k)), lanes(sa0_n11)], "c17 with half strobe")


def test_c17_unknown_source():
    net, node = c17()
    model = net.model()
    good_h, good_l = model.good_sim(*c17_sources(net, node, x_inputs=("N2",)))

    # With N2 at X, N16 is known only where N11 = 0, which needs N6 = 1. Elsewhere the faulty N22 is X.
    det, pdet = model.fault_sim(good_h, good_l, *fault_arrays([[(node["N10"], 1)]]), [node["N22"], node["N23"]],
                                np.full((1, 2), MASK, dtype=np.uint64))

    def excited(k):
        return pattern(k)[0] and pattern(k)[2]

    expect_equal(det[0, 0], lanes(lambda k: excited(k) and pattern(k)[3]), "N10 stuck at 1 detected with N2 at X")
    expect_equal(pdet[0, 0], lanes(lambda k: excited(k) and not pattern(k)[3]),
                 "N10 stuck at 1 possibly detected with N2 at X")


def shift_register():
    """Two-stage shift register from si with an output so, and an X source gated by en into o2"""
    net = Network()
    node = {}
    node["si"] = net.add(SOURCE)
    node["s1"] = net.add(SOURCE)
    node["s2"] = net.add(SOURCE)
    node["d1"] = net.add(BUF, node["si"])
    node["link"] = net.add(BUF, node["s1"])
    node["so"] = net.add(BUF, node["s2"])
    node["x"] = net.add(SOURCE)
    node["en"] = net.add(SOURCE)
    node["gate"] = net.add(AND, node["x"], node["en"])
    node["o2"] = net.add(OR, node["s2"], node["gate"])
    return net, node


SHIFT_IN = [0, 0, 1, 0, 0, 1, 1, 0]


def shift_run(model, node, faults):
    pi_h, pi_l = rails_of([[value, 0] for value in SHIFT_IN])
    return model.seq_sim([node["si"], node["en"]], pi_h, pi_l, [node["s1"], node["s2"]],
                         [node["d1"], node["link"]], [node["so"], node["o2"]], *fault_arrays(faults))


def test_shift_register():
    net, node = shift_register()
    model = net.model()

    # The output so shows si two cycles late, so it is X in cycles 0 and 1. The link stuck at 0 first differs at
    # cycle 4, where si of cycle 2 arrives as a 1, and the link stuck at 1 at cycle 2. The state s2 stuck at 1 is
    # seen only once the register has filled, at cycle 2, and s1 stuck at 0 behaves as the link stuck at 0.
    # With en stuck at 1, x reaches o2 and makes it X wherever s2 is 0, so that fault is only possibly detected.
    # With en held at 0, x stuck at 1 changes nothing. Forcing s1 to 1 and the link to 0 acts as the link alone.
    faults = [[(node["link"], 0)], [(node["link"], 1)], [(node["s1"], 0)], [(node["s2"], 1)], [(node["en"], 1)],
              [(node["x"], 1)], [(node["s1"], 1), (node["link"], 0)]]
    first_det, possible, good_h, good_l = shift_run(model, node, faults)
    expect_equal(first_det, [4, 2, 4, 2, -1, -1, 4], "shift register first detection")
    expect_equal(possible, [0, 0, 0, 0, 1, 0, 0], "shift register possible detection")
    so = [X, X] + SHIFT_IN[:-2]
    want_h, want_l = rails_of([[value, value] for value in so])
    expect_equal(good_h, want_h, "shift register good trace h")
    expect_equal(good_l, want_l, "shift register good trace l")

    # Three groups where the last ones are soon all detected
    many = faults[:2] * 65
    first_det, possible, good_h, good_l = shift_run(net.model(threads=4), node, many)
    expect_equal(first_det, [4, 2] * 65, "shift register over three groups")
    expect_equal(good_h, want_h, "good trace h over three groups")


def test_start_value():
    """A register that holds under its fault: X at the output from an unknown
    start, detected from a known one"""
    net = Network()
    si, r, en = net.add(SOURCE), net.add(SOURCE), net.add(SOURCE)
    low = net.add(NOT, en)
    following = net.add(OR, net.add(AND, en, si), net.add(AND, low, r))
    so = net.add(BUF, r)
    model = net.model()
    pi_h, pi_l = rails_of([[value, 1] for value in SHIFT_IN])
    faults = [[(en, 0)], [(en, 0)], [(en, 0)]]

    # so shows si one cycle late. Holding 0 it first differs where si was 1
    # (cycle 3), holding 1 where si was 0 (cycle 1).
    first_det, possible, _, _ = model.seq_sim([si, en], pi_h, pi_l, [r], [following], [so], *fault_arrays(faults),
                                              [-1, 0, 0], [0, 0, 1])
    expect_equal(first_det, [-1, 3, 1], "start values first detection")
    expect_equal(possible, [1, 0, 0], "start values possible detection")
    expect_error(ValueError, "init_state[0] = 1 is not a state index", lambda: model.seq_sim(
        [si, en], pi_h, pi_l, [r], [following], [so], *fault_arrays(faults[:1]), [1], [0]), "start of a bad state")


def test_rail_semantics():
    """The scalar reference agrees with the rails on every value of up to three inputs"""
    rails = {0: (0, 1), 1: (1, 0), X: (1, 1)}
    checked = 0
    for op in (BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR):
        for width in ((1,) if op in (BUF, NOT) else (1, 2, 3)):
            for index in range(3 ** width):
                values = [(index // 3 ** j) % 3 for j in range(width)]
                want = rails[scalar_gate(op, values)]
                expect(rail_gate(op, [rails[v] for v in values]) == want, f"op {op} on {values}")
                checked += 1
    say(f"  {checked} gate values agree")


# Random networks
def random_network(rng, nodes, sources, source_share=0.04, const_share=0.02):
    net = Network()
    for _ in range(sources):
        net.add(SOURCE)
    while len(net.op) < nodes:
        i = len(net.op)
        draw = rng.random()
        if draw < const_share:
            net.add(int(rng.integers(0, 2)))
            continue
        if draw < const_share + source_share:
            net.add(SOURCE)
            continue
        op = int(rng.integers(BUF, XNOR + 1))
        count = 1 if op in (BUF, NOT) else int(rng.choice([1, 2, 2, 2, 3, 4]))
        recent = max(0, i - 30)
        fanins = [int(rng.integers(recent, i)) if rng.random() < 0.7 else int(rng.integers(0, i))
                  for _ in range(count)]
        net.add(op, *fanins)
    return net


def random_words(rng, shape, x_share):
    """Random 0/1/X lanes; each lane is X with probability X_SHARE"""
    ones = rng.integers(0, 2 ** 63, size=shape, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, size=shape,
                                                                                               dtype=np.uint64)
    unknown = np.zeros(shape, dtype=np.uint64)
    if x_share:
        bits = rng.random(shape + (64,)) < x_share
        unknown = (bits.astype(np.uint64) << np.arange(64, dtype=np.uint64)).sum(axis=-1, dtype=np.uint64)
    return ones | unknown, ~ones | unknown


def random_faults(rng, net, count):
    faults = []
    n = len(net.op)
    for f in range(count):
        size = 1 if f % 3 else int(rng.integers(2, 5))
        fault = [(int(node), int(rng.integers(0, 2))) for node in rng.choice(n, size=size, replace=False)]
        if f % 17 == 5:
            fault.append(fault[0])
        faults.append(fault)
    return faults


def test_random_combinational(seed):
    rng = np.random.default_rng(seed)
    net = random_network(rng, 300, 24)
    n = len(net.op)
    words = 2
    src_h, src_l = random_words(rng, (words, n), 0.05)
    always_x = [i for i in range(n) if net.op[i] == SOURCE][:3]
    src_h[:, always_x] = MASK
    src_l[:, always_x] = MASK

    single = net.model(threads=1)
    multi = net.model(threads=4)
    good_h, good_l = single.good_sim(src_h, src_l)
    want_h, want_l = reference_good_sim(net, src_h, src_l)
    expect_equal(good_h, want_h, "good_sim h")
    expect_equal(good_l, want_l, "good_sim l")
    four_h, four_l = multi.good_sim(src_h, src_l)
    expect_equal(four_h, good_h, "good_sim h with 4 threads")
    expect_equal(four_l, good_l, "good_sim l with 4 threads")

    faults = random_faults(rng, net, 160)
    obs = [int(i) for i in rng.choice(n, size=40, replace=False)] + [n - 1, n - 1]
    valid = rng.integers(0, 2 ** 63, size=(words, len(obs)), dtype=np.uint64) | np.uint64(MASK ^ 0xFF)
    det, pdet = single.fault_sim(good_h, good_l, *fault_arrays(faults), obs, valid)
    want_det, want_pdet = reference_fault_sim(net, good_h, good_l, faults, obs, valid)
    expect_equal(det, want_det, "fault_sim det")
    expect_equal(pdet, want_pdet, "fault_sim pdet")
    four_det, four_pdet = multi.fault_sim(good_h, good_l, *fault_arrays(faults), obs, valid)
    expect_equal(four_det, det, "fault_sim det with 4 threads")
    expect_equal(four_pdet, pdet, "fault_sim pdet with 4 threads")
    detected = int(sum(bin(int(v)).count("1") for v in det.ravel()))
    maybe = int(sum(bin(int(v)).count("1") for v in pdet.ravel()))
    expect(detected > 0 and maybe > 0, f"seed {seed} detects {detected} and possibly detects {maybe} lanes")
    say(f"  seed {seed}: {n} nodes, depth {single.depth}, {len(faults)} faults, {detected} detected and "
        f"{maybe} possibly detected lanes agree")


def test_random_sequential(seed):
    rng = np.random.default_rng(seed)
    net = random_network(rng, 240, 30, source_share=0.005)
    n = len(net.op)
    sources = [i for i in range(n) if net.op[i] == SOURCE]
    rng.shuffle(sources)
    pi_nodes, state_src = sources[:8], sources[8:28]
    scan_in, scan_enable = pi_nodes[:2]

    # Chain 16 of the states behind muxes of scan_en; the other 4 take random logic
    state_next = [int(i) for i in rng.integers(n // 2, n, size=len(state_src))]
    state_next[0] = state_src[1]
    capture = net.add(NOT, scan_enable)
    previous = scan_in
    for k in range(4, len(state_src)):
        shift = net.add(AND, scan_enable, previous)
        functional = net.add(AND, capture, state_next[k])
        state_next[k] = net.add(OR, shift, functional)
        previous = state_src[k]
    obs = [int(i) for i in rng.choice(n, size=20, replace=False)] + [previous] + state_next[-4:]
    n = len(net.op)

    cycles = 40
    pi_values = rng.choice([0, 1] * 6 + [X], size=(cycles, len(pi_nodes)))
    pi_values[:, 1] = 1
    pi_values[[9, 10, 25], 1] = [0, X, 0]
    pi_h, pi_l = rails_of(pi_values)
    faults = random_faults(rng, net, 200)

    outputs = [net.model(threads=threads).seq_sim(pi_nodes, pi_h, pi_l, state_src, state_next, obs,
                                                  *fault_arrays(faults)) for threads in (1, 4)]
    want = reference_seq_sim(net, pi_nodes, pi_values.tolist(), state_src, state_next, obs, faults)
    for name, got, reference, four in zip(("first_det", "possible", "good_obs_h", "good_obs_l"), outputs[0], want,
                                          outputs[1]):
        expect_equal(got, reference, f"seq_sim {name}")
        expect_equal(four, got, f"seq_sim {name} with 4 threads")
    detected = int((outputs[0][0] >= 0).sum())
    maybe = int(outputs[0][1].sum())
    expect(detected > 0 and maybe > 0, f"seed {seed} detects {detected} and possibly detects {maybe} faults")
    say(f"  seed {seed}: {n} nodes, {cycles} cycles, {len(faults)} faults, {detected} detected and {maybe} possibly "
        "detected agree")


# Bad inputs
def expect_error(kind, text, call, what):
    try:
        call()
    except kind as error:
        if text not in str(error):
            raise Failure(f"{what}: message '{error}' lacks '{text}'")
        return
    except Exception as error:
        raise Failure(f"{what}: raised {type(error).__name__}: {error}, expected {kind.__name__}")
    raise Failure(f"{what}: accepted, expected {kind.__name__}")


def test_bad_models():
    op = [SOURCE, SOURCE, AND, NOT]
    start = [0, 0, 0, 2, 3]
    fanin = [0, 1, 2]
    engine.Model(op, start, fanin)
    cases = [
        ("start one short", (op, start[:-1], fanin), "start must hold n+1 = 5 entries, not 4"),
        ("fanin one long", (op, start, fanin + [0]), "fanin must hold start[n] = 3 entries, not 4"),
        ("start not from 0", (op, [1, 1, 1, 3, 3], fanin[:2]), "start[0] must be 0"),
        ("start decreasing", (op, [0, 0, 2, 1, 3], fanin), "start decreases at node 2"),
        ("fanin above range", (op, start, [0, 7, 2]), "node 2 has fanin 7, out of range 0..3"),
        ("fanin below range", (op, start, [0, -1, 2]), "node 2 has fanin -1, out of range"),
        ("fanin from its own node", (op, start, [0, 2, 2]), "node 2 has fanin 2, not below its own index"),
        ("fanin from a later node", (op, start, [0, 3, 2]), "node 2 has fanin 3, not below its own index"),
        ("NOT with two fanins", (op, [0, 0, 0, 2, 4], [0, 1, 0, 1]), "node 3 (NOT) has 2 fanins"),
        ("AND with no fanin", (op, [0, 0, 0, 0, 1], [2]), "node 2 (AND) has 0 fanins"),
        ("SOURCE with a fanin", ([SOURCE, SOURCE, AND, SOURCE], start, fanin), "node 3 (SOURCE) has 1 fanins"),
        ("unknown op", ([SOURCE, SOURCE, 11, NOT], start, fanin), "node 2 has unknown op 11"),
        ("op out of its type", ([SOURCE, SOURCE, 256, NOT], start, fanin), "op holds values outside uint8"),
        ("two-dimensional op", ([op], start, fanin), "op must have 1 dimension, not 2"),
    ]
    for what, arrays, text in cases:
        expect_error(ValueError, text, lambda: engine.Model(*arrays), what)
    expect_error(ValueError, "threads must be a positive integer", lambda: engine.Model(op, start, fanin, 0),
                 "no threads")
    say(f"  {len(cases) + 1} bad models refused")


def test_bad_simulations():
    net, node = c17()
    model = net.model()
    n = len(net.op)
    src_h, src_l = c17_sources(net, node)
    good_h, good_l = model.good_sim(src_h, src_l)

    # A (0,0) outside the sources is never read
    src_l[0, node["N22"]] = 0
    src_h[0, node["N22"]] = 0
    model.good_sim(src_h, src_l)

    bad_h, bad_l = src_h.copy(), src_l.copy()
    bad_h[0, node["N6"]] &= np.uint64(MASK ^ (1 << 9))
    bad_l[0, node["N6"]] &= np.uint64(MASK ^ (1 << 9))
    expect_error(ValueError, "source value (0,0) at word 0, node 3", lambda: model.good_sim(bad_h, bad_l),
                 "good_sim with (0,0) source")
    expect_error(ValueError, "src_l must have shape (W, 11)", lambda: model.good_sim(src_h, src_l[:, :5]),
                 "good_sim with short rows")

    obs = [node["N22"], node["N23"]]
    valid = np.full((1, 2), MASK, dtype=np.uint64)
    fault = fault_arrays([[(node["N10"], 1)]])
    bad_h, bad_l = good_h.copy(), good_l.copy()
    bad_h[0, node["N16"]] &= np.uint64(MASK ^ 1)
    bad_l[0, node["N16"]] &= np.uint64(MASK ^ 1)
    fault_cases = [
        ("good value (0,0)", (bad_h, bad_l, *fault, obs, valid), "word 0, node 7 has (0,0) in lane 0"),
        ("fval of 2", (good_h, good_l, [0, 1], [node["N10"]], [2], obs, valid), "fval[0] = 2 is not 0 or 1"),
        ("fnode out of range", (good_h, good_l, [0, 1], [n], [1], obs, valid), "fnode[0] = 11 is out of range"),
        ("fstart past fnode", (good_h, good_l, [0, 2], [node["N10"]], [1], obs, valid),
         "fnode must hold fstart[F] = 2 entries, not 1"),
        ("fault with no node", (good_h, good_l, [0, 0, 1], [node["N10"]], [1], obs, valid),
         "fault 0 has no forced node"),
        ("fval short", (good_h, good_l, [0, 2], [1, 2], [1], obs, valid), "fval holds 1 entries, fnode 2"),
        ("empty fstart", (good_h, good_l, [], [], [], obs, valid), "fstart must hold F+1 entries"),
        ("node forced both ways", (good_h, good_l, [0, 2], [5, 5], [0, 1], obs, valid),
         "fault 0 forces node 5 to both 0 and 1"),
        ("obs out of range", (good_h, good_l, *fault, [0, -2], valid), "obs[1] = -2 is out of range"),
        ("obs_valid of the wrong shape", (good_h, good_l, *fault, obs, valid[:, :1]),
         "obs_valid must have shape (1, 2)"),
    ]
    for what, arguments, text in fault_cases:
        expect_error(ValueError, text, lambda: model.fault_sim(*arguments), what)

    net, node = shift_register()
    model = net.model()
    pi_h, pi_l = rails_of([[1, 0], [0, 0]])
    states = ([node["s1"], node["s2"]], [node["d1"], node["link"]])
    plain = ([node["si"], node["en"]], pi_h, pi_l, *states, [node["so"]], [0, 1], [node["s1"]], [0])
    model.seq_sim(*plain)
    zero_h = pi_h.copy()
    zero_h[1, 0] = 0
    zero_l = pi_l.copy()
    zero_l[1, 0] = 0
    two_h = pi_h.copy()
    two_h[0, 1] = 2
    seq_cases = [
        ("input (0,0)", (plain[0], zero_h, zero_l) + plain[3:], "input value (0,0) at cycle 1, input 0"),
        ("input rail of 2", (plain[0], two_h) + plain[2:], "input rails at cycle 0, input 1 are not 0 or 1"),
        ("input that is a gate", ([node["si"], node["gate"]],) + plain[1:], "pi_nodes[1] = 8 is a AND, not a SOURCE"),
        ("state listed twice", plain[:3] + ([node["s1"], node["s1"]], states[1]) + plain[5:],
         "state_src[1] = 1 is listed twice"),
        ("state that is an input", plain[:3] + ([node["s1"], node["si"]], states[1]) + plain[5:],
         "state_src[1] = 0 is also an input"),
        ("state_next short", plain[:4] + (states[1][:1],) + plain[5:], "state_next holds 1 entries, state_src 2"),
        ("pi_h of the wrong width", (plain[0], pi_h[:, :1], pi_l[:, :1]) + plain[3:], "pi_h must have shape"),
        ("fval of 3 in seq_sim", plain[:8] + ([3],), "fval[0] = 3 is not 0 or 1"),
    ]
    for what, arguments, text in seq_cases:
        expect_error(ValueError, text, lambda: model.seq_sim(*arguments), what)

    # Compare masks and pins
    pins = engine.Pins([0, 0], [0, 1], [1, 0], [0], [[0]], [1, 1], [1, 1])
    keyword_cases = [
        ("obs_mask of the wrong shape", {"obs_mask": [[1], [1], [1]]}, "obs_mask must have shape (2, 1)"),
        ("obs_mask of 2", {"obs_mask": [[1], [2]]}, "obs_mask at cycle 1, observation 0 is not 0 or 1"),
        ("pins with a short cut", {"pins": engine.Pins(**{**pins.__dict__, "cut": []})},
         "pins.cut must hold 1 entries"),
        ("pins on chain 3 of 1", {"pins": engine.Pins(**{**pins.__dict__, "chain": [3, 0]})},
         "pin_chain[0] = 3 is not a chain or -1"),
        ("pins with a negative cut", {"pins": engine.Pins(**{**pins.__dict__, "cut": [[-1]]})}, "cut[0] = -1"),
        ("pins ending before their cycle", {"pins": engine.Pins(**{**pins.__dict__, "shift_end": [1, 0]})},
         "shift_end or settled at cycle 1 is out of range"),
    ]
    model.seq_sim(*plain, obs_mask=[[1], [0]], pins=pins)
    for what, keywords, text in keyword_cases:
        expect_error(ValueError, text, lambda: model.seq_sim(*plain, **keywords), what)
    seq_cases += keyword_cases
    say(f"  {2 + len(fault_cases) + len(seq_cases)} bad calls refused")


def test_missing_library():
    missing = ROOT / "build/no_such_folder/libfaultsim.so"
    script = "import engine\nengine.Model([2], [0, 0], [])\n"
    environment = dict(os.environ, ATPG_ENGINE=str(missing))
    result = subprocess.run([sys.executable, "-c", script], cwd=ROOT / "atpg", env=environment,
                            capture_output=True, text=True)
    expect(result.returncode != 0, "a missing library was not refused")
    expect("FileNotFoundError" in result.stderr and str(missing) in result.stderr,
           f"missing library error does not name the file: {result.stderr.strip().splitlines()[-1:]}")
    say(f"  {result.stderr.strip().splitlines()[-1]}")


# Timing on a network of the block's size
def large_network(rng, nodes, sources, depth):
    """Levelized random network: sources first, then DEPTH equal levels of gates, each gate with one fanin
    from the level below and the others from anywhere earlier"""
    op = rng.choice([BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR], size=nodes,
                    p=[0.08, 0.12, 0.18, 0.22, 0.12, 0.16, 0.06, 0.06]).astype(np.uint8)
    op[:sources] = SOURCE
    count = np.where(np.isin(op, [BUF, NOT]), 1, rng.choice([2, 2, 2, 3, 4], size=nodes))
    count[:sources] = 0
    bounds = np.linspace(sources, nodes, depth + 1).astype(np.int64)
    level = np.searchsorted(bounds, np.arange(nodes), side="right") - 1
    below = np.concatenate([[0], bounds[:-1]])
    start = np.zeros(nodes + 1, dtype=np.int64)
    start[1:] = np.cumsum(count)
    owner = np.repeat(np.arange(nodes), count)
    first = np.zeros(len(owner), dtype=bool)
    first[start[:-1][count > 0]] = True
    low = np.where(first, below[level[owner]], 0)
    high = bounds[level[owner]]
    fanin = (low + rng.random(len(owner)) * (high - low)).astype(np.int32)
    return op, start.astype(np.int32), fanin


def test_timing(threads):
    rng = np.random.default_rng(7)
    nodes, states, pis, depth, cycles = 200_000, 6_000, 64, 100, 3_600
    op, start, fanin = large_network(rng, nodes, states + pis + 40, depth)
    pi_nodes, state_src = np.arange(pis), np.arange(pis, pis + states)
    began = time.perf_counter()
    model = engine.Model(op, start, fanin, threads=threads)
    build = time.perf_counter() - began
    expect(model.depth == depth, f"timing network has depth {model.depth}, not {depth}")

    src_h, src_l = random_words(rng, (1, nodes), 0.0)
    began = time.perf_counter()
    good_h, good_l = model.good_sim(src_h, src_l)
    good = time.perf_counter() - began

    gates = np.flatnonzero(op != SOURCE)
    state_next = rng.choice(gates[gates > nodes // 2], size=states, replace=False).astype(np.int32)
    obs = np.concatenate([state_next, rng.choice(gates, size=200, replace=False)]).astype(np.int32)
    fault_nodes = np.repeat(np.arange(nodes, dtype=np.int32), 2)
    fault_values = np.tile(np.array([0, 1], dtype=np.uint8), nodes)
    fstart = np.arange(len(fault_nodes) + 1, dtype=np.int32)
    valid = np.full((1, len(obs)), MASK, dtype=np.uint64)
    began = time.perf_counter()
    det, _ = model.fault_sim(good_h, good_l, fstart, fault_nodes, fault_values, obs, valid)
    faults = time.perf_counter() - began
    detected = int((det[:, 0] != 0).sum())

    pi_values = rng.integers(0, 2, size=(cycles, pis))
    pi_h, pi_l = rails_of(pi_values)
    group = rng.choice(gates, size=63, replace=False)
    one = engine.Model(op, start, fanin, threads=1)
    began = time.perf_counter()
    first_det, _, _, _ = one.seq_sim(pi_nodes, pi_h, pi_l, state_src, state_next, obs, np.arange(64), group,
                                     rng.integers(0, 2, size=63))
    sequence = time.perf_counter() - began
    eight = rng.choice(gates, size=63 * threads, replace=False)
    began = time.perf_counter()
    model.seq_sim(pi_nodes, pi_h, pi_l, state_src, state_next, obs, np.arange(len(eight) + 1), eight,
                  rng.integers(0, 2, size=len(eight)))
    groups = time.perf_counter() - began
    say(f"  network of {nodes} nodes, {len(fanin)} fanins, depth {model.depth}, {states} state pairs, "
        f"{len(obs)} observations; model built in {build:.2f} s, good_sim of 1 word in {good * 1000:.0f} ms")
    say(f"  fault_sim of {len(fstart) - 1} faults on 1 word with {threads} threads: {faults:.2f} s, "
        f"{detected} detected")
    say(f"  seq_sim over {cycles} cycles: 1 group of 63 faults on 1 thread {sequence:.2f} s "
        f"({int((first_det >= 0).sum())} detected); {threads} groups on {threads} threads {groups:.2f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skip-timing", action="store_true", help="leave out the run on a 200,000-node network")
    parser.add_argument("--threads", type=int, default=8, help="threads of the timing run")
    args = parser.parse_args()
    say(f"library {engine.library_path()}")

    tests = [("c17 hand-derived faults", test_c17), ("c17 with an X source", test_c17_unknown_source),
             ("shift register", test_shift_register), ("start values", test_start_value),
             ("rail semantics of the reference", test_rail_semantics)]
    tests += [(f"random network {seed} against the reference", lambda seed=seed: test_random_combinational(seed))
              for seed in (1, 2, 3)]
    tests += [(f"random sequence {seed} against the reference", lambda seed=seed: test_random_sequential(seed))
              for seed in (4, 5, 6)]
    tests += [("bad models", test_bad_models), ("bad simulation inputs", test_bad_simulations),
              ("missing library", test_missing_library)]
    if not args.skip_timing:
        tests.append(("timing", lambda: test_timing(args.threads)))

    failed = 0
    for name, test in tests:
        began = time.perf_counter()
        try:
            test()
            verdict = "PASS"
        except Failure as failure:
            verdict = f"FAIL: {failure}"
        except Exception as error:
            verdict = f"FAIL: {type(error).__name__}: {error}"
        failed += verdict != "PASS"
        say(f"{verdict} {name} ({time.perf_counter() - began:.1f} s)")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
