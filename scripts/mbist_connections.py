#!/usr/bin/env python3
"""Where the memory self-test ECO connects its netlists on the test-point layout"""

import argparse
import re
import sys
from pathlib import Path

LANES = 4
PORT0 = ["csb0", "web0"] + [f"addr0[{bit}]" for bit in range(8)] + [f"din0[{bit}]" for bit in range(32)]
PORT1 = ["csb1"] + [f"addr1[{bit}]" for bit in range(8)]


def brace(text):
    return "{" + text + "}"


def read_taps(path):
    """Test-point gate and pin of each tap, from the test-point stage's cell list"""
    taps = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\{(\S+)\} \S+ (.*)$", line)
        if not match:
            continue
        for pin, tap in re.findall(r"\{(\w+) port \{taps (\d+)\}\}", match.group(2)):
            taps[int(tap)] = (match.group(1), pin)
    if not taps:
        sys.exit(f"mbist_connections: {path} holds no tap")
    return taps


def split_pin(pin):
    """Port name and bit of a macro pin such as addr0[3]"""
    if "[" in pin:
        name, bit = pin[:-1].split("[")
        return name, int(bit)
    return pin, 0


class Spec:
    def __init__(self):
        self.lines = []

    def unit(self, prefix, cells, area):
        self.lines.append(f"unit {brace(prefix)} {cells} {area}")

    def source(self, prefix, port, bit, *how):
        self.lines.append(f"in {brace(prefix)} {port} {bit} " + " ".join(brace(item) for item in how))

    def target(self, prefix, port, bit, *how):
        self.lines.append(f"out {brace(prefix)} {port} {bit} " + " ".join(brace(item) for item in how))

    def bus(self, prefix, port, width, *how):
        for bit in range(width):
            self.source(prefix, port, bit, *how)


def lane_units(spec, lane, taps):
    sequencer = f"u_lane[{lane}].u_mbist_sequencer"
    glue = f"u_lane[{lane}].u_mbist_glue"
    reset = ("reset",)

    # Select of the lane's collars and sequencer
    spec.unit(glue, "select", f"lane{lane}")
    spec.source(glue, "test_mode", 0, "port", "test_mode")
    spec.source(glue, "run", 0, "unit", "u_decoder.u_mbist_control", "run", "0")

    # Lane clock gate held open, beside the gate at the clock pin
    gate = f"u_lane[{lane}].u_clock_gate.u_cell"
    gate_glue = f"u_lane[{lane}].u_clock_gate.u_mbist_glue"
    spec.unit(gate_glue, "gate", "free")
    spec.source(gate_glue, "test_mode", 0, "port", "test_mode")
    spec.source(gate_glue, "run", 0, "unit", "u_decoder.u_mbist_control", "run", "0")
    spec.source(gate_glue, "gate_enable", 0, "pin", gate, "GATE")
    spec.target(gate_glue, "gate_next", 0, "pin", gate, "GATE")

    # Sequencer, with a select gate of its own: the first operation follows
    # the edge that sets run, and the collars' select net is slow
    sequencer_glue = f"u_lane[{lane}].u_mbist_sequencer_glue"
    spec.unit(sequencer_glue, "select", f"strip{lane}")
    spec.source(sequencer_glue, "test_mode", 0, "port", "test_mode")
    spec.source(sequencer_glue, "run", 0, "unit", "u_decoder.u_mbist_control", "run", "0")
    spec.unit(sequencer, "sequencer", f"strip{lane}")
    spec.source(sequencer, "clk", 0, "clock", f"lane{lane}")
    spec.source(sequencer, "rst_n", 0, *reset)
    spec.source(sequencer, "select", 0, "unit", sequencer_glue, "select", "0")

    for memory, reads0 in (("state", True), ("param", False)):
        wrapper = f"u_lane[{lane}].u_{memory}_ram"
        macro = f"{wrapper}.u_macro"
        collar = f"{wrapper}.u_collar"
        comparator = f"{wrapper}.u_comparator"

        # Collar: each macro input that logic drives, with the test-point taps
        # on it
        spec.unit(collar, f"collar_{memory}", f"lane{lane}")
        spec.source(collar, "select", 0, "unit", glue, "select", "0")
        pins = [pin for pin in PORT0 + PORT1 if reads0 or pin != "web0"]
        for tap, pin in enumerate(pins):
            name, bit = split_pin(pin)
            gate, gate_pin = taps[memory][tap]
            spec.source(collar, name, bit, "pin", macro, pin)
            spec.target(collar, f"macro_{name}", bit, "pin", macro, pin)
            spec.target(collar, f"macro_{name}", bit, "pin", f"{wrapper}.u_test_points.{gate}", gate_pin)
        for port, output, width in (("mbist_read", "read", 1), ("mbist_write", "write", 1), ("mbist_addr", "addr", 8),
                                    ("mbist_background", "write_background", 3),
                                    ("mbist_inverse", "write_inverse", 1)):
            for bit in range(width):
                spec.source(collar, port, bit, "unit", sequencer, output, str(bit))
        spec.target(collar, "read1_next", 0, "regpin", f"{wrapper}.read1", "D")
        if reads0:
            spec.target(collar, "read0_next", 0, "regpin", f"{wrapper}.read0", "D")

        # Comparator on the read registers
        spec.unit(comparator, f"comparator_{memory}", f"lane{lane}")
        spec.source(comparator, "clk", 0, "clock", f"lane{lane}")
        spec.source(comparator, "rst_n", 0, *reset)
        spec.source(comparator, "compare", 0, "unit", sequencer, "compare", "0")
        # Port 0 of the state SRAM has read registers on bits 31:12 alone,
        # since nothing reads the others
        for bit in range(3):
            spec.source(comparator, "background", bit, "unit", sequencer, "compare_background", str(bit))
        spec.source(comparator, "inverse", 0, "unit", sequencer, "compare_inverse", "0")
        for bit in range(32):
            spec.source(comparator, "dout1", bit, "regpin", f"{wrapper}.dout1[{bit}]", "Q")
            if reads0 and bit >= 12:
                spec.source(comparator, "dout0", bit, "regpin", f"{wrapper}.dout0[{bit}]", "Q")


