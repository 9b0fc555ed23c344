#!/usr/bin/env python3
"""Pattern file reader and writer"""

import argparse
import copy
import sys
import tempfile
from pathlib import Path

ATPG = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ATPG))
import patterns  # noqa: E402
from tests.checks import Checks  # noqa: E402


def say(message):
    print(f"test_patterns: {message}", flush=True)


def sample():
    """Two short chains, a flush, one capture and one reset pattern"""
    return patterns.PatternSet(
        design="cell_scheduler", netlist="0123456789abcdef" * 4, period_ns=40,
        hold={"test_mode": 1, "rst_n": 1, "ref_rst_n": 1},
        chains=[patterns.Chain(0, 3, "scan_in[0]", "scan_out[0]"), patterns.Chain(1, 4, "scan_in[1]", "scan_out[1]")],
        inputs=["evt_valid", "scan_in[0]", "scan_in[1]"],
        outputs=["evt_ready", "scan_out[0]", "scan_out[1]"],
        flush=patterns.Flush(6, ["010101", "001100"], ["XXX010", "XXXX00"]),
        patterns=[
            patterns.Pattern(1, "capture", ["101", "1100"], ["X1X", "0011"], "100", "X01"),
            patterns.Pattern(2, "reset", ["000", "1111"], ["000", "X11X"]),
        ])


# Each case: a name, the edit of the sample's lines, and the line number
# and words that the error must name
def replace(old, new):
    def edit(lines):
        index = lines.index(old)
        return lines[:index] + ([new] if new is not None else []) + lines[index + 1:]
    return edit


def insert_after(anchor, new):
    def edit(lines):
        index = lines.index(anchor)
        return lines[:index + 1] + [new] + lines[index + 1:]
    return edit


