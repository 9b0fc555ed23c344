#!/usr/bin/env python3
"""Bad variants of the SRAM test point patch"""

import argparse
import sys
from pathlib import Path

# Each variant changes added lines of the patch only, one for one, so that
# its hunks still apply. The line changed is the first that follows the
# anchor in the first hunk that holds it.
VARIANTS = {
    "swapped_taps": {
        "what": "csb0 and csb1 trade places in the state SRAMs' taps",
        "anchor": "g_taps_read_write",
        "old": "+    assign taps = {addr1, csb1, din0, addr0, web0, csb0};",
        "new": "+    assign taps = {addr1, csb0, din0, addr0, web0, csb1};",
    },
    "ungated_tap": {
        "what": "tap 0 (csb0) reaches its XOR tree without the test_mode gate",
        "anchor": "(* keep *) logic [WIDTH-1:0] gated;",
        "old": "+  assign gated = taps & {WIDTH{test_mode}};",
        "new": "+  assign gated = {taps[WIDTH-1:1] & {(WIDTH - 1){test_mode}}, taps[0]};",
    },
    "reset_on_test_mode": {
        "what": "the parameter SRAM's wrapper takes test_mode on its reset in place of rst_n",
        "anchor": "u_param_ram (",
        "old": "+    .rst_n     (rst_n),",
        "new": "+    .rst_n     (test_mode),",
    },
}


def say(message):
    print(f"test_point_variants: {message}", flush=True)


def make_variant(text, variant):
    hunks = text.split("\n@@ ")
    for number, hunk in enumerate(hunks):
        lines = hunk.split("\n")
        anchors = [index for index, line in enumerate(lines) if variant["anchor"] in line]
        if not anchors:
            continue
        matches = [index for index, line in enumerate(lines) if index > anchors[0] and line == variant["old"]]
        if not matches:
            sys.exit(f"test_point_variants: no '{variant['old']}' after '{variant['anchor']}'")
        lines[matches[0]] = variant["new"]
        hunks[number] = "\n".join(lines)
        return "\n@@ ".join(hunks)
    sys.exit(f"test_point_variants: no hunk holds '{variant['anchor']}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    variant = VARIANTS[args.variant]
    text = make_variant(Path(args.patch).read_text(), variant)
    Path(args.output).write_text(text)
    say(f"{args.variant}: {variant['what']}, written to {args.output}")


if __name__ == "__main__":
    main()
