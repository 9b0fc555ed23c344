#!/usr/bin/env python3
"""Banned cells, changed share, SRAM places and pins of the ECO layout"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402
from netlist import CELL_LEF  # noqa: E402
from simulation import SRAM_LEF  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SHARE_LIMIT = 6.0
# Fill, decap, tap and end cells carry no logic and are not instances of the
# netlist. Antenna diodes join signal nets, so they count like other cells.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def say(message):
    print(f"check_eco: {message}", flush=True)


def read_classes(lef_files):
    """The CLASS of every macro in the LEF views"""
    classes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
    return classes


def read_banned(path):
    """Banned masters or patterns, one a line, with # comments"""
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#")[0].strip()
        if name:
            names.append(name)
    if not names:
        raise ValueError(f"{path} names no banned cell")
    return names


def statements(lines, section):
    """The statements of a DEF section, each from '-' to ';', whitespace made single"""
    inside = False
    current = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        if not current and not stripped.startswith("-"):
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(" ".join(current).split())
            current = []


def read_def(path):
    """Components (name: master, status, x, y, orient) and pins (name: statement) of a DEF"""
    lines = Path(path).read_text().splitlines()
    components = {}
    for text in statements(lines, "COMPONENTS"):
        words = text.split()
        placed = PLACEMENT.search(text)
        if len(words) < 3 or not placed:
            raise ValueError(f"{path}: cannot read the component '{text[:80]}'")
        status, x, y, orient = placed.groups()
        components[words[1]] = (words[2], status, int(x or 0), int(y or 0), orient or "")
    pins = {}
    for text in statements(lines, "PINS"):
        pins[text.split()[1]] = text
    if not components:
        raise ValueError(f"{path} has no components")
    return components, pins, read_connections(path)


def read_connections(path):
    """The net on each instance pin (instance: {pin: net}), read as the floorplan check reads a DEF"""
    connections = {}
    for (instance, pin), net in floorplan.Def(path).net_of.items():
        if instance != "PIN":
            connections.setdefault(instance, {})[pin] = net
    if not connections:
        raise ValueError(f"{path} has no net connections")
    return connections


def is_physical(master, classes):
    if master not in classes:
        raise ValueError(f"no LEF view for {master}")
    return classes[master].startswith(PHYSICAL_CLASSES)


def compare(frozen, eco, banned, classes, limit, frozen_nets, eco_nets):
    """Changes of the ECO layout against the frozen one. Returns the counts,
    the figures for the report and the faults."""
    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in banned)

    frozen_logic = {name: entry for name, entry in frozen.items() if not is_physical(entry[0], classes)}
    eco_logic = {name: entry for name, entry in eco.items() if not is_physical(entry[0], classes)}
    replaced = {name for name, entry in frozen_logic.items() if is_banned(entry[0])}
    base = len(frozen_logic) - len(replaced)
    kinds = {"removed": [], "resized": [], "moved": [], "reconnected": [], "added": []}
    for name, (master, _, x, y, orient) in frozen_logic.items():
        if name in replaced:
            continue
        if name not in eco_logic:
            kinds["removed"].append(name)
            continue
        new_master, _, new_x, new_y, new_orient = eco_logic[name]
        if new_master != master:
            kinds["resized"].append(name)
        elif (new_x, new_y, new_orient) != (x, y, orient):
            kinds["moved"].append(name)
        elif frozen_nets.get(name, {}) != eco_nets.get(name, {}):
            kinds["reconnected"].append(name)
    kinds["added"] = sorted(set(eco_logic) - set(frozen_logic))
    changed = sum(len(names) for names in kinds.values())
    share = 100.0 * changed / base if base else 100.0

    faults = []
    left = sorted(name for name, entry in eco_logic.items() if is_banned(entry[0]))
    if left:
        examples = ", ".join(f"{name} ({eco_logic[name][0]})" for name in left[:5])
        faults.append(f"{len(left)} banned instances in the ECO layout, such as {examples}")
    if limit is not None and share > limit:
        faults.append(f"{changed} changed instances are {share:.2f}% of the {base} frozen ones that are not banned, "
                      f"over {limit}%")
    replacements = sum(1 for name in replaced if name in eco_logic)
    figures = {"frozen": len(frozen_logic), "banned": len(replaced), "base": base, "replacements": replacements,
               "changed": changed, "share": share, "left": len(left),
               "diodes": sum(1 for name in kinds["added"] if classes[eco_logic[name][0]].startswith("CORE ANTENNACELL"))}
    return kinds, figures, faults


def compare_macros(frozen, eco, classes):
    """Every block of the frozen layout at the same place, orientation and status"""
    rows = []
    faults = []
    for name, (master, status, x, y, orient) in sorted(frozen.items()):
        if classes.get(master) != "BLOCK":
            continue
        now = eco.get(name)
        if now is None:
            faults.append(f"{name} is missing from the ECO layout")
            rows.append((name, f"{status} ({x} {y}) {orient}", "missing"))
            continue
        rows.append((name, f"{status} ({x} {y}) {orient}", f"{now[1]} ({now[2]} {now[3]}) {now[4]}"))
        if now != (master, status, x, y, orient):
            faults.append(f"{name} was {master} {status} at ({x} {y}) {orient}, "
                          f"and is {now[0]} {now[1]} at ({now[2]} {now[3]}) {now[4]}")
    if not rows:
        faults.append("the frozen layout has no macro")
    return rows, faults


