#!/usr/bin/env python3
"""Clock-pin slews of two layouts, pin by pin"""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-db", required=True)
        parser.add_argument(f"--{side}-spef", required=True)
        parser.add_argument(f"--{side}-def", help="DEF of the same layout, for the wiring of the worst nets")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layout-shell", required=True)
    parser.add_argument("--threads", type=int, default=2, help="threads of the two timing sessions together")
    parser.add_argument("--count", type=int, default=10, help="worst pins and nets to print")
    parser.add_argument("--build-dir", required=True)
    return parser.parse_args()


def time_side(args, side):
    out = os.path.join(args.build_dir, f"{side}.tsv")
    log = os.path.join(args.build_dir, f"{side}.log")
    env = dict(os.environ, LIB_FILES=" ".join(args.liberty), DB_FILE=getattr(args, f"{side}_db"),
               SPEF_FILE=getattr(args, f"{side}_spef"), SDC_FILE=args.sdc, OUT_FILE=out)
    command = [args.layout_shell, "-exit", "-no_init", "-no_splash", "-threads", str(max(1, args.threads // 2)),
               os.path.join(HERE, "clock_slews.tcl")]
    with open(log, "w") as file:
        status = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT).returncode
    if status or not os.path.exists(out):
        with open(log) as file:
            sys.stdout.write("".join(file.readlines()[-20:]))
        sys.exit(f"clock_slew_compare: the {side} session failed, see {log}")
    with open(out) as file:
        rows = {row["pin"]: row for row in csv.DictReader(file, delimiter="\t")}
    print(f"clock_slew_compare: {side}: {len(rows)} pins on {len({row['net'] for row in rows.values()})} clock nets")
    return rows


def slew(row):
    return max(float(row["rise_ps"]), float(row["fall_ps"]))


# Wiring of a few nets in a DEF
def def_wiring(path, names):
    wanted = {name.replace("[", "\\[").replace("]", "\\]"): name for name in names}
    wanted.update({name: name for name in names})
    blocks, current, in_nets = {}, None, False
    with open(path) as file:
        for line in file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                words = line.split()
                if len(words) > 1 and words[0] == "-" and words[1] in wanted:
                    current = wanted[words[1]]
                    blocks[current] = [line]
            else:
                blocks[current].append(line)
            if current is not None and line.rstrip().endswith(";"):
                current = None
    return {name: wiring("".join(text)) for name, text in blocks.items()}


def wiring(text):
    lengths = collections.defaultdict(float)
    vias = 0
    body = re.split(r";|\n\s*\+ (?!ROUTED)", text.split("+ ROUTED", 1)[1])[0] if "+ ROUTED" in text else ""
    for segment in re.split(r"\bNEW\b", body):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        points, depth, group, skip, rule_name = [], 0, [], False, False
        for word in words[1:]:
            if word == "(":
                depth, group = 1, []
            elif word == ")":
                depth = 0
                if not skip:
                    points.append(group)
                skip = False
            elif depth:
                group.append(word)
            elif word == "RECT":
                skip = True
            elif rule_name:
                rule_name = False
            elif word == "TAPERRULE":
                rule_name = True
            elif not word.isdigit() and word not in ("MASK", "STYLE", "TAPER", "VIRTUAL"):
                vias += 1
        previous = None
        for point in points:
            if previous is None:
                previous = (int(point[0]), int(point[1]))
                continue
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            lengths[words[0]] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    return {"lengths": {layer: value / 1000 for layer, value in lengths.items()}, "vias": vias,
            "rule": rule.group(1) if rule else "default"}


def layers_text(entry):
    if entry is None:
        return "not in the DEF"
    lengths = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(entry["lengths"].items()) if value)
    return f"{sum(entry['lengths'].values()):.1f} um ({lengths}), {entry['vias']} vias, rule {entry['rule']}"


