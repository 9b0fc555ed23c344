#!/usr/bin/env python3
"""Spares in use by a metal-only fix, in the scan, outline and clock checks"""

import argparse
import copy
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))
import check_floorplan  # noqa: E402
import check_scan_chains  # noqa: E402
import layout_analysis  # noqa: E402
from netlist import CELL_LEF, Netlist  # noqa: E402
from test_check_spares import write_def, write_verilog  # noqa: E402

CHAINS = 8
CHAIN_FLOPS = 12
TREES = ["core", "lane0", "lane1", "lane2", "lane3"]
ENABLE_BUFFERS = 4
CORNER = "tt_025C_1v80"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
USED = ["spare_000_flop", "spare_000_nor0", "spare_000_inv0"]


def say(message):
    print(f"test_spare_connections: {message}", flush=True)


# Build the small scan design

def scan_design():
    """Eight chains of twelve flops on five clock trees, the first chain
    headed by a reference flop and its lock-up latch, and two spare groups
    of a tie cell, a flop, a NOR and an inverter"""
    cells = {}
    place = [0]

    def cell(name, master, pins):
        index = place[0]
        place[0] += 1
        cells[name] = {"master": f"sky130_fd_sc_hd__{master}", "pins": pins,
                       "place": ("PLACED", 9200 + (index % 300) * 460, 8160 + (index // 300) * 2720, "N")}

    # Clock spines, one buffer a tree, and the scan_en buffers
    for tree in TREES:
        cell(f"clk_spine_{tree}_1", "clkbuf_4", {"A": "clk", "X": f"clk_spine_{tree}_1_net"})
    cell("clk_spine_reference_1", "clkbuf_4", {"A": "ref_clk", "X": "clk_spine_reference_1_net"})
    for index in range(ENABLE_BUFFERS):
        cell(f"scan_en_buffer{index}", "buf_2", {"A": "scan_en", "X": f"scan_en_b{index}"})

    # Chains, each closed by the gate that test_mode opens
    flops = 0
    for chain in range(CHAINS):
        clock = f"clk_spine_{TREES[chain % len(TREES)]}_1_net"
        previous = f"scan_in[{chain}]"
        names = [f"u_core.c{chain}_{index}" for index in range(CHAIN_FLOPS)]
        if chain == 0:
            cell("u_core.ref_q", "sdfrtp_1", {"CLK": "clk_spine_reference_1_net", "D": "d_in",
                                              "SCD": previous, "SCE": "scan_en_b0", "RESET_B": "rst_n",
                                              "Q": "u_core.ref_q"})
            cell("lockup", "dlxtn_1", {"D": "u_core.ref_q", "GATE_N": "clk_spine_reference_1_net",
                                       "Q": "lockup_q"})
            previous = "lockup_q"
            names = names[:-1]
            flops += 1
        for name in names:
            cell(name, "sdfrtp_1", {"CLK": clock, "D": "d_in", "SCD": previous,
                                    "SCE": f"scan_en_b{flops % ENABLE_BUFFERS}", "RESET_B": "rst_n", "Q": name})
            previous = name
            flops += 1
        cell(f"scan_out_gate{chain}", "and2_1", {"A": previous, "B": "test_mode", "X": f"scan_out[{chain}]"})
    cell("out_buffer", "buf_2", {"A": "u_core.c0_10", "X": "y"})

    # Spare groups, every input tied
    for group in ("000", "001"):
        low, high = f"spare_{group}_lo", f"spare_{group}_hi"
        cell(f"spare_{group}_tie", "conb_1", {"HI": high, "LO": low})
        cell(f"spare_{group}_flop", "sdfrtp_1", {"CLK": low, "D": low, "SCD": low, "SCE": low, "RESET_B": high})
        cell(f"spare_{group}_nor0", "nor2_2", {"A": low, "B": low})
        cell(f"spare_{group}_inv0", "inv_2", {"A": low})

    ports = [("clk", "input", None), ("ref_clk", "input", None), ("rst_n", "input", None),
             ("scan_en", "input", None), ("test_mode", "input", None), ("d_in", "input", None),
             ("scan_in", "input", (CHAINS - 1, 0)), ("scan_out", "output", (CHAINS - 1, 0)),
             ("y", "output", None)]
    return {"cells": cells, "ports": ports, "assigns": {}}


# The fix: a second register after u_core.c0_10 at the end of chain 0 and
# the OR of both at y
FIX = [
    ("spare_000_flop", "CLK", "clk_spine_core_1_net"),
    ("spare_000_flop", "D", "u_core.c0_10"),
    ("spare_000_flop", "SCD", "u_core.c0_10"),
    ("spare_000_flop", "SCE", "scan_en_b1"),
    ("spare_000_flop", "Q", "u_core.c0_10_q2"),
    ("scan_out_gate0", "A", "u_core.c0_10_q2"),
    ("spare_000_nor0", "A", "u_core.c0_10"),
    ("spare_000_nor0", "B", "u_core.c0_10_q2"),
    ("spare_000_nor0", "Y", "u_core.c0_10_either_n"),
    ("spare_000_inv0", "A", "u_core.c0_10_either_n"),
    ("spare_000_inv0", "Y", "u_core.c0_10_either"),
    ("out_buffer", "A", "u_core.c0_10_either"),
]


def apply(design, rows):
    design = copy.deepcopy(design)
    for cell, pin, net in rows:
        design["cells"][cell]["pins"][pin] = net
    return design


def stitch_unused(design):
    """The fixed design with spare_001_flop, which no list names, stitched
    into chain 3 after its first flop"""
    design = apply(design, [("spare_001_flop", "SCD", "u_core.c3_0"), ("spare_001_flop", "SCE", "scan_en_b2"),
                            ("spare_001_flop", "CLK", "clk_spine_lane2_1_net"),
                            ("spare_001_flop", "Q", "spare_001_flop_q"), ("u_core.c3_1", "SCD", "spare_001_flop_q")])
    return design


def write_case(build, name, design, rows=None):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    write_def(design, folder / "final.def")
    write_verilog(design, folder / "final.v")
    if rows is not None:
        lines = ["# instance\tpin\tnet"] + ["\t".join(row) for row in rows]
        (folder / "connections.tsv").write_text("\n".join(lines) + "\n")
    return folder


def run(command):
    say(f"running {' '.join(str(part) for part in command[1:])}")
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, case, faults, line, output=""):
        if faults:
            self.failed += 1
            say(f"{case}: FAILED, {'; '.join(faults)}")
            if output:
                print(output)
        else:
            self.passed += 1
            say(f"{case}: {line}")


# Scan chains of the netlist

def scan_chain_faults(folder, connections):
    netlist = Netlist(folder / "final.v", [CELL_LEF])
    chains = []
    for index in range(CHAINS):
        cells, start, inverted, gated = check_scan_chains.trace_chain(netlist, index)
        latches = {cell for cell in cells if check_scan_chains.LOCKUP.search(netlist.master(cell))}
        chains.append({"cells": cells, "start": start, "inverted": inverted, "latches": latches, "gated": gated})
    used, faults = set(), []
    if connections:
        used, faults = check_scan_chains.spares_in_use(folder / "connections.tsv", netlist, "spare_*")
    return faults + check_scan_chains.check_structure(netlist, chains, "spare_*", used), chains


def test_scan_chains(tally, folders):
    faults, chains = scan_chain_faults(folders["fix"], True)
    problems = [f"faults {faults}"] if faults else []
    if "spare_000_flop" not in chains[0]["cells"]:
        problems.append("spare_000_flop is not on chain 0")
    tally.record("scan_chains_fix", problems, "a chain through the flop in use passes, 13 flops on chain 0")

    faults, _ = scan_chain_faults(folders["fix"], False)
    expected = ["1 spare flops are on a chain, such as spare_000_flop",
                "1 spare flops take SCE from scan_en, such as spare_000_flop"]
    tally.record("scan_chains_fix_without_list", [f"faults {faults}"] if faults != expected else [],
                 "without the list the flop in use fails as a stitched spare")

    faults, _ = scan_chain_faults(folders["fix_stitched_spare"], True)
    expected = ["1 spare flops are on a chain, such as spare_001_flop",
                "1 spare flops take SCE from scan_en, such as spare_001_flop"]
    tally.record("scan_chains_stitched_spare", [f"faults {faults}"] if faults != expected else [],
                 "an unused spare flop on a chain still fails with the list")


# Scan checks of the floorplan check on the DEF

class Report(check_floorplan.Report):
    def __init__(self):
        super().__init__()
        self.faults = {}

    def check(self, name, faults, detail=""):
        self.faults[name] = list(faults)
        super().check(name, faults, detail)


def floorplan_faults(folder, connections):
    layout = check_floorplan.Def(folder / "final.def")
    report = Report()
    used = check_floorplan.spares_in_use(report, layout, folder / "connections.tsv") if connections else set()
    check_floorplan.check_scan(report, layout, spares=True, used=used)
    return {name: faults for name, faults in report.faults.items() if faults}


def test_floorplan_scan(tally, folders):
    found = floorplan_faults(folders["fix"], True)
    tally.record("floorplan_scan_fix", [f"faults {found}"] if found else [],
                 "the chains and the scan_en tree pass with the flop in use on chain 0")

    found = floorplan_faults(folders["fix"], False)
    problems = []
    if not any("spare flop spare_000_flop is stitched" in fault for fault in found.get("scan chains", [])):
        problems.append(f"no stitched spare_000_flop in {found}")
    if not any("1 spare flop have their SCE driven from scan_en" in fault
               for fault in found.get("scan_en buffer tree", [])):
        problems.append(f"no spare_000_flop on scan_en in {found}")
    tally.record("floorplan_scan_fix_without_list", problems,
                 "without the list the flop in use fails as stitched and on scan_en")

    found = floorplan_faults(folders["fix_stitched_spare"], True)
    problems = []
    if not any("spare flop spare_001_flop is stitched" in fault for fault in found.get("scan chains", [])):
        problems.append(f"no stitched spare_001_flop in {found}")
    if any("spare_000_flop" in fault for faults in found.values() for fault in faults):
        problems.append(f"spare_000_flop found at fault in {found}")
    tally.record("floorplan_scan_stitched_spare", problems, "an unused spare flop on a chain still fails with the list")


# Placed cells of the outline check

def test_outline(tally, folders):
    counts = {}
    for label, extra in (("without", []), ("with", ["--spare-connections", folders["fix"] / "connections.tsv"])):
        status, output = run([sys.executable, ROOT / "scripts/check_outline.py", "--def", folders["fix"] / "final.def",
                              "--netlist", folders["fix"] / "final.v", "--spares", "spare_*"] + extra)
        found = re.search(r"^check_outline: (\d+) placed cells without the (\d+) spare cells", output, re.M)
        counts[label] = (int(found.group(1)), int(found.group(2))) if found else (None, output)
    problems = []
    if counts["without"][1] != 8:
        problems.append(f"without the list {counts['without']}, expected 8 spares")
    if counts["with"][1] != 5 or counts["with"][0] != counts["without"][0] + 3:
        problems.append(f"with the list {counts['with']}, expected 5 spares and 3 more cells")
    tally.record("outline_counts", problems, f"{counts['with'][0]} cells without the 5 unused spares, "
                 f"{counts['without'][0]} without all 8")


# Clock pins of the clock tree check

def write_spef(design, path):
    """A lumped wire on every net that a clock buffer drives"""
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "spare_test"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
             '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    nets = {}
    for name, cell in design["cells"].items():
        for pin, net in cell["pins"].items():
            if net and "clk_spine_" in net:
                nets.setdefault(net, []).append((name, pin))
    for net, pins in sorted(nets.items()):
        driver = next(f"{name}:{pin}" for name, pin in pins if pin == "X")
        loads = [f"{name}:{pin}" for name, pin in pins if pin != "X"]
        lines += [f"*D_NET {net} 0.01", "*CONN", f"*I {driver} O"] + [f"*I {load} I" for load in loads]
        lines += ["*CAP", f"1 {driver} 0.01", "*RES"]
        lines += [f"{index} {driver} {load} 10" for index, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    Path(path).write_text("\n".join(lines) + "\n")


def clock_check(folder, connections):
    spef_dir = folder / "parasitics"
    spef_dir.mkdir(exist_ok=True)
    sdc = folder / "clocks.sdc"
    sdc.write_text("create_clock -name clk -period 10 [get_ports clk]\n"
                   "create_clock -name ref_clk -period 40 [get_ports ref_clk]\n")
    extra = ["--spare-connections", folder / "connections.tsv"] if connections else []
    return run([sys.executable, ROOT / "scripts/check_clock_trees.py", "--def", folder / "final.def",
                "--spef-dir", spef_dir, "--corners", CORNER, "--modes", "func", "--sdc", f"func={sdc}",
                "--build-dir", folder / ("clocks_with_list" if connections else "clocks")] + extra)


def test_clock_trees(tally, folders, designs, layout_shell):
    folder = folders["fix"]
    (folder / "parasitics").mkdir(exist_ok=True)
    for corner in CORNERS:
        write_spef(designs["fix"], folder / "parasitics" / f"{corner}.spef")
    status, output = clock_check(folder, True)
    trees = {found[0]: int(found[1]) for found in
             re.findall(r"^check_clock_trees: func\s+\S+\s+(\w+)\s+(\d+) sinks", output, re.M)}
    pins = re.search(r"^clock_trees: (\d+) register and macro clock pins$",
                     (folder / "clocks_with_list" / f"func_{CORNER}.log").read_text(), re.M)
    problems = [] if status == 0 else [f"exit code {status}, expected 0"]
    if trees.get("core") != 2 * CHAIN_FLOPS - 1 + 1:
        problems.append(f"the core tree holds {trees.get('core')} sinks, expected the flop in use among 24")
    if not pins or int(pins.group(1)) != sum(trees.values()):
        problems.append(f"{pins.group(1) if pins else 'no'} clock pins counted against {sum(trees.values())} sinks")
    tally.record("clock_trees_fix", problems, f"the flop in use is one of {pins.group(1) if pins else '?'} clock "
                 "pins, as many as the trees' sinks", output)

    status, output = clock_check(folder, False)
    problems = [] if status == 1 else [f"exit code {status}, expected 1"]
    if not re.search(r"the trees hold (\d+) sinks of (\d+) clock pins", output):
        problems.append("no fault on the count of the clock pins")
    tally.record("clock_trees_fix_without_list", problems,
                 "without the list the flop in use is left out of the count, which fails", output)

    # The slew check walks the clock nets and finds the flop without a list
    database = folder / "slew" / "final.odb"
    status, output = layout_analysis.openroad(ROOT / "scripts/def_to_db.tcl", {
        "LEF_FILES": layout_analysis.LEF_FILES, "DEF_FILE": folder / "final.def", "DB_FILE": database},
        folder / "slew" / "database.log", shell=layout_shell)
    if status != 0:
        tally.record("clock_slew_fix", [f"the layout shell could not read {folder / 'final.def'}"], "", output)
        return
    status, output = run([sys.executable, ROOT / "scripts/check_clock_slew.py", "--db", database,
                          "--spef-dir", folder / "parasitics", "--sdc", folder / "clocks.sdc",
                          "--sram-lib", layout_analysis.VIEWS / f"{layout_analysis.SRAM}.lib",
                          "--layout-shell", layout_shell, "--threads", "2", "--aim-ps", "1000",
                          "--build-dir", folder / "slew"])
    table = folder / "slew" / f"{CORNER}.tsv"
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:]] if table.exists() else []
    kinds = {row[0]: row[1] for row in rows}
    problems = [] if status == 0 else [f"exit code {status}, expected 0"]
    if kinds.get("spare_000_flop/CLK") != "register":
        problems.append(f"spare_000_flop/CLK is {kinds.get('spare_000_flop/CLK')} in {table}")
    if "spare_001_flop/CLK" in kinds:
        problems.append("the unused spare flop's tied clock is on a clock net")
    tally.record("clock_slew_fix", problems, "the slew table takes the flop in use as a register clock pin", output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", default=str(ROOT / "build/spare_connections_test"))
    parser.add_argument("--layout-shell", required=True, help="layout shell of the slew check's timing session")
    args = parser.parse_args()
    build = Path(args.build_dir).resolve()

    # Write the fixed design, and a copy with an unused spare flop stitched
    designs = {"fix": apply(scan_design(), FIX)}
    designs["fix_stitched_spare"] = stitch_unused(designs["fix"])
    folders = {name: write_case(build, name, design, FIX) for name, design in designs.items()}
    say(f"wrote {', '.join(designs)} under {build}")

    tally = Tally()
    test_scan_chains(tally, folders)
    test_floorplan_scan(tally, folders)
    test_outline(tally, folders)
    test_clock_trees(tally, folders, designs, args.layout_shell)
    say(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
