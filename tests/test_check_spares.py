#!/usr/bin/env python3
"""Bad layouts of the spare cell check"""

import argparse
import copy
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from check_spares import Netlist  # noqa: E402

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
SITE = 460
ROW = 2720

PINS = {
    "sky130_fd_sc_hd__nand2_2": (["A", "B"], ["Y"]),
    "sky130_fd_sc_hd__nor2_2": (["A", "B"], ["Y"]),
    "sky130_fd_sc_hd__a21oi_2": (["A1", "A2", "B1"], ["Y"]),
    "sky130_fd_sc_hd__o21ai_2": (["A1", "A2", "B1"], ["Y"]),
    "sky130_fd_sc_hd__mux2_2": (["A0", "A1", "S"], ["X"]),
    "sky130_fd_sc_hd__inv_2": (["A"], ["Y"]),
    "sky130_fd_sc_hd__buf_2": (["A"], ["X"]),
    "sky130_fd_sc_hd__sdfrtp_1": (["CLK", "D", "SCD", "SCE", "RESET_B"], ["Q"]),
    "sky130_fd_sc_hd__conb_1": ([], ["HI", "LO"]),
}
ROLES = [("nand0", "nand2_2"), ("nand1", "nand2_2"), ("nor0", "nor2_2"), ("nor1", "nor2_2"),
         ("aoi", "a21oi_2"), ("oai", "o21ai_2"), ("mux", "mux2_2"), ("inv0", "inv_2"),
         ("inv1", "inv_2"), ("buf", "buf_2"), ("flop", "sdfrtp_1"), ("tie", "conb_1")]
DEF_TO_LIST = {"N": "R0", "FS": "MX"}


def say(message):
    print(f"test_check_spares: {message}", flush=True)


# Build the small design

def good_design():
    """Two spare groups beside a few ordinary cells, in both views at once"""
    cells = {}

    def cell(name, master, pins, place):
        cells[name] = {"master": f"sky130_fd_sc_hd__{master}", "pins": pins, "place": place}

    cell("u_core.q[0]$_DFF_PN0_", "sdfrtp_1", {"CLK": "clk", "D": "_001_", "RESET_B": "rst_n", "SCD": "scan_in[0]",
                                               "SCE": "scan_en", "Q": "u_core.q[0]"}, ("PLACED", 9200, 8160, "N"))
    cell("u_core.q[1]$_DFF_PN0_", "sdfrtp_1", {"CLK": "clk", "D": "u_core.q[0]", "RESET_B": "rst_n",
                                               "SCD": "u_core.q[0]", "SCE": "scan_en", "Q": "u_core.q[1]"},
         ("PLACED", 23000, 8160, "N"))
    cell("_101_", "inv_1", {"A": "a", "Y": "_001_"}, ("PLACED", 36800, 8160, "N"))
    cell("_102_", "nand2_1", {"A": "u_core.q[0]", "B": "u_core.q[1]", "Y": "_002_"}, ("PLACED", 38640, 8160, "N"))
    cell("_103_", "buf_2", {"A": "_002_", "X": "y"}, ("PLACED", 40480, 8160, "N"))
    cell("_104_", "buf_1", {"A": "u_core.q[1]", "X": "scan_out_0"}, ("PLACED", 43240, 8160, "N"))
    cell("_105_", "conb_1", {"HI": None, "LO": "_003_"}, ("PLACED", 46000, 8160, "N"))
    cell("_106_", "a21oi_1", {"A1": "_001_", "A2": "_003_", "B1": "scan_in[1]", "Y": "_004_"},
         ("PLACED", 47840, 8160, "N"))

    for group, y, orientation in (("000", 10880, "FS"), ("001", 13600, "N")):
        for index, (role, master) in enumerate(ROLES):
            name = f"spare_{group}_{role}"
            inputs, outputs = PINS[f"sky130_fd_sc_hd__{master}"]
            pins = {pin: f"spare_{group}_{'hi' if pin == 'RESET_B' else 'lo'}" for pin in inputs}
            if role == "tie":
                pins = {"LO": f"spare_{group}_lo", "HI": f"spare_{group}_hi"}
            elif index % 3 == 0:
                pins[outputs[0]] = f"{name}_{outputs[0].lower()}"
            elif index % 3 == 1:
                pins[outputs[0]] = None
            status = "SOURCE DIST + FIXED" if index == 0 else "FIXED"
            cell(name, master, pins, (status, 9200 + index * 26 * SITE, y, orientation))

    ports = [("a", "input", None), ("clk", "input", None), ("rst_n", "input", None), ("scan_en", "input", None),
             ("scan_in", "input", (1, 0)), ("scan_out", "output", None), ("y", "output", None)]
    return {"cells": cells, "ports": ports, "assigns": {"scan_out": "scan_out_0"}}


