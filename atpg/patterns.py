"""Scan pattern file"""

import re
from dataclasses import dataclass, field
from pathlib import Path

FORMAT = "scan-patterns 1"
KINDS = ("capture", "reset")
PORT_BIT = re.compile(r"[A-Za-z_]\w*(\[\d+\])?$")
SHA256 = re.compile(r"[0-9a-f]{64}$")
NUMBER = re.compile(r"\d+(\.\d+)?$")
COUNT = re.compile(r"\d+$")
BINARY = re.compile(r"[01]*$")
MASKED = re.compile(r"[01X]*$")
KEYWORDS = {"format", "design", "netlist", "period_ns", "hold", "chain", "inputs", "outputs", "flush",
            "in", "out", "pattern", "load", "unload", "force", "strobe", "end"}


@dataclass
class Chain:
    index: int
    length: int
    scan_in: str
    scan_out: str


@dataclass
class Flush:
    cycles: int
    scan_in: list = field(default_factory=list)
    scan_out: list = field(default_factory=list)


@dataclass
class Pattern:
    number: int
    kind: str
    load: list = field(default_factory=list)
    unload: list = field(default_factory=list)
    force: str = None
    strobe: str = None


@dataclass
class PatternSet:
    design: str
    netlist: str
    period_ns: float
    hold: dict
    chains: list
    inputs: list
    outputs: list
    flush: Flush
    patterns: list = field(default_factory=list)


class Reader:
    """Statements of a pattern file, one at a time, with their line numbers"""

    def __init__(self, name, lines):
        self.path = name
        self.lines = []
        self.position = 0
        self.number = 1
        for self.number, line in enumerate(lines, 1):
            words = line.split()
            if words and not words[0].startswith("#"):
                if words[0] not in KEYWORDS:
                    self.fail(f"unknown statement '{words[0]}'")
                self.lines.append((self.number, words))
        self.end = self.number

    def fail(self, message, number=None):
        raise ValueError(f"{self.path}:{number or self.number}: {message}")

    def peek(self):
        if self.position < len(self.lines):
            return self.lines[self.position][1][0]
        return None

    def take(self, keyword, count=None):
        """The next statement, which must start with keyword and, if count
        is given, have exactly count words after it"""
        if self.position >= len(self.lines):
            self.number = self.end
            self.fail(f"file ends where '{keyword}' is expected")
        self.number, words = self.lines[self.position]
        self.position += 1
        if words[0] != keyword:
            self.fail(f"'{words[0]}' where '{keyword}' is expected")
        if count is not None and len(words) != count + 1:
            self.fail(f"'{keyword}' takes {count} values, found {len(words) - 1}")
        return words[1:]

    def fail_next(self, message):
        self.number = self.lines[self.position][0]
        self.fail(message)

    def count(self, text, what):
        if not COUNT.match(text):
            self.fail(f"{what} '{text}' is not a whole number")
        return int(text)

    def string(self, text, length, allowed, what):
        if len(text) != length:
            self.fail(f"{what} has {len(text)} characters, expected {length}")
        pattern, characters = allowed
        if not pattern.match(text):
            bad = next(character for character in text if character not in characters)
            self.fail(f"{what} holds '{bad}', only {'/'.join(characters)} are allowed")
        return text


def read_chain_block(reader, keywords, lengths, allowed, what, start):
    """One string for each chain under each keyword, in any order, each
    exactly once. A missing one is reported at line start."""
    found = {keyword: {} for keyword in keywords}
    while reader.peek() in keywords:
        keyword = reader.peek()
        index, text = reader.take(keyword, 2)
        chain = reader.count(index, "chain")
        if chain >= len(lengths):
            reader.fail(f"{what}: no chain {chain}")
        if chain in found[keyword]:
            reader.fail(f"{what}: second '{keyword}' line for chain {chain}")
        found[keyword][chain] = reader.string(text, lengths[chain], allowed[keyword],
                                              f"{what}: '{keyword}' of chain {chain}")
    for keyword in keywords:
        missing = [str(chain) for chain in range(len(lengths)) if chain not in found[keyword]]
        if missing:
            reader.fail(f"{what}: no '{keyword}' line for chain {', '.join(missing)}", start)
    return [[found[keyword][chain] for chain in range(len(lengths))] for keyword in keywords]


def port_bits(reader, words, what):
    if not words:
        reader.fail(f"'{what}' names no port")
    for word in words:
        if not PORT_BIT.match(word):
            reader.fail(f"'{word}' is not a port bit name")
    duplicates = sorted({word for word in words if words.count(word) > 1})
    if duplicates:
        reader.fail(f"'{what}' names {', '.join(duplicates)} twice")
    return list(words)


def read(path):
    with open(path) as text:
        return parse(text, path)


