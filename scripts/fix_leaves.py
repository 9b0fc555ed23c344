#!/usr/bin/env python3
"""Clock and scan_en leaves of a metal-only fix's new flops"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

CLOCK_LEAF = re.compile(r"^clknet_leaf_\d+_clk_spine_(lane\d|core|reference)_\d+_net$")
LANE_NET = re.compile(r"^u_lane\[(\d)\]\.")
DEF_NAME = re.compile(r"\\(.)")


class LeafError(Exception):
    """An input that the script cannot read"""


def say(message):
    print(f"fix_leaves: {message}", flush=True)


def plain(name):
    """A DEF or netlist name without its escapes"""
    return DEF_NAME.sub(r"\1", name)


def read_connections(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LeafError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise LeafError(f"{path} line {number} does not parse")
        rows.append(tuple(fields))
    return rows


def read_def(path):
    """Instance origins in um, and each net's pins and routing layers"""
    places = {}
    nets = {}
    section = None
    entry = []
    try:
        stream = open(path)
    except OSError as error:
        raise LeafError(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            text = line.strip()
            if re.match(r"^(COMPONENTS|NETS) \d+ ;", text):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
                if match:
                    places[plain(match.group(1))] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
            else:
                match = re.match(r"-\s+(\S+)", joined)
                head = joined.split("+", 1)[0]
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", joined))
                if re.search(r"\bM3M4_PR|\bM4M5_PR", joined):
                    layers.add("via3")
                nets[plain(match.group(1))] = (pins, layers)
    if not places or not nets:
        raise LeafError(f"{path} has no components or nets")
    return places, nets


def read_timing(path):
    """Register pin figures: (register, pin) -> row"""
    figures = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                figures[(row["register"], row["pin"])] = {
                    key: (None if row[key] in ("INF", "-INF", "") else float(row[key]))
                    for key in ("arrival_max", "arrival_min", "slew_max", "hold_slack", "setup_slack")}
    except (OSError, KeyError, ValueError) as error:
        raise LeafError(f"cannot read {path}: {error}")
    if not figures:
        raise LeafError(f"{path} holds no registers")
    return figures


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def nearest(pins, places, spot, pin_name):
    sinks = [inst for inst, pin in pins if pin == pin_name and inst in places]
    if not sinks:
        return None, None
    inst = min(sinks, key=lambda name: distance(places[name], spot))
    return inst, distance(places[inst], spot)


def new_flops(rows):
    """Each new flop with its pins' nets, from the connection list"""
    flops = {}
    for inst, pin, net in rows:
        if re.match(r"^spare_\d{3}_flop$", inst):
            flops.setdefault(inst, {})[pin] = net
    return flops


def choose(args):
    rows = read_connections(args.connections)
    places, nets = read_def(args.def_file)
    modes = {}
    for entry in args.timing:
        mode, _, path = entry.partition("=")
        modes[mode] = read_timing(path)
    failures = 0
    for flop, pins in sorted(new_flops(rows).items()):
        spot = places[flop]
        first = pins.get("D")
        lane = LANE_NET.match(first or "")
        if not lane or "CLK" not in pins or "SCE" not in pins:
            say(f"FAIL {flop}: the list gives it no lane XOFF register, clock or scan_en net")
            failures += 1
            continue
        tree = f"lane{lane.group(1)}"
        driver = next(inst for inst, pin in nets[first][0] if pin == "Q")
        # The successor is the flop whose SCD the new flop's Q takes over
        successor = next((inst for inst, pin, net in rows if pin == "SCD" and net == pins["Q"]), None)

        clocks = []
        enables = []
        for name, (net_pins, layers) in nets.items():
            upper = sorted(layers & {"met4", "via3", "met5"})
            if CLOCK_LEAF.match(name) and f"_{tree}_" in name:
                sink, gap = nearest(net_pins, places, spot, "CLK")
                if sink and gap <= args.radius:
                    clocks.append((name, sink, gap, upper))
            elif any(pin == "SCE" for _, pin in net_pins) and not any(pin == "CLK" for _, pin in net_pins):
                sink, gap = nearest(net_pins, places, spot, "SCE")
                if sink and gap <= args.radius and not sink.startswith("spare_"):
                    enables.append((name, sink, gap, upper))

        say(f"{flop} for {first}: {len(clocks)} {tree} clock leaves and {len(enables)} scan_en leaves within "
            f"{args.radius:.0f} um")
        ranked = []
        for clock, clock_sink, clock_gap, clock_upper in clocks:
            for enable, enable_sink, enable_gap, enable_upper in enables:
                worst = None
                detail = []
                for mode, figures in modes.items():
                    capture = figures.get((clock_sink, "CLK"))
                    sce = figures.get((enable_sink, "SCE"))
                    sce_clock = figures.get((enable_sink, "CLK"))
                    scd = figures.get((successor, "SCD")) if successor else None
                    successor_clock = figures.get((successor, "CLK")) if successor else None
                    launch = figures.get((driver, "CLK"))
                    if not capture or not launch:
                        continue
                    # Capture at the new flop: the reference sink's slack moved
                    # by the difference of the two clock arrivals
                    slacks = {}
                    if sce and sce["hold_slack"] is not None and sce_clock:
                        slacks["SCE"] = sce["hold_slack"] + sce_clock["arrival_max"] - capture["arrival_max"]
                    if scd and scd["hold_slack"] is not None and successor_clock:
                        moved = successor_clock["arrival_max"] - capture["arrival_max"]
                        slacks["D"] = scd["hold_slack"] + moved
                        slacks["SCD"] = scd["hold_slack"] + moved
                        # Launch into the successor from the new flop
                        slacks["next SCD"] = scd["hold_slack"] + capture["arrival_min"] - launch["arrival_min"]
                    for pin, slack in slacks.items():
                        detail.append(f"{mode} {pin} {slack:+.3f}")
                        worst = slack if worst is None else min(worst, slack)
                if worst is None:
                    continue
                held = not clock_upper and not enable_upper
                ranked.append((held, worst >= args.margin, -(clock_gap + enable_gap), worst, clock, clock_gap,
                               enable, enable_gap, detail))
        ranked.sort(reverse=True)
        for held, _, _, worst, clock, clock_gap, enable, enable_gap, _ in ranked[:args.show]:
            say(f"  {clock} ({clock_gap:.0f} um) with {enable} ({enable_gap:.0f} um): worst predicted hold "
                f"{worst:+.3f} ns{'' if held else ', has met4 or via3'}")
        chosen = next((entry for entry in ranked if entry[4] == pins["CLK"] and entry[6] == pins["SCE"]), None)
        if chosen is None:
            say(f"FAIL {flop}: the listed pair {pins['CLK']} and {pins['SCE']} is not among the candidates")
            failures += 1
            continue
        held, margin_met, _, worst, clock, clock_gap, enable, enable_gap, detail = chosen
        say(f"  listed: {clock} ({clock_gap:.0f} um) with {enable} ({enable_gap:.0f} um): " + ", ".join(detail))
        if not held:
            say(f"FAIL {flop}: a listed leaf has met4 or via3 wiring")
            failures += 1
        elif not margin_met:
            say(f"FAIL {flop}: predicted hold {worst:+.3f} ns is under the margin of {args.margin:.3f} ns")
            failures += 1
        elif ranked and ranked[0][:2] == (True, True) and ranked[0][2] > chosen[2] + 1e-9:
            say(f"FAIL {flop}: {ranked[0][4]} with {ranked[0][6]} is nearer and meets the margin")
            failures += 1
    if failures:
        say(f"FAIL: {failures} flops")
        return 1
    say("PASS: every listed pair is the nearest that meets the hold margin with no met4 or via3")
    return 0


def report(args):
    rows = read_connections(args.connections)
    _, start_nets = read_def(args.start_def)
    _, final_nets = read_def(args.final_def)
    views = {}
    for side, entries in (("start", args.start_timing), ("final", args.final_timing)):
        for entry in entries:
            view, _, path = entry.partition("=")
            views[(side, view)] = read_timing(path)
    needed = [args.arrival_view, args.slew_view] + args.hold_views
    for side in ("start", "final"):
        for view in needed:
            if (side, view) not in views:
                raise LeafError(f"no {side} timing for {view}")

    # Leaves that the fix routes again: the clock and scan_en nets it connects
    listed = {net for _, _, net in rows}
    leaves = sorted(net for net in listed if net in final_nets and
                    any(pin in ("CLK", "SCE") for _, pin in final_nets[net][0]) and not net.startswith("spare_"))
    flops = new_flops(rows)
    lines = ["net\tsink\tpin\tarrival_ss_start\tarrival_ss_final\tslew_tt_start\tslew_tt_final"
             "\thold_ff_start\thold_ff_final\tworst_hold_view"]
    problems = []

    def figure(side, view, key, sink, pin):
        row = views[(side, view)].get((sink, pin))
        return None if row is None else row[key]

    def worst_hold(side, sink, pins):
        worst = (None, None)
        for view in args.hold_views:
            for pin in pins:
                slack = figure(side, view, "hold_slack", sink, pin)
                if slack is not None and (worst[0] is None or slack < worst[0]):
                    worst = (slack, f"{view} {pin}")
        return worst

    def text(value):
        return "-" if value is None else f"{value:.3f}"

    sinks = 0
    for net in leaves:
        pin_name = "CLK" if any(pin == "CLK" for _, pin in final_nets[net][0]) else "SCE"
        for sink, pin in final_nets[net][0]:
            if pin != pin_name:
                continue
            sinks += 1
            data_pins = ["D", "DE", "SCD", "SCE"]
            start_hold, _ = worst_hold("start", sink, data_pins)
            final_hold, where = worst_hold("final", sink, data_pins)
            arrival = [figure(side, args.arrival_view, "arrival_max", sink, pin) for side in ("start", "final")]
            slew = [figure(side, args.slew_view, "slew_max", sink, pin) for side in ("start", "final")]
            lines.append("\t".join([net, sink, pin, text(arrival[0]), text(arrival[1]), text(slew[0]), text(slew[1]),
                                    text(start_hold), text(final_hold), where or "-"]))
            if final_hold is None:
                problems.append(f"{sink}: no hold slack in the fixed layout")
            elif final_hold < 0:
                problems.append(f"{sink}: hold {final_hold:+.3f} ns at {where}")
            if pin == "CLK":
                if slew[1] is None:
                    problems.append(f"{sink}: no clock-pin slew in the fixed layout")
                elif slew[1] > args.slew_limit:
                    problems.append(f"{sink}: clock-pin slew {slew[1]:.3f} ns over {args.slew_limit:.3f} ns at tt")

    # Every tree's latest register no later than in the start
    latest = {}
    for side, nets in (("start", start_nets), ("final", final_nets)):
        for net, (pins, _) in nets.items():
            match = CLOCK_LEAF.match(net)
            if not match:
                continue
            for sink, pin in pins:
                if pin != "CLK":
                    continue
                arrival = figure(side, args.arrival_view, "arrival_max", sink, pin)
                if arrival is not None:
                    key = (side, match.group(1))
                    latest[key] = max(latest.get(key, arrival), arrival)
    trees = sorted({tree for _, tree in latest})
    summary = []
    for tree in trees:
        before = latest.get(("start", tree))
        after = latest.get(("final", tree))
        summary.append(f"{tree}: latest register {text(before)} ns before, {text(after)} ns after at ss")
        if before is None or after is None:
            problems.append(f"{tree}: no latest register figure")
        elif after > before + args.arrival_tolerance:
            problems.append(f"{tree}: latest register {after:.3f} ns, later than {before:.3f} ns before the fix")

    # The new flops' own pins, each timed in some view: scan_en is a constant
    # outside capture, so SCE is timed there alone
    for flop in sorted(flops):
        for pin in ("D", "SCD", "SCE"):
            timed = [(figure("final", view, "hold_slack", flop, pin), view) for view in args.hold_views]
            timed = [(slack, view) for slack, view in timed if slack is not None]
            if not timed:
                problems.append(f"{flop}/{pin}: not timed in any hold view")
                continue
            slack, view = min(timed)
            summary.append(f"{flop} {pin} hold {slack:+.3f} ns at {view}")
            if slack < 0:
                problems.append(f"{flop}/{pin}: hold {slack:+.3f} ns at {view}")
        slew = figure("final", args.slew_view, "slew_max", flop, "CLK")
        summary.append(f"{flop} CLK slew at {args.slew_view}: {text(slew)} ns")

    Path(args.output).write_text("\n".join(lines) + "\n")
    for line in summary:
        say(line)
    say(f"{len(leaves)} leaves routed again, {sinks} sinks reported in {args.output}")
    for problem in problems:
        say(f"problem: {problem}")
    if problems:
        say(f"FAIL: {len(problems)} problems")
        return 1
    say("PASS: every sink of the re-routed leaves meets hold and slew, and no tree's latest register is later")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("choose", help="judge the listed leaves against the others before routing")
    chooser.add_argument("--connections", required=True)
    chooser.add_argument("--def", dest="def_file", required=True, help="the start layout")
    chooser.add_argument("--timing", action="append", required=True, metavar="MODE=FILE",
                         help="register pin timing of the start layout at ff, one file per scan mode")
    chooser.add_argument("--radius", type=float, default=150.0, help="search radius around the spare flop, um")
    chooser.add_argument("--margin", type=float, default=0.1, help="least predicted hold slack, ns")
    chooser.add_argument("--show", type=int, default=3)
    reporter = commands.add_parser("report", help="every sink of the re-routed leaves, before and after")
    reporter.add_argument("--connections", required=True)
    reporter.add_argument("--start-def", required=True)
    reporter.add_argument("--final-def", required=True)
    reporter.add_argument("--start-timing", action="append", required=True, metavar="VIEW=FILE")
    reporter.add_argument("--final-timing", action="append", required=True, metavar="VIEW=FILE")
    reporter.add_argument("--arrival-view", default="func_ss_100C_1v60")
    reporter.add_argument("--slew-view", default="func_tt_025C_1v80")
    reporter.add_argument("--hold-views", nargs="+",
                          default=["func_ff_n40C_1v95", "scan_shift_ff_n40C_1v95", "scan_capture_ff_n40C_1v95"])
    reporter.add_argument("--slew-limit", type=float, default=0.135, help="clock-pin slew limit at tt, ns")
    reporter.add_argument("--arrival-tolerance", type=float, default=0.0005, help="rounding of the arrivals, ns")
    reporter.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        sys.exit(choose(args) if args.command == "choose" else report(args))
    except LeafError as error:
        sys.exit(f"fix_leaves: {error}")


if __name__ == "__main__":
    main()