def port_bits(design):
    bits = []
    for name, direction, bounds in design["ports"]:
        if bounds is None:
            bits.append((name, direction))
        else:
            bits += [(f"{name}[{bit}]", direction) for bit in range(bounds[0], bounds[1] - 1, -1)]
    return bits


def verilog_name(name, bits=()):
    return name if name in bits or re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def write_verilog(design, path):
    ports = design["ports"]
    port_names = [name for name, _, _ in ports]
    lines = [f"module spare_test ({(',' + chr(10) + '    ').join(port_names)});"]
    for name, direction, bounds in ports:
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        lines.append(f" {direction} {width}{name};")
    lines.append("")
    bits = {bit for bit, _ in port_bits(design)}
    nets = sorted({net for cell in design["cells"].values() for net in cell["pins"].values()
                   if net and net not in bits})
    lines += [f" wire {verilog_name(net)};" for net in nets]
    lines.append("")
    for name, cell in design["cells"].items():
        connections = [f".{pin}({verilog_name(net, bits) if net else ''})" for pin, net in cell["pins"].items()]
        lines.append(f" {cell['master']} {verilog_name(name)} ({(',' + chr(10) + '    ').join(connections)});")
    lines += [f" assign {port} = {net};" for port, net in design["assigns"].items()]
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def def_name(name, bits):
    return name if name in bits else re.sub(r"([\[\]])", r"\\\1", name)