def parse(lines, name="<text>"):
    reader = Reader(name, lines)
    binary = (BINARY, "01")
    masked = (MASKED, "01X")

    # Header
    if reader.take("format", 2) != FORMAT.split():
        reader.fail(f"format is not '{FORMAT}'")
    design = reader.take("design", 1)[0]
    netlist = reader.take("netlist", 1)[0]
    if not SHA256.match(netlist):
        reader.fail("netlist is not a sha256 in lowercase hex")
    period = reader.take("period_ns", 1)[0]
    if not NUMBER.match(period) or float(period) <= 0:
        reader.fail(f"period_ns '{period}' is not a positive number")
    hold = {}
    for word in reader.take("hold"):
        name, equals, value = word.partition("=")
        if not equals or not PORT_BIT.match(name) or value not in ("0", "1"):
            reader.fail(f"hold '{word}' is not PORT=0 or PORT=1")
        if name in hold:
            reader.fail(f"hold names {name} twice")
        hold[name] = int(value)

    # Chains
    chains = []
    while reader.peek() == "chain":
        index, length, scan_in, scan_out = reader.take("chain", 4)
        if reader.count(index, "chain index") != len(chains):
            reader.fail(f"chain {index} where chain {len(chains)} is expected")
        length = reader.count(length, "chain length")
        if length < 1:
            reader.fail("chain length is 0")
        for port in (scan_in, scan_out):
            if not PORT_BIT.match(port):
                reader.fail(f"'{port}' is not a port bit name")
        chains.append(Chain(len(chains), length, scan_in, scan_out))
    if not chains:
        reader.take("chain")
    lengths = [chain.length for chain in chains]

    inputs = port_bits(reader, reader.take("inputs"), "inputs")
    outputs = port_bits(reader, reader.take("outputs"), "outputs")

    # Flush
    cycles = reader.count(reader.take("flush", 1)[0], "flush cycles")
    if cycles < 1:
        reader.fail("flush cycles is 0")
    scan_in, scan_out = read_chain_block(reader, ("in", "out"), [cycles] * len(chains),
                                         {"in": binary, "out": masked}, "flush", reader.number)
    flush = Flush(cycles, scan_in, scan_out)

    # Patterns
    patterns = []
    while reader.peek() == "pattern":
        number, kind = reader.take("pattern", 2)
        if reader.count(number, "pattern number") != len(patterns) + 1:
            reader.fail(f"pattern {number} where pattern {len(patterns) + 1} is expected")
        if kind not in KINDS:
            reader.fail(f"pattern kind '{kind}' is neither {' nor '.join(KINDS)}")
        start = reader.number
        what = f"pattern {number}"
        pattern = Pattern(len(patterns) + 1, kind)
        while reader.peek() in ("load", "unload", "force", "strobe"):
            keyword = reader.peek()
            if keyword in ("force", "strobe"):
                words = reader.take(keyword, 1)
                if kind != "capture":
                    reader.fail(f"{what}: a {kind} pattern has no '{keyword}'")
                if getattr(pattern, keyword) is not None:
                    reader.fail(f"{what}: second '{keyword}' line")
                if keyword == "force":
                    pattern.force = reader.string(words[0], len(inputs), binary, f"{what}: force")
                else:
                    pattern.strobe = reader.string(words[0], len(outputs), masked, f"{what}: strobe")
            else:
                if getattr(pattern, keyword):
                    reader.fail_next(f"{what}: a second set of '{keyword}' lines")
                block = read_chain_block(reader, (keyword,), lengths,
                                         {"load": binary, "unload": masked}, what, start)[0]
                setattr(pattern, keyword, block)
        for keyword in ("load", "unload"):
            if not getattr(pattern, keyword):
                reader.fail(f"{what}: no '{keyword}' lines", start)
        if kind == "capture":
            for keyword in ("force", "strobe"):
                if getattr(pattern, keyword) is None:
                    reader.fail(f"{what}: no '{keyword}' line", start)
        patterns.append(pattern)

    reader.take("end", 0)
    if reader.position < len(reader.lines):
        reader.number = reader.lines[reader.position][0]
        reader.fail("statement after 'end'")
    return PatternSet(design, netlist, float(period), hold, chains, inputs, outputs, flush, patterns)


def number_text(value):
    return str(int(value)) if float(value).is_integer() else repr(float(value))


def write(path, pattern_set, comments=()):
    """Write pattern_set, with comment lines at the top. Raises ValueError,
    naming the line, where the reader would refuse the text."""
    lines = [f"# {comment}" for comment in comments]
    lines += [
        f"format {FORMAT}",
        f"design {pattern_set.design}",
        f"netlist {pattern_set.netlist}",
        f"period_ns {number_text(pattern_set.period_ns)}",
        " ".join(["hold"] + [f"{name}={value}" for name, value in pattern_set.hold.items()]),
    ]
    for chain in pattern_set.chains:
        lines.append(f"chain {chain.index} {chain.length} {chain.scan_in} {chain.scan_out}")
    lines.append(" ".join(["inputs"] + pattern_set.inputs))
    lines.append(" ".join(["outputs"] + pattern_set.outputs))

    # Flush
    flush = pattern_set.flush
    lines.append(f"flush {flush.cycles}")
    lines += [f"in {index} {text}" for index, text in enumerate(flush.scan_in)]
    lines += [f"out {index} {text}" for index, text in enumerate(flush.scan_out)]

    # Patterns
    for pattern in pattern_set.patterns:
        lines.append(f"pattern {pattern.number} {pattern.kind}")
        lines += [f"load {index} {text}" for index, text in enumerate(pattern.load)]
        if pattern.kind == "capture":
            lines += [f"force {pattern.force}", f"strobe {pattern.strobe}"]
        lines += [f"unload {index} {text}" for index, text in enumerate(pattern.unload)]
    lines.append("end")

    # Refuse what read() would refuse
    parse(lines, str(path))
    Path(path).write_text("\n".join(lines) + "\n")
