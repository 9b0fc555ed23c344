#!/usr/bin/env python3
"""Cell scheduler floorplan"""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBRARY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LEF = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"

# sky130hd grids
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MANUFACTURING_GRID = 0.005
MET3_PITCH = 0.68

# Targets
UTILIZATION = 0.46
ASPECT_RATIO = 1.4
LANES = 4
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_ROWS = (3, 7)

# Frozen netlist
# The outline was fixed at RTL freeze from the netlist of 176 flows per lane
# (29,270 cells). Later netlists, the ECO's among them, keep it, so the
# generator plans from these areas unless it is told to read a netlist.
FROZEN_CELLS = 29270
FROZEN_CELL_AREA = 393914.0448
FROZEN_DECODER_AREA = 30664.5945

# Macro keep-outs and channels
HALO = 10.0
CHANNEL_ABOVE = 40.0
CHANNEL_SIDE = 50.0

# The channel between the SRAMs carries the side pins of both and the wires
# between the lane's logic strip and the cells above the pair. At 70 um with
# rows under a soft blockage, the legalizer filled it with repair and tap
# cells, and lane 3's channel ran full on met2 and met4 over its whole
# height. It is 100 um wide and has no rows between the halos.
CHANNEL_BETWEEN = 100.0

# Wires to the side pins and the top edge of the state SRAMs run along their
# west edge, so the decoder's region stops short of it. At 20 um the gcells
# along that edge still ran full where the wires to lane 0 pass lane 1's
# state SRAM.
SRAM_EDGE_LANE = 30.0
LOGIC_STRIP_MIN = 80.0
TREE_STRIP_MIN = 200.0
ORIENTATION = "R0"

# SRAM top edges routed cleanly at this offset above the 6.9 um grid, and
# congested at 2.5 and 3.6 um, so the origin is moved down row by row until
# the top edge comes within the tolerance.
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8
TOP_EDGE_TOLERANCE = 0.5

# Decoder strip
# The channel is sized on one band, but the decoder's region spans the west
# channel of the two middle bands, and no lane logic is placed in the west
# channel. Within one band the decoder and the cells that joined it packed
# the region to 42%, and global routing overflowed where its wires to the
# outer lanes left the region and met the lanes' cells at the SRAM pins.
DECODER_PREFIXES = ("u_decoder.", "u_rtc.", "u_cell_timer.")
DECODER_DENSITY = 0.25

# Lane 0's logic strip sat right above the decoder's region, so every wire
# between them turned east at one corner, while lane 3's strip lies far below
# the region. The region is moved down to leave both ends a stretch of empty
# channel over which those wires spread.
DECODER_DROP = 150.0

# Placement regions leave free rows along the core edges, between the bands
# and beside the clock column for port, clock and repair buffers.
FREE_MARGIN = 10.0
CLOCK_COLUMN = 20.0

# Pins
PIN_PITCH_SIDE = 4 * MET3_PITCH
PIN_PITCH_SOUTH = 12 * SITE_WIDTH
SCAN_CHAINS = 8


def snap_up(value, grid, origin=0.0):
    return origin + math.ceil(round((value - origin) / grid, 6)) * grid


def snap_down(value, grid, origin=0.0):
    return origin + math.floor(round((value - origin) / grid, 6)) * grid


