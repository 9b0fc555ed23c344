"""SAT targeting of single faults on their cones"""

from collections import deque

from pysat.solvers import Solver

from .model import AND, BUF, CONST0, CONST1, NAND, NOR, NOT, OR, SOURCE, XNOR, XOR

DETECTED, UNTESTABLE, ABORTED = "detected", "untestable", "aborted"


class Setup:
    """What the frame fixes: sources held at a value, sources that are
    unknown, and the nodes that are observed"""

    def __init__(self, model, fixed, unknown, observe):
        self.model = model
        self.fixed = dict(fixed)
        self.unknown = set(unknown)
        self.observe = set(observe)
        fanouts = model.fanouts()
        reach = bytearray(model.size)
        pending = deque(node for node in self.unknown)
        for node in self.unknown:
            reach[node] = 1
        while pending:
            node = pending.popleft()
            for load in fanouts[node]:
                if not reach[load]:
                    reach[load] = 1
                    pending.append(load)
        self.unknown_cone = reach


class Target:
    """One fault's miter: the good cone and the faulty copy of the fault's
    fanout, with rails of the three-valued encoding where an unknown can
    reach"""

    def __init__(self, setup, injections):
        self.setup = setup
        self.model = setup.model
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([self.true])
        self.good = {}
        self.faulty = {}
        self.forced = dict(injections)

    def variable(self):
        self.count += 1
        return self.count

    def constant(self, value):
        return (self.true, -self.true) if value else (-self.true, self.true)

    def conjunction(self, literals):
        literals = [literal for literal in literals if literal != self.true]
        if any(literal == -self.true for literal in literals):
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        result = self.variable()
        for literal in literals:
            self.clauses.append([-result, literal])
        self.clauses.append([result] + [-literal for literal in literals])
        return result

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (self.true, -self.true):
            return second if first == -self.true else -second
        if second in (self.true, -self.true):
            return first if second == -self.true else -first
        result = self.variable()
        self.clauses += [[-result, first, second], [-result, -first, -second],
                         [result, -first, second], [result, first, -second]]
        return result

    def rails(self, node, inputs, dual):
        """(h, l) of a node from its inputs' rails"""
        op = self.model.op[node]
        if op == BUF:
            return inputs[0]
        if op == NOT:
            return (inputs[0][1], inputs[0][0])
        if op in (AND, NAND, OR, NOR):
            if op in (OR, NOR):
                inputs = [(low, high) for high, low in inputs]
            high = self.conjunction([rail[0] for rail in inputs])
            low = self.disjunction([rail[1] for rail in inputs]) if dual else -high
            if op in (OR, NOR):
                high, low = low, high
            return (low, high) if op in (NAND, NOR) else (high, low)
        if op in (XOR, XNOR):
            result = inputs[0]
            for other in inputs[1:]:
                if dual:
                    high = self.disjunction([self.conjunction([result[0], other[1]]),
                                             self.conjunction([result[1], other[0]])])
                    low = self.disjunction([self.conjunction([result[0], other[0]]),
                                            self.conjunction([result[1], other[1]])])
                    result = (high, low)
                else:
                    high = self.exclusive(result[0], other[0])
                    result = (high, -high)
            return (result[1], result[0]) if op == XNOR else result
        raise ValueError(f"node {node}: op {op} has no encoding")

    def good_rails(self, node):
        """Rails of a node in the good machine, encoding its fan-in cone"""
        if node in self.good:
            return self.good[node]
        stack = [node]
        model = self.model
        while stack:
            current = stack[-1]
            if current in self.good:
                stack.pop()
                continue
            op = model.op[current]
            if op == CONST0 or op == CONST1:
                self.good[current] = self.constant(op == CONST1)
                stack.pop()
                continue
            if op == SOURCE:
                if current in self.setup.fixed:
                    self.good[current] = self.constant(self.setup.fixed[current])
                elif current in self.setup.unknown:
                    self.good[current] = (self.true, self.true)
                else:
                    variable = self.variable()
                    self.good[current] = (variable, -variable)
                stack.pop()
                continue
            missing = [source for source in model.fanin_lists[current] if source not in self.good]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            inputs = [self.good[source] for source in model.fanin_lists[current]]
            self.good[current] = self.rails(current, inputs, bool(self.setup.unknown_cone[current]))
        return self.good[node]

    def build(self):
        """Faulty copy of the fault's fanout and the detection clause.
        Returns False where no observed node can see the fault."""
        model = self.model
        fanouts = model.fanouts()
        cone = set(self.forced)
        pending = deque(self.forced)
        while pending:
            node = pending.popleft()
            for load in fanouts[node]:
                if load not in cone:
                    cone.add(load)
                    pending.append(load)
        observed = sorted(node for node in cone if node in self.setup.observe)
        if not observed:
            return False
        for node in sorted(cone):
            if node in self.forced:
                self.faulty[node] = self.constant(self.forced[node])
                self.good_rails(node)
                continue
            inputs = [self.faulty[source] if source in self.faulty else self.good_rails(source)
                      for source in model.fanin_lists[node]]
            self.faulty[node] = self.rails(node, inputs, bool(self.setup.unknown_cone[node]))
        differences = []
        for node in observed:
            good_high, good_low = self.good_rails(node)
            faulty_high, faulty_low = self.faulty[node]
            one_zero = self.conjunction([good_high, -good_low, faulty_low, -faulty_high])
            zero_one = self.conjunction([good_low, -good_high, faulty_high, -faulty_low])
            differences += [one_zero, zero_one]
        differences = [literal for literal in differences if literal != -self.true]
        if not differences:
            return False
        self.clauses.append(differences)
        return True

    def solve(self, conflicts, solver_name="cadical153"):
        """DETECTED with the free sources' values, UNTESTABLE, or ABORTED"""
        if not self.build():
            return UNTESTABLE, None
        with Solver(name=solver_name, bootstrap_with=self.clauses) as solver:
            solver.conf_budget(conflicts)
            result = solver.solve_limited()
            if result is None:
                return ABORTED, None
            if not result:
                return UNTESTABLE, None
            values = set(literal for literal in solver.get_model() if literal > 0)
        assignment = {}
        for node, (high, _) in self.good.items():
            if self.model.op[node] == SOURCE and node not in self.setup.fixed and node not in self.setup.unknown:
                assignment[node] = int(high in values)
        return DETECTED, assignment


def target(setup, injections, conflicts):
    return Target(setup, injections).solve(conflicts)
