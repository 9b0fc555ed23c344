#!/usr/bin/env python3
"""Move one instance pin to another net in a DEF's connections"""

import argparse
import re
import sys
from pathlib import Path


def say(message):
    print(f"move_pin: {message}", flush=True)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instance", required=True, help="unescaped instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="unescaped name of the net that takes the pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.def_file).read_text()
    except OSError as error:
        sys.exit(f"move_pin: cannot read {args.def_file}: {error.strerror}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"move_pin: {args.def_file} has no NETS section")
    head, nets, tail = text[:start], text[start:end], text[end:]

    # Take the pin off the net that holds it
    connection = re.compile(r"\(\s*" + re.escape(escaped(args.instance)) + r"\s+" + re.escape(args.pin) + r"\s*\)\s*")
    found = list(connection.finditer(nets))
    if len(found) != 1:
        sys.exit(f"move_pin: {args.instance}/{args.pin} is on {len(found)} nets, 1 expected")
    old_net = re.findall(r"\n\s*-\s+(\S+)", nets[:found[0].start()])[-1]
    nets = nets[:found[0].start()] + nets[found[0].end():]

    # Add it to the named net's connections
    entry = re.compile(r"(\n\s*-\s+" + re.escape(escaped(args.net)) + r"\s)")
    match = entry.search(nets)
    if not match:
        sys.exit(f"move_pin: no net {args.net}")
    pin_text = f"( {escaped(args.instance)} {args.pin} ) "
    nets = nets[:match.end()] + pin_text + nets[match.end():]

    Path(args.output).write_text(head + nets + tail)
    say(f"{args.instance}/{args.pin} moved from {old_net} to {escaped(args.net)}, written to {args.output}")


if __name__ == "__main__":
    main()