def decoder_units(spec):
    control = "u_decoder.u_mbist_control"
    glue = "u_decoder.u_mbist_glue"
    timer = "u_cell_timer.u_mbist_glue"
    reset = ("reset",)

    # Run register and the opcodes' decode, from the decoder's registers
    spec.unit(control, "control", "decoder")
    spec.source(control, "clk", 0, "clock", "core")
    spec.source(control, "rst_n", 0, *reset)
    spec.source(control, "test_mode", 0, "port", "test_mode")
    for port, register, width in (("state", "state", 2), ("status_count", "status_count", 3),
                                  ("packet_opcode", "packet_opcode", 4), ("arrival_pending", "arrival_pending", 4)):
        for bit in range(width):
            spec.source(control, port, bit, "regpin", f"u_decoder.{register}[{bit}]", "Q")
    spec.source(control, "head_valid", 0, "regpin", "u_decoder.skid_valid[0]", "Q")
    for bit in range(22, 32):
        spec.source(control, "head", bit, "regpin", f"u_decoder.skid_word[0][{bit}]", "Q")
    for port in ("sts_valid", "packet_counter", "packet_rtc_read"):
        spec.source(control, port, 0, "regpin", f"u_decoder.{port}", "Q")
    for lane in range(LANES):
        spec.source(control, "fifo_head_valid", lane, "regpin", f"u_decoder.fifo_valid[{4 * lane}]", "Q")

    # Packet registers and the status entries
    spec.unit(glue, "decoder", "decoder")
    for port in ("packet_error", "packet_counter", "packet_rtc_read"):
        spec.source(glue, f"{port}_d", 0, "regpin", f"u_decoder.{port}", "D")
        spec.target(glue, f"{port}_next", 0, "regpin", f"u_decoder.{port}", "D")
    for port in ("take_start", "take_status", "status_answer"):
        spec.source(glue, port, 0, "unit", control, port, "0")
    for bit in range(3):
        spec.source(glue, "status_tail", bit, "regpin", f"u_decoder.status_tail[{bit}]", "Q")
    for lane in range(LANES):
        spec.source(glue, "flags", lane, "unit", f"u_lane[{lane}].u_mbist_sequencer", "done", "0")
        spec.source(glue, "flags", 4 + 2 * lane, "unit", f"u_lane[{lane}].u_state_ram.u_comparator", "fail", "0")
        spec.source(glue, "flags", 5 + 2 * lane, "unit", f"u_lane[{lane}].u_param_ram.u_comparator", "fail", "0")
    for entry in range(7):
        for flag in range(12):
            register = f"u_decoder.status_mem[{entry}][{8 + flag}]"
            spec.source(glue, "status_mem_d", 12 * entry + flag, "regpin", register, "D")
            spec.target(glue, "status_mem_next", 12 * entry + flag, "regpin", register, "D")

    # Cell timer held at 0
    spec.unit(timer, "timer", "decoder")
    spec.source(timer, "test_mode", 0, "port", "test_mode")
    spec.source(timer, "run", 0, "unit", control, "run", "0")
    for bit in range(8):
        register = f"u_cell_timer.cell_time[{bit}]"
        spec.source(timer, "cell_time_d", bit, "regpin", register, "D")
        spec.target(timer, "cell_time_next", bit, "regpin", register, "D")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--state-taps", required=True, help="the test-point stage's cell list of a state SRAM")
    parser.add_argument("--param-taps", required=True, help="the test-point stage's cell list of a parameter SRAM")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    taps = {"state": read_taps(args.state_taps), "param": read_taps(args.param_taps)}

    spec = Spec()
    decoder_units(spec)
    for lane in range(LANES):
        lane_units(spec, lane, taps)
    header = ["# Generated by scripts/mbist_connections.py; do not edit.",
              "# unit PATH NETLIST AREA; in PATH PORT BIT SOURCE; out PATH PORT BIT TARGET",
              "# A clock source names the tree whose leaves take the flops, a reset source takes the reset tree's",
              "# nearest branch."]
    Path(args.output).write_text("\n".join(header + spec.lines) + "\n")
    units = sum(1 for line in spec.lines if line.startswith("unit "))
    print(f"mbist_connections: {units} units, {len(spec.lines) - units} connections, written to {args.output}",
          flush=True)


if __name__ == "__main__":
    main()