def main():
    args = parse_args()
    os.makedirs(args.build_dir, exist_ok=True)

    # Time both layouts side by side
    with ThreadPoolExecutor(2) as pool:
        before, after = pool.map(lambda side: time_side(args, side), ("before", "after"))

    # Report the worst register pins
    registers = sorted((pin for pin, row in after.items() if row["kind"] == "register"),
                       key=lambda pin: (-float(after[pin]["rise_ps"]), pin))
    only = sorted(set(before) ^ set(after))
    if only:
        print(f"clock_slew_compare: {len(only)} pins on one side only, such as {', '.join(only[:5])}")
    for side, rows in (("before", before), ("after", after)):
        worst = max((slew(row), pin) for pin, row in rows.items() if row["kind"] == "register")
        print(f"clock_slew_compare: {side}: worst register clock pin {worst[0]:.1f} ps at {worst[1]}")
    print(f"\n{'pin':52} {'net':40} {'driver':16} {'before':>7} {'after':>7}  wire fF")
    for pin in registers[:args.count]:
        row, old = after[pin], before.get(pin)
        master = row["driver_master"].rpartition("__")[2]
        old_rise = old["rise_ps"] if old else "-"
        old_wire = old["wire_ff"] if old else "-"
        print(f"{pin:52} {row['net']:40} {master:16} {old_rise:>7} {row['rise_ps']:>7}  {old_wire} -> {row['wire_ff']}")

    # Rank the nets by the rise of their worst sink
    nets = {}
    for pin, row in after.items():
        if row["kind"] != "register" or pin not in before:
            continue
        worst_before, worst_after = nets.get(row["net"], (0.0, 0.0))
        nets[row["net"]] = (max(worst_before, slew(before[pin])), max(worst_after, slew(row)))
    ranked = sorted(nets, key=lambda net: nets[net][0] - nets[net][1])[:args.count]
    details = {pin_row["net"]: (before_row, pin_row) for pin, pin_row in after.items()
               if pin_row["kind"] == "driver" and (before_row := before.get(pin))}
    print(f"\n{'net':40} {'driver':16} {'loads':>5} {'worst before':>12} {'after':>7} {'wire fF':>17} {'input slew ps':>15}")
    for net in ranked:
        old, new = details.get(net, (None, None))
        driver = new["driver_master"].rpartition("__")[2] if new else "-"
        wire = f"{old['wire_ff']} -> {new['wire_ff']}" if new else "-"
        inputs = [row for row in after.values() if new and row["net"] == new["parent_net"]
                  and row["pin"].rpartition("/")[0] == new["pin"].rpartition("/")[0]]
        input_slew = "-"
        if inputs and inputs[0]["pin"] in before:
            input_slew = f"{slew(before[inputs[0]['pin']]):.1f} -> {slew(inputs[0]):.1f}"
        loads = new["loads"] if new else "-"
        print(f"{net:40} {driver:16} {loads:>5} {nets[net][0]:12.1f} {nets[net][1]:7.1f} {wire:>17} {input_slew:>15}")

    # Compare the wiring of the worst nets
    if args.before_def and args.after_def:
        worst_nets = ranked[:min(args.count, 5)]
        with ThreadPoolExecutor(2) as pool:
            old_wiring, new_wiring = pool.map(lambda path: def_wiring(path, worst_nets), (args.before_def, args.after_def))
        print()
        for net in worst_nets:
            print(f"{net}\n  before: {layers_text(old_wiring.get(net))}\n  after:  {layers_text(new_wiring.get(net))}")

    # Write the joined table
    table = os.path.join(args.build_dir, "compare.tsv")
    with open(table, "w") as file:
        file.write("pin\tkind\tnet\tdriver_master\tbefore_rise_ps\tafter_rise_ps\tbefore_wire_ff\tafter_wire_ff\n")
        for pin in sorted(after, key=lambda pin: -float(after[pin]["rise_ps"])):
            row, old = after[pin], before.get(pin, {})
            file.write("\t".join([pin, row["kind"], row["net"], row["driver_master"], old.get("rise_ps", "-"),
                                  row["rise_ps"], old.get("wire_ff", "-"), row["wire_ff"]]) + "\n")
    print(f"\nclock_slew_compare: wrote {table}")


if __name__ == "__main__":
    main()