def write_def(design, path):
    bits = dict(port_bits(design))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_test ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 30000 ) ;"]
    for row in range(6):
        orientation = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} unithd 9200 {8160 + row * ROW} {orientation} DO 380 BY 1 STEP {SITE} 0 ;")

    lines.append(f"COMPONENTS {len(design['cells'])} ;")
    for name, cell in design["cells"].items():
        status, x, y, orientation = cell["place"]
        lines.append(f"    - {def_name(name, {})} {cell['master']} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(bits)} ;")
    for bit, direction in bits.items():
        net = design["assigns"].get(bit, bit)
        lines.append(f"    - {bit} + NET {net} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines.append("END PINS")

    # Wrap three connections a line and add a little routing, as a router does
    nets = {}
    for bit in bits:
        nets.setdefault(design["assigns"].get(bit, bit), []).append(f"( PIN {bit} )")
    for name, cell in design["cells"].items():
        for pin, net in cell["pins"].items():
            if net:
                nets.setdefault(net, []).append(f"( {def_name(name, {})} {pin} )")
    lines.append(f"NETS {len(nets)} ;")
    for index, (net, connections) in enumerate(sorted(nets.items())):
        rows = [" ".join(connections[start:start + 3]) for start in range(0, len(connections), 3)]
        lines.append(f"    - {def_name(net, bits)} {rows[0]}")
        lines += [f"      {row}" for row in rows[1:]]
        if index % 2:
            lines[-1] += " + USE SIGNAL ;"
        else:
            lines[-1] += " + USE SIGNAL"
            lines.append(f"      + ROUTED met1 ( {10000 + index * 100} 9520 ) ( * 12240 )")
            lines.append(f"      NEW li1 ( {10000 + index * 100} 9520 ) L1M1_PR ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def list_text(design):
    """The list as the spare cell step writes it, with the origin of each master"""
    lines = ["# name\tmaster\tx\ty\torientation\tgroup"]
    for name, cell in sorted(design["cells"].items()):
        if name.startswith("spare_"):
            _, x, y, orientation = cell["place"]
            if orientation == "FS":
                y += ROW
            lines.append("\t".join([name, cell["master"], f"{x / 1000:.3f}", f"{y / 1000:.3f}",
                                    DEF_TO_LIST[orientation], name.rsplit("_", 1)[0]]))
    return "\n".join(lines) + "\n"


# Apply a metal-only fix

FIX = [
    ("spare_000_flop", "D", "u_core.q[1]"),
    ("spare_000_flop", "CLK", "clk"),
    ("spare_000_flop", "SCD", "u_core.q[1]"),
    ("spare_000_flop", "SCE", "scan_en"),
    ("spare_000_flop", "Q", "u_core.q2"),
    ("spare_000_nor0", "A", "u_core.q[1]"),
    ("spare_000_nor0", "B", "u_core.q2"),
    ("spare_000_nor0", "Y", "u_core.either_n"),
    ("spare_000_inv0", "A", "u_core.either_n"),
    ("spare_000_inv0", "Y", "u_core.either"),
    ("_104_", "A", "u_core.q2"),
    ("_102_", "B", "u_core.either"),
]


def fix_design(good):
    """The good design with a second register after u_core.q[1] on the chain
    and an OR of both into _102_, built from three spares of group 000"""
    design = copy.deepcopy(good)
    for cell, pin, net in FIX:
        connect(design, cell, pin, net)
    return design


def fix_list(rows=FIX):
    lines = ["# instance\tpin\tnet", "# second register of u_core.q[1] and the OR of both"]
    return "\n".join(lines + ["\t".join(row) for row in rows]) + "\n"


# Plant one fault in each copy

def connect(design, cell, pin, net):
    design["cells"][cell]["pins"][pin] = net


def shift(design, cell, dx, status=None):
    old_status, x, y, orientation = design["cells"][cell]["place"]
    design["cells"][cell]["place"] = (status or old_status, x + dx, y, orientation)


def bad_designs(good):
    """Each case: how it changes the design, and the finding it must give"""
    cases = {
        "read": (lambda d: connect(d, "_102_", "B", "spare_001_nand0_y"),
                 r"spare_001_nand0 Y \(net spare_001_nand0_y\) is read by _102_ B"),
        "removed": (lambda d: d["cells"].pop("spare_000_mux"), r"spare_000_mux is missing in the DEF"),
        "resized": (lambda d: d["cells"]["spare_001_nand1"].update(master="sky130_fd_sc_hd__nand2_4"),
                    r"spare_001_nand1 is resized in the DEF: sky130_fd_sc_hd__nand2_4"),
        "moved": (lambda d: shift(d, "spare_000_inv1", SITE), r"spare_000_inv1 is moved"),
        "not_fixed": (lambda d: shift(d, "spare_001_buf", 0, "PLACED"),
                      r"spare_001_buf is PLACED in the DEF, not FIXED"),
        "stitched": (lambda d: connect(d, "spare_000_flop", "SCD", "u_core.q[1]"),
                     r"spare_000_flop SCD is on u_core\.q\[1\] in the DEF, not on spare_000_lo \(stitched\)"),
        "clocked": (lambda d: connect(d, "spare_001_flop", "CLK", "clk"),
                    r"spare_001_flop CLK is on clk in the DEF, not on spare_001_lo \(clocked\)"),
        "tie_load": (lambda d: connect(d, "u_core.q[1]$_DFF_PN0_", "SCE", "spare_000_lo"),
                     r"tie net spare_000_lo reaches u_core\.q\[1\]\$_DFF_PN0_ SCE in the netlist"),
        "extra": (lambda d: d["cells"].update({"spare_001_inv2": {
                      "master": "sky130_fd_sc_hd__inv_2", "pins": {"A": "spare_001_lo"},
                      "place": ("FIXED", 9200 + 12 * 26 * SITE, 13600, "N")}}),
                  r"spare_001_inv2 \(sky130_fd_sc_hd__inv_2\) is in the DEF but not in the list"),
    }
    built = {}
    for case, (change, finding) in cases.items():
        design = copy.deepcopy(good)
        change(design)
        built[case] = (design, finding)
    return built


def run(script, arguments):
    command = [sys.executable, str(ROOT / "scripts" / script)] + [str(argument) for argument in arguments]
    say(f"running {' '.join(command[1:])}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=str(ROOT / "build/spares_test"))
    parser.add_argument("--lef", default=str(CELL_LEF), help="LEF of the kit's cells")
    args = parser.parse_args()
    build = Path(args.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def check(folder, lef_files=None, extra=()):
        return run("check_spares.py", ["--list", folder / "spares.tsv", "--def", folder / "final.def",
                                       "--netlist", folder / "final.v", "--report", folder / "check.rpt",
                                       "--write-list", folder / "handoff.tsv"]
                   + [item for lef in (lef_files or [args.lef]) for item in ("--lef", lef)] + list(extra))

    def record(case, faults, output, line=None):
        nonlocal passed, failed
        if faults:
            say(f"{case}: FAILED, {'; '.join(faults)}")
            print(output)
            failed += 1
        else:
            say(f"{case}: {line}")
            passed += 1

    def write_case(case, design, text=None):
        folder = build / case
        folder.mkdir(exist_ok=True)
        for stale in ("handoff.tsv", "check.rpt"):
            (folder / stale).unlink(missing_ok=True)
        write_def(design, folder / "final.def")
        write_verilog(design, folder / "final.v")
        (folder / "spares.tsv").write_text(text if text is not None else list_text(good))
        return folder

    # Pass the good copy and hand its list on
    good = good_design()
    folder = write_case("good", good)
    status, output = check(folder)
    faults = [] if status == 0 else [f"exit code {status}, expected 0"]
    if "24 spares in 2 groups, all in place, tied and unread" not in output:
        faults.append("no summary line of 24 spares in 2 groups")
    handoff = folder / "handoff.tsv"
    if not handoff.exists():
        faults.append("no hand-off list")
    elif handoff.read_text().splitlines()[1:] != list_text(good).splitlines()[1:]:
        faults.append("the hand-off list differs from the spare list")
    if not (folder / "check.rpt").exists():
        faults.append("no report")
    record("good", faults, output, "passes and writes the hand-off list")

    # Fail each bad copy with its finding and no hand-off list
    cases = {case: (design, finding, None, None) for case, (design, finding) in bad_designs(good).items()}
    lines = list_text(good).splitlines()
    lines[3] = lines[3].replace("\t", " ", 1)
    cases["list_line"] = (good, r"list line 4 does not parse", "\n".join(lines) + "\n", None)
    cases["empty_list"] = (good, r"the list is empty", "# name\tmaster\tx\ty\torientation\tgroup\n", None)
    cases["views_disagree"] = (good, r"spare_000_oai B1 is on spare_000_lo in the DEF but on scan_en in the netlist",
                               None, ("final.v", r"(spare_000_oai  ?\(.*?\.B1\()spare_000_lo", r"\1scan_en"))
    cases["netlist_unparsed"] = (good, r"netlist statement does not parse: line \d+ \(\S+ spare_001_nor1",
                                 None, ("final.v", r"(spare_001_nor1 \(\.A\(spare_001_lo)\)", r"\1"))
    cases["def_unparsed"] = (good, r"DEF statement does not parse: - spare_000_aoi",
                             None, ("final.def", r"(spare_000_aoi \S+ \+ FIXED \( \d+) \d+ \)", r"\1 )"))
    lef_without_directions = build / "inv_2_without_directions.lef"
    lef_without_directions.write_text("MACRO sky130_fd_sc_hd__inv_2\n  SIZE 1.380000 BY 2.720000 ;\n"
                                      "  PIN A\n    USE SIGNAL ;\n  END A\n  PIN Y\n    DIRECTION OUTPUT ;\n"
                                      "  END Y\nEND sky130_fd_sc_hd__inv_2\n")
    cases["no_direction"] = (good, r"LEF gives no direction for sky130_fd_sc_hd__inv_2 pin A", None, None)

    for case, (design, finding, text, edit) in cases.items():
        folder = write_case(case, design, text)
        if edit:
            target = folder / edit[0]
            changed, count = re.subn(edit[1], edit[2], target.read_text(), count=1, flags=re.S)
            if count != 1:
                record(case, [f"the fault could not be planted in {edit[0]}"], "")
                continue
            target.write_text(changed)
        lef_files = [args.lef, lef_without_directions] if case == "no_direction" else None
        status, output = check(folder, lef_files)
        faults = [] if status == 1 else [f"exit code {status}, expected 1"]
        found = [line for line in output.splitlines() if re.search(finding, line)]
        if not found:
            faults.append(f"no finding matching '{finding}'")
        if (folder / "handoff.tsv").exists():
            faults.append("a hand-off list was written")
        record(case, faults, output, f"fails as it must: {found[0].strip()[:150] if found else ''}")

    # Pass the fixed copy with its connection list, and mark its spares in use
    fixed = fix_design(good)
    folder = write_case("fix", fixed)
    (folder / "connections.tsv").write_text(fix_list())
    status, output = check(folder, extra=["--spare-connections", folder / "connections.tsv"])
    faults = [] if status == 0 else [f"exit code {status}, expected 0"]
    summary = "24 spares in 2 groups, all in place, 3 in use"
    if summary not in output:
        faults.append(f"no summary line '{summary}'")
    handoff = folder / "handoff.tsv"
    if not handoff.exists():
        faults.append("no hand-off list")
    else:
        rows = [line.split("\t") for line in handoff.read_text().splitlines()[1:]]
        used = {row[0]: row[7] for row in rows if len(row) == 8 and row[6] == "used"}
        expected = {"spare_000_flop": "CLK=clk D=u_core.q[1] Q=u_core.q2 SCD=u_core.q[1] SCE=scan_en",
                    "spare_000_nor0": "A=u_core.q[1] B=u_core.q2 Y=u_core.either_n",
                    "spare_000_inv0": "A=u_core.either_n Y=u_core.either"}
        if used != expected:
            faults.append(f"the hand-off list marks {used} as used")
        if sum(1 for row in rows if row[6:] == ["spare", "-"]) != 21:
            faults.append("the hand-off list does not mark the other 21 as spare")
        if [row[:6] for row in rows] != [line.split("\t") for line in list_text(good).splitlines()[1:]]:
            faults.append("the first six fields of the hand-off list differ from the spare list")
    record("fix", faults, output, "passes with the connection list and marks 3 spares as used")

    # Fail the fixed copy without its list, and each bad copy of the fix with it
    fix_cases = {
        "fix_without_list": (fixed, None, r"spare_000_flop Q \(net u_core\.q2\) is read by"),
        "fix_unlisted_spare": (fixed, [row for row in FIX if row[0] != "spare_000_inv0"],
                               r"spare_000_inv0 A is on u_core\.either_n in the DEF, not on spare_000_lo "
                               r"\(rewired\), and the connection list lacks it"),
        "fix_wrong_net": (fix_design(good), FIX,
                          r"spare_000_nor0 B is on u_core\.q\[0\] in the DEF, listed on u_core\.q2"),
        "fix_left_tied": (fix_design(good), FIX,
                          r"spare_000_flop SCE is still on its tie net spare_000_lo in the DEF, listed on scan_en"),
        "fix_unlisted_pin": (fix_design(good), FIX,
                             r"spare_000_flop RESET_B is on rst_n in the DEF, not on spare_000_hi \(rewired\), "
                             r"a pin that the connection list does not name"),
        "fix_missing_cell": (fixed, FIX + [("_199_", "A", "u_core.either")],
                             r"_199_, named in the connection list, is missing in the DEF"),
        "fix_escaped_list": (fixed, FIX[:-1] + [("_102_", "B", "\\u_core.either")],
                             r"line 14: '\\u_core\.either' is escaped"),
    }
    connect(fix_cases["fix_wrong_net"][0], "spare_000_nor0", "B", "u_core.q[0]")
    connect(fix_cases["fix_left_tied"][0], "spare_000_flop", "SCE", "spare_000_lo")
    connect(fix_cases["fix_unlisted_pin"][0], "spare_000_flop", "RESET_B", "rst_n")
    for case, (design, rows, finding) in fix_cases.items():
        folder = write_case(case, design)
        extra = []
        if rows is not None:
            (folder / "connections.tsv").write_text(fix_list(rows))
            extra = ["--spare-connections", folder / "connections.tsv"]
        status, output = check(folder, extra=extra)
        faults = [] if status == 1 else [f"exit code {status}, expected 1"]
        found = [line for line in output.splitlines() if re.search(finding, line)]
        if not found:
            faults.append(f"no finding matching '{finding}'")
        if (folder / "handoff.tsv").exists():
            faults.append("a hand-off list was written")
        record(case, faults, output, f"fails as it must: {found[0].strip()[:150] if found else ''}")

    # Drop exactly the spares from the good netlist
    folder = build / "good"
    status, output = run("drop_spares.py", ["--netlist", folder / "final.v", "--out", folder / "dropped.v",
                                            "--lef", args.lef])
    faults = [] if status == 0 else [f"exit code {status}, expected 0"]
    line = None
    if status == 0:
        before = Netlist(folder / "final.v")
        after = Netlist(folder / "dropped.v")
        spares = {name for name in good["cells"] if name.startswith("spare_")}
        spare_nets = {net for name in spares for net in good["cells"][name]["pins"].values() if net}
        wires = [{name for kind, _, names, _, _ in netlist.declarations if kind == "wire" for name in names}
                 for netlist in (before, after)]
        if after.unparsed:
            faults.append(f"the netlist written does not parse: {after.unparsed[0]}")
        if set(before.cells) - set(after.cells) != spares or set(after.cells) - set(before.cells):
            faults.append("the instances removed are not exactly the spares")
        changed = [cell for cell in after.cells
                   if before.pins[cell] != after.pins[cell] or before.cells[cell] != after.cells[cell]]
        if changed:
            faults.append("an ordinary cell changed")
        if wires[0] - wires[1] != spare_nets:
            difference = sorted((wires[0] - wires[1]) ^ spare_nets)
            faults.append(f"the wires removed are not exactly the spare nets: {difference}")
        if before.port_bits != after.port_bits or before.assigns != after.assigns:
            faults.append("ports or assignments changed")
        line = f"removes the {len(spares)} spares and their {len(spare_nets)} nets, nothing else"
    record("drop_good", faults, output, line)

    # Refuse a netlist whose spare is read, and one without spares
    status, output = run("drop_spares.py", ["--netlist", build / "read/final.v", "--out", build / "read/dropped.v",
                                            "--lef", args.lef])
    faults = [] if status == 1 else [f"exit code {status}, expected 1"]
    if "spare_001_nand0 Y (net spare_001_nand0_y) is read by _102_ B" not in output:
        faults.append("no refusal naming the read spare")
    record("drop_read", faults, output, "refuses the netlist whose spare is read")

    plain = copy.deepcopy(good)
    plain["cells"] = {name: cell for name, cell in plain["cells"].items() if not name.startswith("spare_")}
    folder = write_case("no_spares", plain, "")
    status, output = run("drop_spares.py", ["--netlist", folder / "final.v", "--out", folder / "dropped.v",
                                            "--lef", args.lef])
    faults = [] if status == 1 else [f"exit code {status}, expected 1"]
    if "no spare cells" not in output:
        faults.append("no refusal for the missing spares")
    record("drop_none", faults, output, "refuses a netlist without spares")

    # Keep the spares in use when dropping the others from the fixed netlist
    folder = build / "fix"
    status, output = run("drop_spares.py", ["--netlist", folder / "final.v", "--out", folder / "dropped.v",
                                            "--lef", args.lef, "--spare-connections", folder / "connections.tsv"])
    faults = [] if status == 0 else [f"exit code {status}, expected 0"]
    if status == 0:
        before = Netlist(folder / "final.v")
        after = Netlist(folder / "dropped.v")
        kept = {"spare_000_flop", "spare_000_nor0", "spare_000_inv0", "spare_000_tie"}
        dropped = {name for name in fixed["cells"] if name.startswith("spare_")} - kept
        wires = {name for kind, _, names, _, _ in after.declarations if kind == "wire" for name in names}
        if after.unparsed:
            faults.append(f"the netlist written does not parse: {after.unparsed[0]}")
        if set(before.cells) - set(after.cells) != dropped:
            faults.append(f"removed {sorted(set(before.cells) - set(after.cells))}, expected the 20 unused spares "
                          "beside spare_000_tie")
        if any(before.pins[cell] != after.pins[cell] for cell in after.cells):
            faults.append("a cell kept changed its connections")
        if not {"spare_000_lo", "spare_000_hi", "u_core.q2", "u_core.either"} <= wires or "spare_001_lo" in wires:
            faults.append("the wires of the cells kept are not exactly the ones declared")
    record("drop_fix", faults, output,
           "keeps the 3 spares in use and spare_000_tie, which holds the flop's RESET_B, and removes the 20 others")

    status, output = run("drop_spares.py", ["--netlist", build / "fix/final.v", "--out", build / "fix/plain.v",
                                            "--lef", args.lef])
    faults = [] if status == 1 else [f"exit code {status}, expected 1"]
    if "spare_000_flop Q (net u_core.q2) is read by" not in output:
        faults.append("no refusal naming the flop in use")
    record("drop_fix_without_list", faults, output, "refuses the fixed netlist without its connection list")

    say(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
