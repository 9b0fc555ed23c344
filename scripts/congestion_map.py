#!/usr/bin/env python3
"""Global-route congestion map"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

EDGE = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                  r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                  r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)


def say(message):
    print(f"congestion_map: {message}", flush=True)


def read_edges(report):
    """Overflowing gcell edges, each as direction, overflow and box in um"""
    text = Path(report).read_text()
    edges = [(kind[0], int(over), tuple(float(v) for v in box))
             for kind, _, _, over, *box in EDGE.findall(text)]
    if text.count("violation type:") != len(edges):
        raise ValueError(f"{report}: {text.count('violation type:') - len(edges)} entries not understood")
    return edges


def read_layout(def_file, macro_lef):
    """Die box and SRAM boxes in um"""
    layout = floorplan.Def(def_file)
    width, height = (float(v) for v in SIZE.search(Path(macro_lef).read_text()).groups())
    macros = []
    for item in layout.components.values():
        if item["master"].startswith("sky130_sram_") and item["x"] is not None:
            w, h = (width, height) if item["orient"] in ("N", "S", "FN", "FS") else (height, width)
            macros.append((item["x"], item["y"], item["x"] + w, item["y"] + h))
    return layout.die, macros


def draw(edges, die, macros, title, svg, scale):
    x0, y0, x1, y1 = die
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def box(b, style):
        return (f'<rect x="{(b[0] - x0) * scale:.1f}" y="{height - (b[3] - y0) * scale:.1f}" '
                f'width="{max((b[2] - b[0]) * scale, 2):.1f}" height="{max((b[3] - b[1]) * scale, 2):.1f}" {style}/>')

    colours = {1: "#f0a000", 2: "#e04000", 3: "#b00000"}
    shapes = [f'<rect x="0" y="0" width="{width:.0f}" height="{height + 40:.0f}" fill="white"/>',
              box(die, 'fill="#f4f4f4" stroke="black"')]
    shapes += [box(b, 'fill="#9ab0d0" stroke="#506080"') for b in macros]
    for _, over, b in edges:
        shapes.append(box(b, f'fill="{colours[min(over, 3)]}"'))
    total = sum(over for _, over, _ in edges)
    shapes.append(f'<text x="6" y="{height + 26:.0f}" font-family="DejaVu Sans" font-size="11">'
                  f'{title}: {total} tracks over on {len(edges)} edges</text>')
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">'
                   + "".join(shapes) + "</svg>\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--title", default="global route")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    args = parser.parse_args()

    try:
        edges = read_edges(args.report)
        die, macros = read_layout(args.def_file, args.macro_lef)
    except (OSError, ValueError, AttributeError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    say(f"{len(edges)} edges over capacity by {sum(e[1] for e in edges)} tracks, {len(macros)} SRAMs")
    svg = Path(args.output).with_suffix(".svg")
    draw(edges, die, macros, args.title, svg, args.scale)
    subprocess.run(["convert", str(svg), "-colors", "16", args.output], check=True)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
