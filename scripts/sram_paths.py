#!/usr/bin/env python3
"""Slack at the SRAM pins of the final layout"""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_analysis as layout  # noqa: E402
import sram_views  # noqa: E402

ROOT = layout.ROOT
SRAM = layout.SRAM
SLOW = "ss_100C_1v60"
DERATE = re.compile(r"^set_timing_derate -(late|early) -cell_(delay|check) ([\d.]+) "
                    r"\[get_lib_cells \*/sky130_sram_1kbyte_1rw1r_32x256_8\]", re.M)
FAST = "ff_n40C_1v95"
GROUPS = ["dout0", "dout1", "addr0", "addr1", "din0", "wmask0", "csb0", "csb1", "web0"]
READ_GROUPS = ["dout0", "dout1"]
PIN_LINE = re.compile(r"^sram_paths: pin (\S+) (\S+) (input|output) (timed|constant|unloaded) (\S+)$", re.M)
MACRO_COUNT = re.compile(r"^sram_paths: (\d+) macros$", re.M)
BARE_LINE = re.compile(r"^sram_paths: no parasitics on the net of (\S+)$", re.M)
END_LINE = re.compile(r"^sram_paths: end of assumption (\S+)$", re.M)
PIN_NAME = re.compile(r"^(?P<instance>.*?)/(?P<group>[a-z]+\d)(\[(?P<bit>\d+)\])?$")
LANE = re.compile(r"u_lane\[(\d+)\]\.u_(\w+?)_ram\.u_macro$")


def say(message=""):
    print(f"sram_paths: {message}" if message else "", flush=True)


def place(instance):
    """(memory, lane) of a macro instance"""
    match = LANE.search(instance)
    return (match.group(2), int(match.group(1))) if match else (instance, 0)


