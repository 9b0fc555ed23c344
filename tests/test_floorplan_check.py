#!/usr/bin/env python3
"""Floorplan check tests"""

import argparse
import math
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_floorplan.py"
CASES = ROOT / "tests/cases"
FROZEN_DEF = ROOT / "build/cell_scheduler/place/place.def"
REVB_DEF = ROOT / "build/cell_scheduler_revb/place/place.def"
REVB_SPARES = ROOT / "build/cell_scheduler_revb/floorplan/spares.tsv"
REVB_CONFIG = ROOT / "flow/revb/config.mk"
REVB_GEOMETRY = ROOT / "flow/revb/floorplan.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))
import pin_order  # noqa: E402
from check_floorplan import Def, Geometry, REFERENCE_PINS, plan  # noqa: E402
from test_released_pins import move_pin, track_step  # noqa: E402

PIN_CHECK = "pins at their release 1.2 positions"
CHANNEL_CHECK = "channels and rows round the SRAMs"
SRAM_CHECK = "SRAM count, orientation and grids"
WIRE_LANE_CHECK = "wire lanes"
SPARE_CHECK = "spare groups"
SCAN_CHECK = "scan chains"

# The bad case breaks each of these, and keeps its outline and utilization
BAD_CASE_FAILS = {
    "flow settings",
    "SRAM count, orientation and grids",
    CHANNEL_CHECK,
    "SRAM halos",
    PIN_CHECK,
    "signal routing layers",
    "scan chains",
    "scan_en buffer tree",
}
BAD_CASE_FAULTS = [
    "MAX_ROUTING_LAYER is 'met5'",
    "u_lane\\[2\\].u_param_ram.u_macro is turned FS",
    "lane 3: 20.20 um west of the state SRAM",
    "lane 0 state SRAM has no rows on its west side",
    "evt_valid is input east 2 on met3 at 1759.100 1226.720, the reference's is input west",
    "grant_valid[0] is output east 3 on met4",
    "signal net evt_valid is routed on met5",
    "flops have no scan twin",
    "chain 1 does not reach scan_out[1]",
]


def say(message):
    print(f"test_floorplan_check: {message}", flush=True)


def run_check(arguments):
    say(f"running {' '.join(arguments)}")
    result = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True)
    output = result.stdout + result.stderr
    return result.returncode, output, set(re.findall(r"^check_floorplan: FAIL (.+)$", output, re.M))


def test_bad_case():
    status, output, failed = run_check(["--def", str(CASES / "bad_floorplan.def"),
                                        "--config", str(CASES / "bad_floorplan.mk"),
                                        "--floorplan", str(CASES / "bad_floorplan.mk")])
    faults = []
    if status != 1:
        faults.append(f"the check exited {status} on the bad case, expected 1")
    if failed != BAD_CASE_FAILS:
        faults.append(f"failed checks {sorted(failed)}, expected {sorted(BAD_CASE_FAILS)}")
    for fault in BAD_CASE_FAULTS:
        if fault not in output:
            faults.append(f"no report of '{fault}'")
    return faults, output


def channel(layout, lane):
    """Box between the halos of a lane's SRAMs, as the floorplan leaves it without rows"""
    width, height = plan.read_macro_size(plan.SRAM_LEF, plan.SRAM)
    state = layout.components[f"u_lane\\[{lane}\\].u_state_ram.u_macro"]
    param = layout.components[f"u_lane\\[{lane}\\].u_param_ram.u_macro"]
    return (state["x"] + width + plan.HALO, state["y"] - plan.HALO, param["x"] - plan.HALO,
            state["y"] + height + plan.HALO)