MALFORMED = [
    ("another format version", replace("format scan-patterns 1", "format scan-patterns 2"), 1, "format"),
    ("no design line", replace("design cell_scheduler", None), 2, "'design' is expected"),
    ("netlist digest in capitals", replace(f"netlist {'0123456789abcdef' * 4}", f"netlist {'0123456789ABCDEF' * 4}"),
     3, "sha256"),
    ("short netlist digest", replace(f"netlist {'0123456789abcdef' * 4}", "netlist 0123"), 3, "sha256"),
    ("period with a unit", replace("period_ns 40", "period_ns 40ns"), 4, "period_ns"),
    ("period of zero", replace("period_ns 40", "period_ns 0"), 4, "period_ns"),
    ("hold value 2", replace("hold test_mode=1 rst_n=1 ref_rst_n=1", "hold test_mode=2 rst_n=1 ref_rst_n=1"),
     5, "hold"),
    ("hold without a value", replace("hold test_mode=1 rst_n=1 ref_rst_n=1", "hold test_mode rst_n=1"), 5, "hold"),
    ("chain out of order", replace("chain 1 4 scan_in[1] scan_out[1]", "chain 2 4 scan_in[1] scan_out[1]"),
     7, "chain 1 is expected"),
    ("chain length not a number", replace("chain 0 3 scan_in[0] scan_out[0]", "chain 0 three scan_in[0] scan_out[0]"),
     6, "whole number"),
    ("comment after a statement", replace("chain 0 3 scan_in[0] scan_out[0]",
                                          "chain 0 3 scan_in[0] scan_out[0] # first chain"), 6, "takes 4 values"),
    ("no chains", lambda lines: [line for line in lines if not line.startswith("chain ")], 6, "'chain' is expected"),
    ("input named twice", replace("inputs evt_valid scan_in[0] scan_in[1]", "inputs evt_valid scan_in[0] scan_in[0]"),
     8, "twice"),
    ("bad port name", replace("outputs evt_ready scan_out[0] scan_out[1]", "outputs evt_ready scan_out[0 scan_out[1]"),
     9, "port bit"),
    ("unknown statement", insert_after("flush 6", "pause 3"), 11, "unknown statement 'pause'"),
    ("flush of zero cycles", replace("flush 6", "flush 0"), 10, "flush cycles"),
    ("short flush input", replace("in 0 010101", "in 0 01010"), 11, "5 characters, expected 6"),
    ("X in a flush input", replace("in 1 001100", "in 1 0011X0"), 12, "'X'"),
    ("lower-case x in a flush output", replace("out 0 XXX010", "out 0 xXX010"), 13, "'x'"),
    ("no flush output of chain 1", replace("out 1 XXXX00", None), 10, "no 'out' line for chain 1"),
    ("second flush input of chain 0", insert_after("in 1 001100", "in 0 010101"), 13, "second 'in'"),
    ("flush line of a chain that does not exist", insert_after("in 1 001100", "in 2 010101"), 13, "no chain 2"),
    ("pattern numbers skip", replace("pattern 2 reset", "pattern 3 reset"), 22, "pattern 2 is expected"),
    ("unknown pattern kind", replace("pattern 2 reset", "pattern 2 transition"), 22, "kind"),
    ("X in a load", replace("load 0 101", "load 0 1X1"), 16, "'X'"),
    ("long unload", replace("unload 1 0011", "unload 1 00110"), 21, "5 characters, expected 4"),
    ("short force", replace("force 100", "force 10"), 18, "force has 2 characters"),
    ("X in a force", replace("force 100", "force 1X0"), 18, "'X'"),
    ("2 in a strobe", replace("strobe X01", "strobe X21"), 19, "'2'"),
    ("capture without a strobe", replace("strobe X01", None), 15, "no 'strobe' line"),
    ("reset with a force", insert_after("load 1 1111", "force 100"), 25, "reset pattern has no 'force'"),
    ("pattern without unload", lambda lines: [line for line in lines if line not in ("unload 0 000", "unload 1 X11X")],
     22, "no 'unload' lines"),
    ("unload of one chain missing", replace("unload 0 X1X", None), 15, "no 'unload' line for chain 0"),
    ("load lines in two sets", lambda lines: replace("unload 1 0011", "unload 1 0011\nload 0 101")(lines),
     22, "second set of 'load'"),
    ("no end", replace("end", None), 26, "'end' is expected"),
    ("statement after end", lambda lines: lines + ["pattern 3 reset"], 28, "after 'end'"),
    ("values after end", replace("end", "end now"), 27, "'end' takes 0 values"),
    ("empty file", lambda lines: ["# nothing but a comment"], 1, "'format' is expected"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", help="where the files go (a temporary folder by default)")
    args = parser.parse_args()
    folder = Path(args.build_dir or tempfile.mkdtemp(prefix="test_patterns_"))
    folder.mkdir(parents=True, exist_ok=True)
    check = Checks(say)

    # Round trip, with a comment heading
    original = sample()
    path = folder / "sample.txt"
    patterns.write(path, original, ["Written by the format test"])
    text = path.read_text()
    check("round trip", patterns.read(path) == original)
    check("comment heading", text.startswith("# Written by the format test\nformat scan-patterns 1\n"))
    path.write_text(text)
    again = folder / "again.txt"
    patterns.write(again, patterns.read(path), ["Written by the format test"])
    check("written twice, the same text", again.read_text() == text)

    # Blank and comment lines anywhere, statements in any order within a block
    lines = text.splitlines()
    spaced = lines[:9] + ["", "   # the flush"] + lines[9:]
    shuffled = spaced[:]
    first, second = shuffled.index("in 1 001100"), shuffled.index("out 0 XXX010")
    shuffled[first], shuffled[second] = shuffled[second], shuffled[first]
    path = folder / "spaced.txt"
    path.write_text("\n".join(shuffled) + "\n")
    check("blank lines, comments and block order", patterns.read(path) == original)

    # Other values survive the round trip
    other = copy.deepcopy(original)
    other.period_ns = 37.5
    other.hold["sts_ready"] = 0
    other.patterns = []
    path = folder / "other.txt"
    patterns.write(path, other)
    check("fractional period, extra hold, no patterns", patterns.read(path) == other)

    # Malformed files name the line
    base = (folder / "sample.txt").read_text().splitlines()
    body = base[1:]
    for name, edit, line, words in MALFORMED:
        edited = "\n".join(edit(body)).splitlines()
        path = folder / "malformed.txt"
        path.write_text("\n".join(edited) + "\n")
        try:
            patterns.read(path)
        except ValueError as error:
            message = str(error)
            where = f"{path}:{line}:"
            check(f"refused: {name}", message.startswith(where) and words in message, message)
            continue
        check(f"refused: {name}", False, "read without an error")

    # The writer refuses what the reader would
    broken = copy.deepcopy(original)
    broken.patterns[0].load[1] = "110"
    path = folder / "broken.txt"
    try:
        patterns.write(path, broken)
        check("writer refuses a short load", False, "written without an error")
    except ValueError as error:
        check("writer refuses a short load", "3 characters, expected 4" in str(error) and not path.exists(), str(error))

    check.finish()


if __name__ == "__main__":
    main()
