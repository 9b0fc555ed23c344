#!/usr/bin/env python3
"""Spare flops of a metal-only fix named as their registers"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import SPARE_NAME  # noqa: E402
import spare_connections  # noqa: E402

INSTANCE = re.compile(r"^([ \t]*)(\\\S+|[\w$]+)(\s+)(\\\S+\s|[\w$]+)(\s*)\(((?:[^;])*?)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?(?:\[[^\]]*\])?|[^()]*?)\s*\)")
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")

# A spare flop whose clear stays tied high is a plain rising-edge register,
# which synthesis names after its output with this suffix
PLAIN_REGISTER = "$_DFF_P_"


def say(message):
    print(f"fix_registers: {message}", flush=True)


def refuse(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def escape(name):
    return name if PLAIN.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument(spare_connections.OPTION, dest="connections", required=True,
                        help=spare_connections.OPTION_HELP)
    parser.add_argument("--tie-back", metavar="NET",
                        help="put every spare gate input that the fix moved onto NET back on its group's low tie")
    args = parser.parse_args()

    try:
        connections = spare_connections.read(args.connections)
    except spare_connections.ListError as error:
        refuse(str(error))
    text = Path(args.netlist).read_text()
    instances = {plain(match.group(4)): match for match in INSTANCE.finditer(text)}

    # Map each spare flop in use to the register on its output
    renames = {}
    for instance, pins in connections.pins.items():
        found = SPARE_NAME.match(instance)
        if not found or found.group(2) != "flop":
            continue
        if "Q" not in pins:
            refuse(f"{instance} is in use, but the list gives no net on its Q")
        if "RESET_B" in pins:
            refuse(f"{instance} RESET_B is on {pins['RESET_B']}; only a flop whose clear stays tied is named")
        register = pins["Q"] + PLAIN_REGISTER
        if register in instances:
            refuse(f"{register} is already an instance of {args.netlist}")
        renames[instance] = register
    if not renames:
        refuse(f"{args.connections} puts no spare flop in use")

    # Moved gate inputs for a bad copy
    tie_backs = {}
    if args.tie_back:
        for instance, pins in connections.pins.items():
            found = SPARE_NAME.match(instance)
            if not found or found.group(2) in ("flop", "tie"):
                continue
            for pin, net in pins.items():
                if net == args.tie_back and pin not in ("X", "Y"):
                    tie_backs.setdefault(instance, []).append((pin, f"spare_{found.group(1)}_lo"))
        if not tie_backs:
            refuse(f"no spare gate input of {args.connections} is on {args.tie_back}")

    # Rewrite the instance statements, last first
    edits = []
    for instance in sorted(set(renames) | set(tie_backs)):
        match = instances.get(instance)
        if match is None:
            refuse(f"{instance}, which {args.connections} puts in use, is not in {args.netlist}")
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(6))}
        body = match.group(6)
        name = match.group(4)
        if instance in renames:
            register = renames[instance]
            if pins.get("Q") != plain(register.removesuffix(PLAIN_REGISTER)):
                refuse(f"{instance} Q is on {pins.get('Q')} in {args.netlist}, not on the list's net")
            name = escape(register)
            say(f"{instance} is {register}")
        for pin, tie in tie_backs.get(instance, []):
            if pins.get(pin) != args.tie_back:
                refuse(f"{instance} {pin} is on {pins.get(pin)} in {args.netlist}, not on {args.tie_back}")
            if not re.search(rf"[(,\s]{re.escape(tie)}\s*[,)]", text):
                refuse(f"no tie net {tie} in {args.netlist}")
            body = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}({tie})", body)
            say(f"{instance} {pin} put back on {tie}")
        statement = f"{match.group(1)}{match.group(2)}{match.group(3)}{name}{match.group(5)}({body});"
        edits.append((match.start(), match.end(), statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    say(f"{len(renames)} spare flops named as registers, {sum(map(len, tie_backs.values()))} inputs tied back, "
        f"wrote {args.output}")


if __name__ == "__main__":
    main()