def session(corner, check, assumptions, spef, args, build_dir):
    """{assumption: {pin: (direction, state, slack or None)}}, and faults"""
    log = build_dir / f"{args.mode}_{check}_{corner}.log"
    words = [str(word) for assumption in assumptions for word in assumption]
    env = {"LEF_FILES": layout.LEF_FILES[:2] + [args.sram_lef], "DEF_FILE": args.def_file, "SPEF_FILE": spef,
           "LIB_FILES": [layout.CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib", args.sram_lib],
           "SDC_FILE": args.sdc, "SIGNOFF_MODE": args.mode, "SIGNOFF_CORNER": corner, "SRAM": SRAM, "CHECK": check,
           "ASSUMPTIONS": words}
    say(f"timing {check} at {corner} in {args.mode}, log in {log}")
    status, text = layout.openroad(ROOT / "scripts/sram_paths.tcl", env, log)
    faults = [] if status == 0 else [f"{check} at {corner}: the session ended with exit code {status} (see {log})"]
    count = MACRO_COUNT.search(text)
    if not count or int(count.group(1)) == 0:
        faults.append(f"{check} at {corner}: no SRAM macro found (see {log})")
    bare = BARE_LINE.findall(text)
    if bare:
        faults.append(f"{check} at {corner}: {len(bare)} nets on SRAM pins without parasitics, such as {bare[0]}")
    ended = set(END_LINE.findall(text))
    found = {}
    for name, *_ in assumptions:
        if name not in ended:
            faults.append(f"{check} at {corner}: assumption {name} did not finish (see {log})")
        found[name] = {}
    for name, pin, direction, state, slack in PIN_LINE.findall(text):
        if name not in found:
            faults.append(f"{check} at {corner}: a pin line of unknown assumption {name}")
            continue
        try:
            value = None if slack == "INF" else float(slack)
        except ValueError:
            faults.append(f"{check} at {corner}: slack '{slack}' at {pin} is not a number")
            continue
        found[name][pin] = (direction, state, value)
    for name, pins in found.items():
        if not pins:
            faults.append(f"{check} at {corner}: no pin slacks under assumption {name} (see {log})")
        unconstrained = [pin for pin, (_, state, value) in pins.items() if state == "timed" and value is None]
        if unconstrained:
            faults.append(f"{check} at {corner}: {len(unconstrained)} driven SRAM pins without a timed path under "
                          f"{name}, such as {unconstrained[0]}")
    return found, faults


def tabulate(pins):
    """{(memory, group): {lane: worst slack or a state}}"""
    table = {}
    for pin, (_, state, value) in pins.items():
        match = PIN_NAME.match(pin)
        if not match:
            continue
        memory, lane = place(match.group("instance"))
        cell = table.setdefault((memory, match.group("group")), {})
        if state == "timed" and value is not None:
            held = cell.get(lane)
            cell[lane] = value if not isinstance(held, float) else min(held, value)
        elif lane not in cell:
            cell[lane] = state
    return table


def print_table(title, table):
    lanes = sorted({lane for cell in table.values() for lane in cell})
    say(title)
    say(f"{'group':14s}" + "".join(f"{f'lane {lane}':>10s}" for lane in lanes) + f"{'worst':>10s}")
    rows = sorted(table, key=lambda key: (key[0], GROUPS.index(key[1]) if key[1] in GROUPS else len(GROUPS)))
    for key in rows:
        cell = table[key]
        values = [cell[lane] for lane in lanes if isinstance(cell.get(lane), float)]
        shown = "".join(f"{cell[lane]:10.3f}" if isinstance(cell.get(lane), float) else f"{cell.get(lane, '-'):>10s}"
                        for lane in lanes)
        say(f"{key[0] + ' ' + key[1]:14s}{shown}" + (f"{min(values):10.3f}" if values else f"{'-':>10s}"))


def worst_of(pins, groups=None):
    values = [(value, pin) for pin, (_, state, value) in pins.items() if state == "timed" and value is not None
              and (groups is None or PIN_NAME.match(pin) and PIN_NAME.match(pin).group("group") in groups)]
    return min(values) if values else (None, None)


def carried_read(chosen, stressed, late, stressed_late):
    """The largest read delay each read pin can take at zero slack, from
    the slack under two read derates, with the macro's own delay"""
    carried = {}
    for pin, (_, state, value) in chosen.items():
        other = stressed.get(pin, (None, None, None))[2]
        if state != "timed" or value is None or other is None or stressed_late == late:
            continue
        match = PIN_NAME.match(pin)
        if not match or match.group("group") not in READ_GROUPS:
            continue
        own = (value - other) / (stressed_late - late)
        carried[pin] = (value + own * late, own)
    return carried


def write_pins(path, results):
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["check", "corner", "assumption", "pin", "direction", "state", "slack_ns"])
        for (check, corner), found in results.items():
            for assumption, pins in found.items():
                for pin, (direction, state, value) in sorted(pins.items()):
                    writer.writerow([check, corner, assumption, pin, direction, state,
                                     "" if value is None else f"{value:.4f}"])