def row_across(text, layout, box, label):
    """A row piece across the middle of a box, on the sites and rows of the core, and its span in um"""
    found = re.search(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO \d+ BY 1 STEP (\d+) 0 ;\n", text, re.M)
    site, origin_x, origin_y, step = found.group(1), *(int(v) for v in found.groups()[1:])
    x0, y0, x1, y1 = (round(v * layout.dbu) for v in box)
    row_step = round(plan.ROW_HEIGHT * layout.dbu)
    x = origin_x + math.ceil((x0 - origin_x) / step) * step
    y = origin_y + ((y0 + y1) // 2 - origin_y) // row_step * row_step
    count = (x1 - x) // step
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    row = f"ROW ROW_{label} {site} {x} {y} N DO {count} BY 1 STEP {step} 0 ;\n"
    span = (y / layout.dbu, x / layout.dbu, (x + count * step) / layout.dbu)
    return text[:last.end()] + row + text[last.end():], span


def add_row(text, layout, lane):
    """A row piece across the middle of a lane's channel"""
    text, (y, x0, x1) = row_across(text, layout, channel(layout, lane), f"CHANNEL_{lane}")
    return text, (f"lane {lane}: ", f"the deepest at y {y:.2f} from {x0:.2f} to {x1:.2f}")


def cell_into(text, layout, box):
    """A placed buffer moved to the middle of a box, with its name, master and new place"""
    name = next(name for name, component in layout.components.items()
                if component["status"] == "PLACED" and re.fullmatch(r"\w+", name)
                and re.search(r"__buf_\d+$", component["master"]))
    master = layout.components[name]["master"]
    x0, y0, x1, y1 = box
    x = round(plan.snap_down((x0 + x1) / 2, plan.SITE_WIDTH, layout.rows[0][0]), 3)
    y = round(plan.snap_down((y0 + y1) / 2, plan.ROW_HEIGHT, layout.rows[0][1]), 3)
    statement = re.compile(rf"^(\s*- {name} {master} .*?\+ PLACED \( )-?\d+ -?\d+( \) \S+)", re.M)
    moved, count = statement.subn(rf"\g<1>{round(x * layout.dbu)} {round(y * layout.dbu)}\g<2>", text, count=1)
    if count != 1:
        raise ValueError(f"the DEF has no placed statement for {name}")
    return moved, f"the deepest {name} ({master}) at {x:.2f} {y:.2f}"


def move_cell(text, layout, lane):
    """A placed buffer moved to the middle of a lane's channel"""
    moved, report = cell_into(text, layout, channel(layout, lane))
    return moved, (f"lane {lane}: ", report)


def moved_pin(text, name, axis, layer):
    """A pin moved by one track, with the reference's row for it"""
    step = track_step(text, axis, layer)
    row = next(row for row in pin_order.read_pin_file(REFERENCE_PINS) if row[2] == name)
    moved = move_pin(text, name, step if axis == "X" else 0, step if axis == "Y" else 0)
    return moved, (f"{name} is {row[3]} {row[0]}", f"the reference's is {row[3]} {row[0]} {row[1]} on {row[4]} "
                   f"at {row[5]}")


def bad_copies(text, layout):
    """Name, check that must fail, and maker of the bad DEF and its expected reports"""
    return [
        ("clk moved by one met2 track", PIN_CHECK, lambda: moved_pin(text, "clk", "X", "met2")),
        ("xoff[1] moved by one met3 track", PIN_CHECK, lambda: moved_pin(text, "xoff[1]", "Y", "met3")),
        ("row piece left in lane 1's channel", CHANNEL_CHECK, lambda: add_row(text, layout, 1)),
        ("buffer placed in lane 2's channel", CHANNEL_CHECK, lambda: move_cell(text, layout, 2)),
    ]


# Revision B's bad copies

def revb_arguments(def_file, spares):
    return ["--def", str(def_file), "--config", str(REVB_CONFIG), "--geometry", str(REVB_GEOMETRY),
            "--spares", str(spares)]


def turn_param_sram(text, lane):
    """A parameter SRAM put back in R0"""
    name = f"u_lane\\[{lane}\\].u_param_ram.u_macro"
    statement = re.compile(rf"^(\s*- {re.escape(name)} \S+ \+ FIXED \( -?\d+ -?\d+ \) )FN ;", re.M)
    turned, count = statement.subn(r"\g<1>N ;", text)
    if count != 1:
        raise ValueError(f"the DEF has no fixed FN statement for {name}")
    return turned, (f"{name} is turned N", "expected FN (MY)")


def nets_start(text):
    return re.search(r"^NETS \d+ ;$", text, re.M).end()


def stitch_spare(text, layout, group):
    """A spare flop's SCD taken off its tie net and put on the net at a chain flop's SCD"""
    flop = f"spare_{group:03d}_flop"
    chain_flop = next(name for name, component in layout.components.items()
                      if component["master"].startswith("sky130_fd_sc_hd__sdf") and not name.startswith("spare_")
                      and layout.net_of.get((name, "SCD")))
    net = layout.net_of[(chain_flop, "SCD")]
    start = nets_start(text)
    head, nets = text[:start], text[start:]
    nets, removed = re.subn(rf" \( {flop} SCD \)", "", nets, count=1)
    statement = re.compile(rf"^(\s*- {re.escape(net)} )", re.M)
    nets, added = statement.subn(rf"\g<1>( {flop} SCD ) ", nets, count=1)
    if removed != 1 or added != 1:
        raise ValueError(f"cannot move {flop} SCD onto net {net}")
    return head + nets, (f"spare flop {flop} is stitched", f"net {net}")


def drop_group(text, layout, group):
    """A spare group removed with its tie nets"""
    label = f"spare_{group:03d}"
    kept, removed = re.subn(rf"^\s*- {label}_\w+ [^;]*;\n", "", text, flags=re.M)
    kept = re.sub(rf" \( {label}_\w+ \S+ \)", "", kept)
    components = sum(1 for name in layout.components if name.startswith(f"{label}_"))
    nets = sum(1 for name in layout.nets if name.startswith(f"{label}_"))
    if not components or removed != components + nets:
        raise ValueError(f"cannot remove {label}: {removed} statements for {components} cells and {nets} nets")
    kept = re.sub(r"^COMPONENTS (\d+) ;$", lambda m: f"COMPONENTS {int(m.group(1)) - components} ;", kept, flags=re.M)
    kept = re.sub(r"^NETS (\d+) ;$", lambda m: f"NETS {int(m.group(1)) - nets} ;", kept, flags=re.M)
    return kept, (f"{label} is missing", "its site")


def cut_pin_rows(text, lane, geometry):
    """The rows of a lane's region east of its parameter SRAM cut out over that part's width"""
    x_sram = geometry.places[(lane, "param")][0]
    box = next(box for box in geometry.regions[f"lane{lane}"] if box[0] > x_sram)
    row = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (round(v * dbu) for v in box)
    cut = 0

    def split(found):
        nonlocal cut
        name, site, x, y, orient, count, step = found.groups()
        x, y, count, step = int(x), int(y), int(count), int(step)
        end = x + count * step
        if y < y0 or y + round(plan.ROW_HEIGHT * dbu) > y1 or end <= x0 or x >= x1:
            return found.group(0)
        cut += 1
        pieces = []
        if x0 > x:
            pieces.append((f"{name}_cut_west", x, (x0 - x) // step))
        east = x + math.ceil((x1 - x) / step) * step
        if end > east:
            pieces.append((f"{name}_cut_east", east, (end - east) // step))
        return "\n".join(f"ROW {piece} {site} {start} {y} {orient} DO {number} BY 1 STEP {step} 0 ;"
                         for piece, start, number in pieces if number > 0)

    cut_text = row.sub(split, text)
    cut_text = re.sub(r"\n\n+(?=ROW )", "\n", cut_text)
    if not cut:
        raise ValueError(f"no row of lane {lane} crosses x {box[0]:.2f} to {box[2]:.2f}")
    return cut_text, (f"lane {lane}: ", "rows east of the parameter SRAM")


def revb_bad_copies(text, layout, geometry):
    """Name, checks that must fail, and maker of the bad DEF and its expected reports"""
    lane = geometry.wire_lanes[0]

    def wire_lane_cell(text):
        moved, report = cell_into(text, layout, lane)
        return moved, ("wire lane 0 ", report)

    def wire_lane_row(text):
        added, (y, x0, x1) = row_across(text, layout, lane, "WIRE_LANE")
        return added, ("wire lane 0 ", f"the lowest at y {y:.2f} from {x0:.2f} to {x1:.2f}")

    def param_sram_r0(text):
        return turn_param_sram(text, 1)

    def spare_stitched(text):
        return stitch_spare(text, layout, 10)

    def group_missing(text):
        return drop_group(text, layout, 21)

    def all_four():
        bad, reports = text, []
        for make in (param_sram_r0, wire_lane_cell, spare_stitched, group_missing):
            bad, expected = make(bad)
            reports.append(expected)
        return bad, reports

    return [
        ("lane 1's parameter SRAM in R0", {SRAM_CHECK}, lambda: param_sram_r0(text)),
        ("buffer placed in the wire lane", {WIRE_LANE_CHECK}, lambda: wire_lane_cell(text)),
        ("row piece across the wire lane", {WIRE_LANE_CHECK}, lambda: wire_lane_row(text)),
        ("spare_010's flop stitched into a chain", {SCAN_CHECK}, lambda: spare_stitched(text)),
        ("spare group spare_021 removed", {SPARE_CHECK}, lambda: group_missing(text)),
        ("rows east of lane 2's parameter SRAM cut", {CHANNEL_CHECK}, lambda: cut_pin_rows(text, 2, geometry)),
        ("parameter SRAM in R0, wire lane cell, stitched spare flop and missing group together",
         {SRAM_CHECK, WIRE_LANE_CHECK, SCAN_CHECK, SPARE_CHECK}, all_four),
    ]


class Tally:
    def __init__(self):
        self.passed = self.failed = 0

    def verdict(self, name, faults, output):
        if faults:
            self.failed += 1
            print(output, end="")
            say(f"FAIL {name}")
            for fault in faults:
                say(f"  {fault}")
        else:
            self.passed += 1
            say(f"ok   {name}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed else 0)


def revision_b(def_file, spares, build_dir):
    tally = Tally()
    for path in (def_file, spares):
        if not Path(path).is_file():
            tally.verdict(f"revision B layout {def_file} passes", [f"{path} is missing"], "")
            tally.finish()

    # Copy the layout and its spare list, which a rebuild may replace
    build = Path(build_dir or Path(def_file).parent)
    build.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="floorplan_check_revb_", dir=build))
    try:
        placed = work / "placed.def"
        listed = work / "spares.tsv"
        say(f"copying {def_file} and {spares} to {work}")
        shutil.copyfile(def_file, placed)
        shutil.copyfile(spares, listed)

        # Revision B layout
        status, output, placed_fails = run_check(revb_arguments(placed, listed))
        tally.verdict(f"revision B layout {def_file} passes",
                      [] if status == 0 else [f"the check exited {status}, failing {sorted(placed_fails)}"], output)

        # Bad copies of it
        say(f"reading {placed}")
        text = placed.read_text()
        layout = Def(placed)
        geometry = Geometry(REVB_GEOMETRY)
        for name, targets, make in revb_bad_copies(text, layout, geometry):
            try:
                bad_text, expected = make()
            except (ValueError, AttributeError, KeyError, StopIteration) as error:
                tally.verdict(name, [f"cannot make the bad input: {error}"], "")
                continue
            expected = expected if isinstance(expected, list) else [expected]
            bad_file = work / "place.def"
            bad_file.write_text(bad_text)
            status, output, fails = run_check(revb_arguments(bad_file, listed))
            faults = [] if status == 1 else [f"the check exited {status}, expected 1"]
            if fails != placed_fails | targets:
                faults.append(f"failed checks {sorted(fails)}, expected {sorted(placed_fails | targets)}")
            reports = []
            for parts in expected:
                report = [line for line in output.splitlines() if all(part in line for part in parts)]
                if report:
                    reports.append(report[0])
                else:
                    faults.append(f"no report with '{parts[0]}' and '{parts[1]}'")
            tally.verdict(f"{name} fails", faults, output)
            for report in reports:
                say(f"  {report.split(':', 1)[1].strip()}")
    finally:
        shutil.rmtree(work)
    tally.finish()


def frozen(def_file, build_dir):
    tally = Tally()

    # Bad case
    tally.verdict("bad floorplan case fails", *test_bad_case())

    # Placed layout
    if not Path(def_file).is_file():
        tally.verdict(f"placed layout {def_file} passes", [f"{def_file} is missing"], "")
        tally.finish()
    status, output, placed_fails = run_check(["--def", def_file])
    tally.verdict(f"placed layout {def_file} passes",
                  [] if status == 0 else [f"the check exited {status}, failing {sorted(placed_fails)}"], output)

    # Bad copies of the placed layout
    say(f"reading {def_file}")
    text = Path(def_file).read_text()
    layout = Def(def_file)
    build = Path(build_dir or Path(def_file).parent)
    build.mkdir(parents=True, exist_ok=True)
    work = Path(tempfile.mkdtemp(prefix="floorplan_check_", dir=build))
    try:
        for name, target, make in bad_copies(text, layout):
            try:
                bad_text, expected = make()
            except (ValueError, AttributeError, KeyError, StopIteration) as error:
                tally.verdict(name, [f"cannot make the bad input: {error}"], "")
                continue
            bad_file = work / "place.def"
            bad_file.write_text(bad_text)
            status, output, fails = run_check(["--def", str(bad_file)])
            faults = [] if status == 1 else [f"the check exited {status}, expected 1"]
            if fails != placed_fails | {target}:
                faults.append(f"failed checks {sorted(fails)}, expected {sorted(placed_fails | {target})}")
            report = [line for line in output.splitlines() if all(part in line for part in expected)]
            if not report:
                faults.append(f"no report with '{expected[0]}' and '{expected[1]}'")
            tally.verdict(f"{name} fails", faults, output)
            if report:
                say(f"  {report[0].split(':', 1)[1].strip()}")
    finally:
        shutil.rmtree(work)
    tally.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="legalized placement that the check passes "
                        f"(default {FROZEN_DEF.relative_to(ROOT)}, or {REVB_DEF.relative_to(ROOT)} "
                        "with --revision-b)")
    parser.add_argument("--build-dir", help="folder for the bad copies of the DEF (beside the DEF if not given)")
    parser.add_argument("--revision-b", action="store_true", help="hold the DEF to revision B's geometry")
    parser.add_argument("--spares", default=str(REVB_SPARES), help="revision B's spare list")
    args = parser.parse_args()
    if args.revision_b:
        revision_b(args.def_file or str(REVB_DEF), args.spares, args.build_dir)
    else:
        frozen(args.def_file or str(FROZEN_DEF), args.build_dir)


if __name__ == "__main__":
    main()
