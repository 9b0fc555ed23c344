#!/usr/bin/env python3
"""Bad variants of the MBIST patch"""

import argparse
import sys
from pathlib import Path

# Each variant changes added lines of the patch only, one for one, so that
# its hunks still apply and their line counts hold. An edit changes the
# first line equal to "old" that follows the anchor in the first hunk that
# holds both, in that order. Lines are compared by their words, so that a
# change of alignment in the patch leaves the variants as they are.
VARIANTS = {
    "collar_on_run": {
        "what": "the parameter SRAMs' collars select on mbist_run alone, without test_mode",
        "edits": [
            {"anchor": ".dout1     (param_dout1),",
             "old": "+    .mbist_select             (mbist_select),",
             "new": "+    .mbist_select             (mbist_run),"},
        ],
    },
    "start_without_test_mode": {
        "what": "MBIST_START is taken whether or not test_mode is high, MBIST_STATUS still only with it",
        "edits": [
            {"anchor": "logic header_taken;",
             "old": "+  assign header_taken = test_mode && state == IDLE && head_valid && head[31:30] == 2'b11",
             "new": "+  assign header_taken = state == IDLE && head_valid && head[31:30] == 2'b11"},
            {"anchor": "assign take_start",
             "old": "+  assign take_status = header_taken && head[29:26] == OP_MBIST_STATUS;",
             "new": "+  assign take_status = test_mode && header_taken && head[29:26] == OP_MBIST_STATUS;"},
        ],
    },
    "march_without_m2": {
        "what": "the march without M2: M1 is followed by M3, and M3 to M5 read what M1 left and invert it",
        "edits": [
            {"anchor": "assign down ",
             "old": "+  assign polarity = element[0] ^ !write_op;",
             "new": "+  assign polarity = element[0] ^ !write_op ^ (element > 3'd2);"},
            {"anchor": "background <= background + 3'd1;",
             "old": "+            element <= element + 3'd1;",
             "new": "+            element <= element == 3'd1 ? 3'd3 : element + 3'd1;"},
        ],
    },
    "without_background_0000ffff": {
        "what": "the test ends after five backgrounds, without 0x0000_FFFF",
        "edits": [
            {"anchor": "localparam logic [2:0] LAST_ELEMENT",
             "old": "+  localparam logic [2:0] END_BACKGROUND = 3'd6;",
             "new": "+  localparam logic [2:0] END_BACKGROUND = 3'd5;"},
        ],
    },
    "one_read_fewer": {
        "what": "the last background's M5 ends at word 254, so the test is one read and one cycle short",
        "edits": [
            {"anchor": "if (last_op_of_word) begin",
             "old": "+        if (word_count == 8'hff) begin",
             "new": "+        if (word_count == 8'hff || (element == LAST_ELEMENT && background == 3'd5 && word_count == 8'hfe)) begin"},
        ],
    },
    "without_background_33333333": {
        "what": "the backgrounds go from 0x5555_5555 straight to 0x0F0F_0F0F, without 0x3333_3333",
        "edits": [
            {"anchor": "element    <= FIRST_ELEMENT;",
             "old": "+            background <= background + 3'd1;",
             "new": "+            background <= background == 3'd1 ? 3'd3 : background + 3'd1;"},
        ],
    },
}


def say(message):
    print(f"mbist_variants: {message}", flush=True)


def apply_edit(text, edit):
    hunks = text.split("\n@@ ")
    for number, hunk in enumerate(hunks):
        lines = hunk.split("\n")
        anchors = [index for index, line in enumerate(lines) if edit["anchor"] in line]
        if not anchors:
            continue
        matches = [index for index, line in enumerate(lines)
                   if index > anchors[0] and line.split() == edit["old"].split()]
        if not matches:
            continue
        lines[matches[0]] = edit["new"]
        hunks[number] = "\n".join(lines)
        return "\n@@ ".join(hunks)
    sys.exit(f"mbist_variants: no hunk holds '{edit['old']}' after '{edit['anchor']}'")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    variant = VARIANTS[args.variant]
    text = Path(args.patch).read_text()
    for edit in variant["edits"]:
        text = apply_edit(text, edit)
    Path(args.output).write_text(text)
    say(f"{args.variant}: {variant['what']}, written to {args.output}")


if __name__ == "__main__":
    main()
