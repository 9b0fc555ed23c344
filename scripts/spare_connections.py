#!/usr/bin/env python3
"""Connection list of a metal-only fix"""

import argparse
import sys
from pathlib import Path

OPTION = "--spare-connections"
OPTION_HELP = ("connection list of a metal-only fix (instance, pin, net); the spares that it names are in use "
               "and count as ordinary cells")


class ListError(Exception):
    """A connection list that cannot be read"""

    def __init__(self, path, problems):
        super().__init__(f"{path}: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
        self.problems = [f"{path}: {problem}" for problem in problems]


class Connections:
    """The pins that the fix connects, with their nets"""

    def __init__(self, path):
        self.path = Path(path)
        self.pins = {}
        self.lines = {}
        problems = []
        try:
            text = self.path.read_text()
        except OSError as error:
            raise ListError(path, [f"cannot read the connection list: {error.strerror}"])

        for number, line in enumerate(text.splitlines(), 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.rstrip("\r").split("\t")

            # Drop a trailing comment in a field of its own
            if len(fields) > 3 and fields[3].lstrip().startswith("#"):
                fields = fields[:3]
            while len(fields) > 3 and not fields[-1].strip():
                fields.pop()
            if len(fields) != 3:
                problems.append(f"line {number}: {len(fields)} tab-separated fields, 3 expected "
                                "(instance, pin, net)")
                continue
            instance, pin, net = (field.strip() for field in fields)
            bad = [field for field in (instance, pin, net) if not field or any(space in field for space in " \t")]
            if bad:
                problems.append(f"line {number}: empty field or a name with a blank")
                continue
            escaped = [field for field in (instance, pin, net) if "\\" in field]
            if escaped:
                problems.append(f"line {number}: '{escaped[0]}' is escaped; the list takes names unescaped")
                continue
            if pin in self.pins.get(instance, {}):
                problems.append(f"line {number}: {instance} {pin} is listed twice "
                                f"(first on line {self.lines[instance, pin]})")
                continue
            self.pins.setdefault(instance, {})[pin] = net
            self.lines[instance, pin] = number

        if not self.pins and not problems:
            problems.append("the connection list names no pin")
        if problems:
            raise ListError(path, problems)

    def __len__(self):
        return len(self.lines)

    def rows(self):
        """Every listed pin as (instance, pin, net), in the list's order"""
        return [(instance, pin, self.pins[instance][pin])
                for (instance, pin), _ in sorted(self.lines.items(), key=lambda item: item[1])]

    def used(self, spares):
        """The spares among the listed instances"""
        return {name for name in spares if name in self.pins}

    def absent(self, instances):
        """Listed instances that are not among the given ones"""
        return sorted(name for name in self.pins if name not in instances)

    def listed(self, instance, pin):
        return pin in self.pins.get(instance, {})

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)


def read(path):
    """The list at path, or None without one"""
    return Connections(path) if path else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="connection list")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    args = parser.parse_args()
    try:
        connections = Connections(args.list)
    except ListError as error:
        for problem in error.problems:
            print(f"spare_connections: FAIL: {problem}", flush=True)
        sys.exit(1)

    # Print the spares in use with their pins
    spares = sorted(name for name in connections.pins if name.startswith(args.spare_prefix))
    print(f"spare_connections: {len(connections)} pins of {len(connections.pins)} instances, "
          f"{len(spares)} spares in use", flush=True)
    for name in spares:
        pins = " ".join(f"{pin}={net}" for pin, net in connections.pins[name].items())
        print(f"spare_connections:   {name} {pins}", flush=True)


if __name__ == "__main__":
    main()
