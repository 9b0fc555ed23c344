#!/usr/bin/env python3
"""Splice the routes of a metal-only fix into its patched DEF"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Cut layer of each via master, by the metal pair in its name
VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}


class SpliceError(Exception):
    """An input that does not hold together"""


def say(message):
    print(f"splice_routes: {message}", flush=True)


def read_def(path):
    """Lines of a DEF, and its NETS section as name -> entry text"""
    try:
        lines = Path(path).read_text().splitlines(keepends=True)
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path} has no NETS section")
    nets = {}
    order = []
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                raise SpliceError(f"{path}: a net entry does not parse: {text[:80]!r}")
            nets[match.group(1)] = text
            order.append(match.group(1))
            entry = []
    if entry:
        raise SpliceError(f"{path}: the NETS section ends inside an entry")
    return lines, start, end, nets, order


def connections(entry):
    """The pins of a net entry, in order"""
    head = re.split(r"\n\s*\+", entry, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def via_cut(name):
    for pair, cut in VIA_CUTS.items():
        if name.startswith(pair):
            return cut
    return None


def wiring(entry):
    """Layers and via cuts of a net's routing, with segment counts"""
    layers = Counter()
    cuts = Counter()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return layers, cuts
    for token in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)|\)\s+([A-Za-z]\w*)", "+ ROUTED" + routing[1]):
        layer, via = token.groups()
        if layer:
            if layer not in ROUTING_LAYERS:
                raise SpliceError(f"unknown routing layer {layer}")
            layers[layer] += 1
        elif via and via not in ("RECT", "MASK", "VIRTUAL", "NEW", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
            cut = via_cut(via)
            if cut is None:
                raise SpliceError(f"via {via} has no known cut layer")
            cuts[cut] += 1
    return layers, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the fix starts from")
    parser.add_argument("--patched", required=True, help="the fix's DEF, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="the held-mask session's DEF with the changed nets routed")
    parser.add_argument("--changed", required=True, help="the changed nets, one per line")
    parser.add_argument("--held-layers", nargs="+", default=["met4", "via3", "via4", "met5"],
                        help="layers that no changed net may use")
    parser.add_argument("--session-rule", default="fix_spacing",
                        help="the routing session's spacing rule, which the spliced nets do not keep")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        changed = [name for name in Path(args.changed).read_text().split() if name]
    except OSError as error:
        sys.exit(f"splice_routes: cannot read {args.changed}: {error.strerror}")
    if not changed:
        sys.exit("splice_routes: no changed nets listed")

    try:
        start_lines, start_begin, start_end, start_nets, _ = read_def(args.start)
        patched_lines, begin, end, patched_nets, order = read_def(args.patched)
        _, _, _, routed_nets, _ = read_def(args.routed)
    except SpliceError as error:
        sys.exit(f"splice_routes: {error}")

    problems = []

    # Everything outside the nets as the start has it, the writers' comments
    # aside
    outside_start = [line for line in start_lines[:start_begin] + start_lines[start_end:] if not line.startswith("#")]
    outside_patched = [line for line in patched_lines[:begin] + patched_lines[end:] if not line.startswith("#")]
    if outside_start != outside_patched:
        differ = [line for line in set(outside_patched) ^ set(outside_start)][:5]
        problems.append(f"the patched DEF differs from the start outside its nets, e.g. {differ}")

    # Every other net exactly as routed in the start
    held = 0
    for name in order:
        if name in changed:
            continue
        if name not in start_nets:
            problems.append(f"net {name} is new but not listed as changed")
        elif patched_nets[name] != start_nets[name]:
            problems.append(f"net {name} differs from the start but is not listed as changed")
        else:
            held += 1
    missing = sorted(set(start_nets) - set(patched_nets))
    if missing:
        problems.append(f"{len(missing)} nets of the start are missing, e.g. {missing[:3]}")

    # Each changed net from the routed session, with its own pins
    layer_use = Counter()
    cut_use = Counter()
    before_layers = Counter()
    before_cuts = Counter()
    rows = []
    for name in changed:
        if name not in patched_nets:
            problems.append(f"changed net {name} is not in the patched DEF")
            continue
        if name not in routed_nets:
            problems.append(f"changed net {name} is not in the routed DEF")
            continue
        if "NONDEFAULTRULE" in patched_nets[name]:
            problems.append(f"changed net {name} has a non-default rule of its own")
        entry = routed_nets[name].replace(f" + NONDEFAULTRULE {args.session_rule}", "")
        if "NONDEFAULTRULE" in entry:
            problems.append(f"changed net {name} keeps a non-default rule of the routing session")
        if sorted(connections(entry)) != sorted(connections(patched_nets[name])):
            problems.append(f"changed net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in entry:
            problems.append(f"changed net {name} is not routed")
            continue
        try:
            layers, cuts = wiring(entry)
            old_layers, old_cuts = wiring(start_nets.get(name, ""))
        except SpliceError as error:
            problems.append(f"{name}: {error}")
            continue
        over = [layer for layer in args.held_layers if layer in layers or layer in cuts]
        if over:
            problems.append(f"changed net {name} uses held layers {', '.join(over)}")
        layer_use.update(layers)
        cut_use.update(cuts)
        before_layers.update(old_layers)
        before_cuts.update(old_cuts)
        rows.append((name, len(connections(entry)), " ".join(sorted(set(layers) | set(cuts))),
                     " ".join(sorted(set(old_layers) | set(old_cuts))) or "new"))
        patched_nets[name] = entry

    # Masks that the fix touches: every layer of a changed net, before or after
    touched = sorted(set(layer_use) | set(cut_use) | set(before_layers) | set(before_cuts),
                     key=lambda layer: (ROUTING_LAYERS + list(VIA_CUTS.values())).index(layer)
                     if layer in ROUTING_LAYERS + list(VIA_CUTS.values()) else 99)

    report = [f"# Metal-only fix: {len(changed)} changed nets, {held} nets held as routed in the start", ""]
    report.append(f"{'net':56s} {'pins':>4s}  {'layers now':32s} layers before")
    for name, pins, now, before in rows:
        report.append(f"{name:56s} {pins:4d}  {now:32s} {before}")
    report.append("")
    report.append("changed masks: " + " ".join(touched))
    report.append("held masks: " + " ".join(layer for layer in args.held_layers if layer not in touched))
    for problem in problems:
        report.append(f"problem: {problem}")
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report:
        print(line)

    if problems:
        say(f"FAIL: {len(problems)} problems")
        sys.exit(1)

    body = [patched_nets[name] for name in order]
    count = f"NETS {len(order)} ;\n"
    Path(args.output).write_text("".join(patched_lines[:begin]) + count + "".join(body) + "".join(patched_lines[end:]))
    say(f"PASS: {len(changed)} nets spliced, {held} held, written to {args.output}")


if __name__ == "__main__":
    main()