def um(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def read_cell_areas(liberty):
    areas = {}
    cell = None
    with open(liberty) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_macro_size(lef, name):
    text = Path(lef).read_text()
    found = re.search(rf"MACRO {name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {name} in {lef}")
    return float(found.group(1)), float(found.group(2))


def read_netlist(netlist):
    """Masters and names of the instances of a flat structural netlist."""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def cell_area(instances, areas):
    masters = Counter(master for master, _ in instances)
    unknown = sorted(master for master in masters if master not in areas and master != SRAM)
    if unknown:
        sys.exit(f"floorplan: no Liberty area for {', '.join(unknown)}")
    total = sum(areas[master] * count for master, count in masters.items() if master != SRAM)
    return total, sum(count for master, count in masters.items() if master != SRAM), masters[SRAM]


def decoder_area(instances, areas, total):
    """Registers give each unit's share of the cell area, because the
    combinational cells of a flat netlist carry no unit name."""
    registers = [(master, name) for master, name in instances
                 if master != SRAM and re.search(r"__s?e?df", master)]
    if not registers:
        return 0.0
    share = sum(areas[m] for m, name in registers if name.startswith(DECODER_PREFIXES))
    return total * share / sum(areas[m] for m, _ in registers)


def top_edge_error(top):
    offset = (top - TOP_EDGE_OFFSET) % TOP_EDGE_GRID
    return min(offset, TOP_EDGE_GRID - offset)


def macro_row(y_max, core_y0, macro_height):
    """Highest row-aligned origin at or below y_max with a top edge near the grid."""
    row = math.floor(round((y_max - core_y0) / ROW_HEIGHT, 6))
    for step in range(40):
        y = core_y0 + (row - step) * ROW_HEIGHT
        if top_edge_error(y + macro_height) <= TOP_EDGE_TOLERANCE:
            return y
    sys.exit("floorplan: no row puts the SRAM top edge near the routing grid")


def lane_origins(core_y0, core_y1, macro_height):
    band = (core_y1 - core_y0) / LANES
    return [macro_row(core_y1 - lane * band - CHANNEL_ABOVE - macro_height, core_y0, macro_height)
            for lane in range(LANES)]


def size_core(area, west_channel, macro):
    """Core width, height and bottom margin for the utilization, grown where
    the lanes do not fit.  Band heights a row apart and bottom margins of a
    few whole rows, where the floorplan snaps the core, are tried, and the
    pair that moves the SRAMs least below their 40 um channels wins."""
    macro_width, macro_height = macro
    width = math.sqrt(area / ASPECT_RATIO)
    height = width * ASPECT_RATIO
    least_width = west_channel + 2 * macro_width + CHANNEL_BETWEEN + HALO + TREE_STRIP_MIN
    least_band = CHANNEL_ABOVE + macro_height + HALO + LOGIC_STRIP_MIN
    scale = max(1.0, least_width / width, LANES * least_band / height)
    band_rows = math.ceil(round(height * scale / LANES / ROW_HEIGHT, 6))
    choices = []
    for rows in (band_rows, band_rows + 1):
        height = LANES * rows * ROW_HEIGHT
        for margin in range(*CORE_MARGIN_ROWS):
            y0 = margin * ROW_HEIGHT
            top = y0 + height
            drops = [top - lane * height / LANES - CHANNEL_ABOVE - macro_height - y
                     for lane, y in enumerate(lane_origins(y0, top, macro_height))]
            choices.append((round(max(drops), 3), round(sum(drops), 3), rows, margin))
    _, _, rows, margin = min(choices)
    height = LANES * rows * ROW_HEIGHT
    width = snap_up(max(height / ASPECT_RATIO, least_width), SITE_WIDTH)
    return width, height, um(margin * ROW_HEIGHT), scale > 1.0


def plan(core, macro, west_channel):
    """Macro origins, strips and pin spans, all from the core outline."""
    x0, y0, x1, y1 = core
    macro_width, macro_height = macro
    band = (y1 - y0) / LANES
    state_x = snap_up(x0 + west_channel, SITE_WIDTH, x0)
    param_x = snap_up(state_x + macro_width + CHANNEL_BETWEEN, SITE_WIDTH, x0)
    tree_x = param_x + macro_width + HALO
    layout = {"core": core, "band_height": band, "lanes": []}
    for lane, y in enumerate(lane_origins(y0, y1, macro_height)):
        top = y1 - lane * band
        bottom = top - band
        layout["lanes"].append({
            "band": (um(bottom), um(top)),
            "state": (um(state_x), um(y)),
            "param": (um(param_x), um(y)),
            "channel_above": um(top - y - macro_height),
            "logic_strip": um(y - HALO - bottom),
            "pins_y": um(bottom + band / 2),
        })
    middle = y1 - 2 * band
    layout["west_pins_y"] = um(middle)
    layout["tree_x"] = um(tree_x)
    layout["clock_pin_x"] = um(snap_down(tree_x, SITE_WIDTH) + SITE_WIDTH / 2)
    layout["scan_columns"] = [um(x0 + (x1 - x0) * (chain + 0.5) / SCAN_CHAINS)
                              for chain in range(SCAN_CHAINS)]

    # Regions for global placement
    decoder = (x0 + FREE_MARGIN, middle - band + FREE_MARGIN / 2 - DECODER_DROP, state_x - HALO - SRAM_EDGE_LANE,
               middle + band - FREE_MARGIN / 2 - DECODER_DROP)
    regions = {"decoder": [decoder]}
    for lane, item in enumerate(layout["lanes"]):
        bottom, top = item["band"]
        low = bottom + (FREE_MARGIN if lane == LANES - 1 else FREE_MARGIN / 2)
        high = top - (FREE_MARGIN if lane == 0 else FREE_MARGIN / 2)
        regions[f"lane{lane}_tree"] = [(tree_x + CLOCK_COLUMN, low, x1 - FREE_MARGIN, high)]
        regions[f"lane{lane}"] = [(state_x - HALO, low, tree_x, high)]
    layout["keepouts"] = [(um(state_x + macro_width), um(lane["state"][1]), um(param_x),
                           um(lane["state"][1] + macro_height)) for lane in layout["lanes"]]
    layout["rowless"] = [(um(state_x + macro_width + HALO), um(lane["state"][1] - HALO), um(param_x - HALO),
                          um(lane["state"][1] + macro_height + HALO)) for lane in layout["lanes"]]
    layout["regions"] = {name: [tuple(um(v) for v in box) for box in boxes]
                         for name, boxes in regions.items()}
    return layout


def write_make(path, die, core, source):
    lines = [
        "# Floorplan outline",
        f"# Generated by flow/floorplan.py from {source}; do not edit.",
        "",
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}",
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_tcl(path, layout, source):
    lines = [
        "# Floorplan geometry",
        f"# Generated by flow/floorplan.py from {source}; do not edit.",
        "",
        f"set ::floorplan(sram_master) {SRAM}",
        f"set ::floorplan(orientation) {ORIENTATION}",
        f"set ::floorplan(halo) {HALO}",
        f"set ::floorplan(core) {{{' '.join(f'{v:.3f}' for v in layout['core'])}}}",
        f"set ::floorplan(band_height) {layout['band_height']:.3f}",
    ]
    for lane, item in enumerate(layout["lanes"]):
        lines.append(f"set ::floorplan(lane{lane},band) {{{item['band'][0]:.3f} {item['band'][1]:.3f}}}")
        lines.append(f"set ::floorplan(lane{lane},state) {{{item['state'][0]:.3f} {item['state'][1]:.3f}}}")
        lines.append(f"set ::floorplan(lane{lane},param) {{{item['param'][0]:.3f} {item['param'][1]:.3f}}}")
        lines.append(f"set ::floorplan(lane{lane},pins_y) {item['pins_y']:.3f}")
    lines += [
        f"set ::floorplan(west_pins_y) {layout['west_pins_y']:.3f}",
        f"set ::floorplan(tree_x) {layout['tree_x']:.3f}",
        f"set ::floorplan(clock_pin_x) {layout['clock_pin_x']:.3f}",
        f"set ::floorplan(scan_columns) {{{' '.join(f'{v:.3f}' for v in layout['scan_columns'])}}}",
        f"set ::floorplan(keepouts) {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in box) + '}' for box in layout['keepouts'])}}}",
        f"set ::floorplan(rowless) {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in box) + '}' for box in layout['rowless'])}}}",
        "set ::floorplan(regions) {",
        *[f"  {name} {{{' '.join('{' + ' '.join(f'{v:.3f}' for v in box) + '}' for box in boxes)}}}"
          for name, boxes in layout["regions"].items()],
        "}",
        f"set ::floorplan(pin_pitch_side) {PIN_PITCH_SIDE:.3f}",
        f"set ::floorplan(pin_pitch_south) {PIN_PITCH_SOUTH:.3f}",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler/synth/synth.v"))
    parser.add_argument("--liberty", default=str(CELL_LIBRARY))
    parser.add_argument("--lef", default=str(SRAM_LEF))
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 in place of the netlist's, to plan ahead")
    parser.add_argument("--from-netlist", action="store_true",
                        help="plan from the netlist instead of the frozen areas, after an RTL change")
    parser.add_argument("--output", default=str(ROOT / "flow"),
                        help="folder for floorplan.mk and floorplan.tcl")
    args = parser.parse_args()

    macro = read_macro_size(args.lef, SRAM)
    areas = read_cell_areas(args.liberty)

    if args.cell_area:
        cells, count, macros = args.cell_area, None, 2 * LANES
        decoder = 0.0
        source = f"a planned cell area of {args.cell_area:.0f} um2"
    elif not args.from_netlist:
        cells, count, macros = FROZEN_CELL_AREA, FROZEN_CELLS, 2 * LANES
        decoder = FROZEN_DECODER_AREA
        source = f"the frozen netlist ({count} cells, {cells:.0f} um2)"
    else:
        print(f"floorplan: reading {args.netlist}")
        instances = read_netlist(args.netlist)
        cells, count, macros = cell_area(instances, areas)
        decoder = decoder_area(instances, areas, cells)
        source = f"{os.path.relpath(args.netlist, ROOT)} ({count} cells, {cells:.0f} um2)"
    if macros != 2 * LANES:
        sys.exit(f"floorplan: {macros} instances of {SRAM}, expected {2 * LANES}")

    # Core from the starting utilization
    macro_area = macros * macro[0] * macro[1]
    area = (cells + macro_area) / UTILIZATION

    # West channel wide enough for the decoder strip
    band_estimate = math.sqrt(area * ASPECT_RATIO) / LANES
    west_channel = max(CHANNEL_SIDE, HALO + decoder / (DECODER_DENSITY * band_estimate))
    west_channel = snap_up(west_channel, SITE_WIDTH)

    width, height, margin, grown = size_core(area, west_channel, macro)
    core = (um(CORE_MARGIN_X), margin, um(CORE_MARGIN_X + width), um(margin + height))
    die = (0.0, 0.0, um(width + 2 * CORE_MARGIN_X), um(height + 2 * margin))
    layout = plan(core, macro, west_channel)

    utilization = (cells + macro_area) / (width * height)
    print(f"floorplan: cells {cells:.0f} um2, macros {macro_area:.0f} um2, decoder about {decoder:.0f} um2")
    print(f"floorplan: core {width:.2f} x {height:.2f} um ({width * height / 1e6:.3f} mm2), "
          f"aspect {height / width:.3f}, utilization {100 * utilization:.1f}%")
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, west channel {west_channel:.2f} um")
    if grown:
        print("floorplan: core grown beyond the utilization target to fit the lanes")
    for lane, item in enumerate(layout["lanes"]):
        print(f"floorplan: lane {lane} state SRAM at {item['state']}, parameter SRAM at {item['param']}, "
              f"channel above {item['channel_above']:.1f} um, logic strip {item['logic_strip']:.1f} um")
        if item["logic_strip"] < LOGIC_STRIP_MIN:
            sys.exit(f"floorplan: lane {lane} logic strip under {LOGIC_STRIP_MIN} um")

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    write_make(output / "floorplan.mk", die, core, source)
    write_tcl(output / "floorplan.tcl", layout, source)
    print(f"floorplan: wrote {output / 'floorplan.mk'} and {output / 'floorplan.tcl'}")


if __name__ == "__main__":
    main()