def sdc_derates(sdc):
    """The macro's derates in a constraint file, 1.0 where it sets none"""
    found = {}
    for match in DERATE.finditer(Path(sdc).read_text()):
        found[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
    return [found.get(key, 1.0) for key in ("late delay", "early delay", "late check", "early check")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/cell_scheduler/final/final.def"))
    parser.add_argument("--spef-dir", action="append", default=[],
                        help="take CORNER.spef from here if it is newer than the layout, else extract it")
    parser.add_argument("--mode", default="func", choices=list(layout.MODES))
    parser.add_argument("--sdc", help="constraints of the mode; default the flow's")
    parser.add_argument("--sram-lef", default=str(layout.VIEWS / f"{SRAM}.lef"))
    parser.add_argument("--sram-lib", default=str(sram_views.SRAM_DIR / f"lib/{SRAM}_TT_1p8V_25C.lib"))
    parser.add_argument("--derates", type=float, nargs=4,
                        metavar=("LATE_DELAY", "EARLY_DELAY", "LATE_CHECK", "EARLY_CHECK"),
                        help="derates on the macro; default the constraint file's")
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler/sram_timing"))
    args = parser.parse_args()

    # Check the inputs
    args.sdc = args.sdc or str(layout.MODES[args.mode])
    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    inputs = [args.def_file, args.sdc, args.sram_lef, args.sram_lib] + layout.LEF_FILES[:2] + \
        [layout.CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib" for corner in (SLOW, FAST)]
    faults = [f"{path} is missing" for path in inputs if not Path(path).is_file()]
    if faults:
        layout.finish(say, faults)

    # Take the derates from the views
    try:
        _, _, _, _, proposal, _ = sram_views.analyse()
    except (OSError, ValueError, KeyError, IndexError) as error:
        layout.finish(say, [f"the SRAM views could not be read: {error}"])
    derates = args.derates or sdc_derates(args.sdc)
    say("the views propose: " + ", ".join(f"{key} {proposal[key]:.2f}"
                                          for key in ("late delay", "early delay", "late check", "early check")))
    late = derates[0]
    ratio, view, delay = proposal["worst read"]
    stressed_late = round(ratio, 3)
    say(f"chosen derates on the macro: delays late {derates[0]:.2f} and early {derates[1]:.2f}, checks late "
        f"{derates[2]:.2f} and early {derates[3]:.2f}")
    say(f"worst view: the {view} view's read delay, up to {delay:.3f} ns, applied as a late derate of "
        f"{stressed_late:.3f} on the macro's read arcs")

    # Time setup at the slow corner and hold at the fast one
    spefs, more = layout.parasitics(args.def_file, [SLOW, FAST], args.spef_dir, build_dir, say)
    faults += more
    chosen = ("chosen", *derates)
    stressed = ("worst_view", stressed_late, *derates[1:])
    results = {}
    if SLOW in spefs:
        found, more = session(SLOW, "setup", [chosen, stressed], spefs[SLOW], args, build_dir)
        results[("setup", SLOW)] = found
        faults += more
    if FAST in spefs:
        found, more = session(FAST, "hold", [chosen], spefs[FAST], args, build_dir)
        results[("hold", FAST)] = found
        faults += more
    write_pins(build_dir / "pins.csv", results)
    say(f"slack of every pin in {build_dir / 'pins.csv'}")

    # Print the worst slack of each group and lane
    say()
    titles = {("setup", SLOW, "chosen"): f"setup slack (ns) at {SLOW}, chosen derates",
              ("setup", SLOW, "worst_view"): f"setup slack (ns) at {SLOW}, read arcs at the {view} view's delay",
              ("hold", FAST, "chosen"): f"hold slack (ns) at {FAST}, chosen derates"}
    for (check, corner), found in results.items():
        for assumption, pins in found.items():
            print_table(titles[(check, corner, assumption)], tabulate(pins))
            value, pin = worst_of(pins)
            if value is not None:
                say(f"worst {check} slack {value:.3f} ns at {pin}")
                if assumption == "chosen" and value < 0:
                    faults.append(f"{check} at {corner}: slack {value:.3f} ns at {pin} under the chosen derates")
            say()

    # Find the read delay that the read paths can carry
    setup = results.get(("setup", SLOW), {})
    if "chosen" in setup and "worst_view" in setup:
        carried = carried_read(setup["chosen"], setup["worst_view"], late, stressed_late)
        if carried:
            limit, pin = min((value[0], pin) for pin, value in carried.items())
            own = carried[pin][1]
            say(f"the read paths carry at most {limit:.3f} ns from the macro's clock to its output at {SLOW} "
                f"({pin}, whose arc is {own:.3f} ns in the macro's view); the chosen derate makes that arc "
                f"{own * late:.3f} ns and the {view} view's {own * stressed_late:.3f} ns")
        value, pin = worst_of(setup["worst_view"], READ_GROUPS)
        if value is not None and value < 0:
            say(f"with the {view} view's read delay the read data misses the rising edge after the read by "
                f"{-value:.3f} ns ({pin}). The wrapper's read register would have to take it one edge later, "
                f"which is one more cycle of read latency and moves the lane schedule's write, so the figure "
                f"calls for an RTL change rather than a constraint")
        elif value is not None:
            say(f"with the {view} view's read delay every read path still meets setup ({value:.3f} ns)")
    layout.finish(say, faults)


if __name__ == "__main__":
    main()
