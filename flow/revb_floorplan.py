#!/usr/bin/env python3
"""Revision B floorplan"""

import argparse
from pathlib import Path

import floorplan as frozen

ROOT = Path(__file__).resolve().parent.parent

# Mirrored parameter SRAMs
# Mirrored about its vertical axis, a parameter SRAM has its port 0 address,
# select and write enable on its east edge, which faces the tree strip, and
# its port 1 select and address bits 1 to 3 on its west edge, in the channel.
STATE_ORIENTATION = "R0"
PARAM_ORIENTATION = "MY"

# Rows east of each parameter SRAM for the logic at its port 0 side pins,
# taken from the tree strip. The pins lie 28 to 171 um above the SRAM's
# origin, so the lane keeps the rows from its band's bottom to 29 um above
# the highest pin.
PIN_ROWS_WIDTH = 120.0
PIN_ROWS_ABOVE = 200.0

# Wire lane beside the state SRAMs
# The 30 um between the decoder's region and the state SRAMs' halos carries
# the wires to their west-edge pins and those between the decoder and the
# lanes. Repair and buffer cells that the flow legalized there, 640 of them
# beside the two middle lanes, left global routing 19 tracks over at the
# west end of lane 1's logic strip, so the lane gets no rows.

# Spare groups
# Each lane gets four groups along its logic strip, one above each SRAM and
# two in its tree strip, and the decoder's region four along its height.
STRIP_GROUPS = 4
TREE_GROUPS = 2
DECODER_GROUPS = 4


def lane_regions(layout, lane, item, macro):
    """The lane's region with the pin rows, and its tree region without them."""
    x0, _, x1, _ = layout["core"]
    tree_x = layout["tree_x"]
    bottom, top = item["band"]
    low = bottom + (frozen.FREE_MARGIN if lane == frozen.LANES - 1 else frozen.FREE_MARGIN / 2)
    high = top - (frozen.FREE_MARGIN if lane == 0 else frozen.FREE_MARGIN / 2)
    pin_top = item["param"][1] + PIN_ROWS_ABOVE
    state_x = item["state"][0]
    lane_boxes = [(state_x - frozen.HALO, low, tree_x, high),
                  (tree_x, low, tree_x + PIN_ROWS_WIDTH, pin_top)]
    tree_boxes = [(tree_x + PIN_ROWS_WIDTH + frozen.CLOCK_COLUMN, low, x1 - frozen.FREE_MARGIN, pin_top),
                  (tree_x + frozen.CLOCK_COLUMN, pin_top, x1 - frozen.FREE_MARGIN, high)]
    return lane_boxes, tree_boxes


def spare_sites(layout, macro):
    """Group centres at an even pitch over the strips and the decoder's region."""
    macro_width, macro_height = macro
    sites = []
    for lane, item in enumerate(layout["lanes"]):
        bottom, top = item["band"]
        state_x, sram_y = item["state"]
        param_x = item["param"][0]
        strip_x0 = state_x - frozen.HALO
        strip_x1 = layout["tree_x"]
        strip_y = (bottom + sram_y - frozen.HALO) / 2
        pitch = (strip_x1 - strip_x0) / STRIP_GROUPS
        for index in range(STRIP_GROUPS):
            sites.append((f"lane{lane}_strip", strip_x0 + (index + 0.5) * pitch, strip_y))
        above_y = (sram_y + macro_height + frozen.HALO + top) / 2
        sites.append((f"lane{lane}_above", state_x + macro_width / 2, above_y))
        sites.append((f"lane{lane}_above", param_x + macro_width / 2, above_y))
        _, tree_boxes = lane_regions(layout, lane, item, macro)
        tx0, ty0, tx1, ty1 = tree_boxes[1]
        for index in range(TREE_GROUPS):
            sites.append((f"lane{lane}_tree", (tx0 + tx1) / 2, ty0 + (index + 0.5) * (ty1 - ty0) / TREE_GROUPS))
    dx0, dy0, dx1, dy1 = layout["regions"]["decoder"][0]
    for index in range(DECODER_GROUPS):
        sites.append(("decoder", (dx0 + dx1) / 2, dy0 + (index + 0.5) * (dy1 - dy0) / DECODER_GROUPS))
    return [(area, frozen.um(x), frozen.um(y)) for area, x, y in sites]


def box_text(box):
    return "{" + " ".join(f"{value:.3f}" for value in box) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=str(frozen.SRAM_LEF))
    parser.add_argument("--output", default=str(ROOT / "flow/revb"))
    args = parser.parse_args()

    # Frozen outline and SRAM places
    macro = frozen.read_macro_size(args.lef, frozen.SRAM)
    macro_area = 2 * frozen.LANES * macro[0] * macro[1]
    area = (frozen.FROZEN_CELL_AREA + macro_area) / frozen.UTILIZATION
    band_estimate = (area * frozen.ASPECT_RATIO) ** 0.5 / frozen.LANES
    west_channel = max(frozen.CHANNEL_SIDE,
                       frozen.HALO + frozen.FROZEN_DECODER_AREA / (frozen.DECODER_DENSITY * band_estimate))
    west_channel = frozen.snap_up(west_channel, frozen.SITE_WIDTH)
    width, height, margin, _ = frozen.size_core(area, west_channel, macro)
    core = (frozen.um(frozen.CORE_MARGIN_X), margin, frozen.um(frozen.CORE_MARGIN_X + width),
            frozen.um(margin + height))
    layout = frozen.plan(core, macro, west_channel)

    # Pin rows taken from the tree strips
    for lane, item in enumerate(layout["lanes"]):
        lane_boxes, tree_boxes = lane_regions(layout, lane, item, macro)
        layout["regions"][f"lane{lane}"] = [tuple(frozen.um(v) for v in box) for box in lane_boxes]
        layout["regions"][f"lane{lane}_tree"] = [tuple(frozen.um(v) for v in box) for box in tree_boxes]

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    path = output / "floorplan.tcl"
    source = "the frozen outline and SRAM places, parameter SRAMs mirrored"
    frozen.write_tcl(path, layout, source)
    text = path.read_text().replace("flow/floorplan.py", "flow/revb_floorplan.py")
    sites = spare_sites(layout, macro)
    x0, y0, _, y1 = core
    state_x = layout["lanes"][0]["state"][0]
    wire_lane = (state_x - frozen.HALO - frozen.SRAM_EDGE_LANE, y0, state_x - frozen.HALO, y1)
    lines = [
        f"set ::floorplan(wire_lanes) {{{box_text(tuple(frozen.um(v) for v in wire_lane))}}}",
        f"set ::floorplan(state,orientation) {STATE_ORIENTATION}",
        f"set ::floorplan(param,orientation) {PARAM_ORIENTATION}",
        "set ::floorplan(spare_sites) {",
        *[f"  {area} {x:.3f} {y:.3f}" for area, x, y in sites],
        "}",
        "",
    ]
    path.write_text(text + "\n".join(lines))
    print(f"revb_floorplan: core {core}, {len(sites)} spare groups")
    for lane in range(frozen.LANES):
        for name in (f"lane{lane}", f"lane{lane}_tree"):
            print(f"revb_floorplan: region {name}: {' '.join(box_text(b) for b in layout['regions'][name])}")
    print(f"revb_floorplan: wrote {path}")


if __name__ == "__main__":
    main()
