#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into internal wires."""

import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: no port {', '.join(missing)}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each dropped port as a wire of the same width
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text)
        if count != 1:
            sys.exit(f"drop_ports: {name} is declared {count} times as an output")
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    source, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, names))
    print(f"drop_ports: {', '.join(names)} taken off {target}")


if __name__ == "__main__":
    main()