def compare_pins(frozen, eco):
    faults = []
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            faults.append(f"pin {name} is missing from the ECO layout")
        elif name not in frozen:
            faults.append(f"pin {name} is new in the ECO layout")
        elif frozen[name] != eco[name]:
            faults.append(f"pin {name} changed: '{frozen[name][:120]}' became '{eco[name][:120]}'")
    return faults


def config_vars(path):
    """[vars] of a sign-off configuration and the files that it includes"""
    config = tomllib.loads(Path(path).read_text())
    found = dict(config.get("vars", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        inner = Path(name) if Path(name).is_absolute() else ROOT / name
        if not inner.is_file():
            raise ValueError(f"{path} includes {name}, which is missing")
        found.update(tomllib.loads(inner.read_text()).get("vars", {}))
    return found


def compare_config(path, figures):
    """The banned and base counts that the sign-off goal takes, against the layout's"""
    given = config_vars(path)
    faults = []
    for key in ("banned", "base"):
        if key not in given:
            faults.append(f"{path} gives no {key} under [vars]")
        elif int(given[key]) != figures[key]:
            faults.append(f"{path} gives {key} = {given[key]}, and the frozen layout has {figures[key]}")
    return faults


def write_report(path, args, kinds, figures, macros, pins):
    lines = [f"ECO layout {args.eco_def}", f"against the frozen layout {args.frozen_def}", ""]
    lines += [f"{'instances':44s} {'count':>8s}",
              f"{'frozen logic instances':44s} {figures['frozen']:8d}",
              f"{'  of them banned':44s} {figures['banned']:8d}",
              f"{'  others (the base)':44s} {figures['base']:8d}",
              f"{'banned instances replaced under their name':44s} {figures['replacements']:8d}",
              f"{'banned instances left':44s} {figures['left']:8d}"]
    for kind, names in kinds.items():
        lines.append(f"{'changed: ' + kind:44s} {len(names):8d}")
    lines += [f"{'changed in all':44s} {figures['changed']:8d}",
              f"{'changed share (%)':44s} {figures['share']:8.2f}",
              f"{'limit (%)':44s} {args.limit:8.2f}" if args.limit is not None else f"{'limit (%)':44s} {'none':>8s}",
              f"{'  of the added, antenna diodes':44s} {figures['diodes']:8d}", ""]
    lines += [f"{'macro':40s} {'frozen':30s} ECO"] + [f"{name:40s} {was:30s} {now}" for name, was, now in macros]
    lines += ["", f"pins: {pins} compared"]
    for kind, names in kinds.items():
        lines += ["", f"{kind}:"] + [f"  {name}" for name in names]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--lef", nargs="+", default=[str(CELL_LEF), str(SRAM_LEF)])
    parser.add_argument("--limit", type=float, default=SHARE_LIMIT, help="most changed instances, in percent")
    parser.add_argument("--no-limit", action="store_true", help="record the share without a bound")
    parser.add_argument("--report", help="file for the full list of changes")
    parser.add_argument("--config", help="sign-off configuration whose [vars] give the banned and base counts")
    args = parser.parse_args()

    inputs = [args.frozen_def, args.eco_def, args.banned] + args.lef + ([args.config] if args.config else [])
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        finish([f"{path} is missing" for path in missing])
    try:
        banned = read_banned(args.banned)
        classes = read_classes(args.lef)
        say(f"reading {args.frozen_def}")
        frozen, frozen_pins, frozen_nets = read_def(args.frozen_def)
        say(f"reading {args.eco_def}")
        eco, eco_pins, eco_nets = read_def(args.eco_def)
        if args.no_limit:
            args.limit = None
        kinds, figures, faults = compare(frozen, eco, banned, classes, args.limit, frozen_nets, eco_nets)
    except ValueError as error:
        finish([str(error)])

    say(f"{figures['banned']} banned instances in the frozen layout, {figures['replacements']} replaced under "
        f"their own names, {figures['left']} banned instances left")
    say(f"changed: {', '.join(f'{len(names)} {kind}' for kind, names in kinds.items())}; "
        f"{figures['changed']} of {figures['base']} is {figures['share']:.2f}% ({f'limit {args.limit}%' if args.limit is not None else 'recorded, no limit'})")
    macros, macro_faults = compare_macros(frozen, eco, classes)
    for name, was, now in macros:
        say(f"macro {name}: {was} -> {now}")
    pin_faults = compare_pins(frozen_pins, eco_pins)
    say(f"pins: {len(frozen_pins)} in the frozen layout, {len(eco_pins)} in the ECO layout, "
        f"{len(pin_faults)} differ")
    config_faults = []
    if args.config:
        try:
            config_faults = compare_config(args.config, figures)
        except (tomllib.TOMLDecodeError, ValueError) as error:
            config_faults = [f"{args.config}: {error}"]
        verdict = "differ from the layout's" if config_faults else "are the layout's"
        say(f"{args.config}: the banned and base counts {verdict}")
    if args.report:
        write_report(args.report, args, kinds, figures, macros, len(frozen_pins))
        say(f"wrote {args.report}")
    finish(faults + macro_faults + pin_faults + config_faults)


def finish(faults):
    for fault in faults[:20]:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
