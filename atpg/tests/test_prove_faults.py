#!/usr/bin/env python3
"""Fault proofs on the layout netlist: a correct list and bad ones"""

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "atpg"))
sys.path.insert(0, str(ROOT / "tests"))
from plant_fault import Module, cell_pins  # noqa: E402
from results import finish  # noqa: E402

PROVE = ROOT / "tools/prove_faults.py"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CELL_LIBERTY = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIBERTY = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"

TIMER_FLOP = "u_cell_timer.cell_time[0]$_DFF_PP0_"
RESET_FLOP = "u_core_reset.stage[0]$_DFF_PN0_"
ENABLE_FLOP = "u_decoder.config_wdata[0]$_DFFE_PP_"
RESET_MUX = "_21101_"
TIE = "u_core_reset.stage[0]$_DFF_PN0__33"
RAM = "u_lane[0].u_param_ram.u_macro"
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$")

# Sites whose answer follows from the netlist, each with the reason
CORRECT = [
    (f"{TIMER_FLOP}/RESET_B", 1, "equal", "reset pin fed by the reset mux, which selects rst_n in test mode"),
    (f"{RESET_FLOP}/RESET_B", 1, "equal", "reset pin of the core reset synchronizer, buffered rst_n"),
    (f"{TIMER_FLOP}/SCD", 0, "equal", "scan data pin, unseen with scan_en held low"),
    (f"{ENABLE_FLOP}/SCD", 1, "equal", "scan data pin of an enable flop, unseen with scan_en held low"),
    (f"{RESET_MUX}/S", 1, "equal", "test_mode pin of the reset mux at the value that test_mode holds"),
    (f"{TIE}/LO", 0, "equal", "tie cell output that is not connected"),
    (f"{RESET_MUX}/S", 0, "differ", "the reset mux then selects the synchronizer"),
    (f"{RAM}/addr0[3]", 1, "differ", "SRAM address pin, compared at the macro"),
    (f"{RAM}/din0[12]", 0, "differ", "SRAM data pin fed by a register"),
    (f"{TIMER_FLOP}/D", 0, "differ", "data pin of a counter bit"),
    ("scan_out[2]", 1, "differ", "output port"),
    ("evt_data[3]", 0, "differ", "input port that feeds a register"),
    (f"{RESET_MUX}/X", 0, "differ", "holds the core registers in reset"),
]


def say(message):
    print(f"test_prove_faults: {message}", flush=True)


class Drivers:
    """Drivers and loads of the layout netlist, for the reasons above"""

    def __init__(self, path):
        self.module = Module(Path(path).read_text())
        self.pins = {}
        self.driver = {}
        for instance in self.module.instances.values():
            masters = cell_pins()
            for pin, (expression, position) in self.module.pin_bits(instance, masters[instance.master]).items():
                net = expression.bits[position].verilog().strip()
                self.pins[(instance.name, pin)] = net
                if masters[instance.master][pin] == "OUTPUT":
                    self.driver[net] = (instance.name, pin)

    def source(self, instance, pin):
        """The port or cell pin behind a pin, through buffers"""
        net = self.pins.get((instance, pin))
        while net in self.driver:
            cell, output = self.driver[net]
            master = self.module.instances[cell].master
            if not BUFFER.search(master):
                return f"{cell}/{output}"
            net = self.pins[(cell, "A")]
        return net


def check_reasons(netlist):
    """The structure that each reason rests on"""
    drivers = Drivers(netlist)
    say(f"read {netlist}: {len(drivers.module.instances)} instances")
    checks = [
        ("timer flop reset from the reset mux", drivers.source(TIMER_FLOP, "RESET_B"), f"{RESET_MUX}/X"),
        ("reset mux selects on test_mode", drivers.source(RESET_MUX, "S"), "test_mode"),
        ("reset mux input 1 is rst_n", drivers.source(RESET_MUX, "A1"), "rst_n"),
        ("reset mux input 0 is the synchronizer", drivers.source(RESET_MUX, "A0"), "u_core_reset.stage[1]$_DFF_PN0_/Q"),
        ("synchronizer reset is rst_n", drivers.source(RESET_FLOP, "RESET_B"), "rst_n"),
        ("timer flop scan enable is scan_en", drivers.source(TIMER_FLOP, "SCE"), "scan_en"),
        ("enable flop scan enable is scan_en", drivers.source(ENABLE_FLOP, "SCE"), "scan_en"),
        ("tie output LO unconnected", drivers.pins.get((TIE, "LO")), None),
        ("SRAM din0[12] from a register", drivers.source(RAM, "din0[12]"),
         "u_lane[0].u_flow_update.param_word[12]$_DFFE_PP_/Q"),
    ]
    results = []
    for name, found, expected in checks:
        results.append([f"netlist: {name}", [] if found == expected else [f"found {found}, expected {expected}"]])
    return results


def write_list(path, rows):
    path.write_text("".join(f"{site}\t{value}\t{expected}\n" for site, value, expected, *_ in rows))
    return path


def prove(name, faults, work_dir, liberties, args):
    command = [sys.executable, str(PROVE), "--netlist", args.netlist, "--faults", str(faults),
               "--work-dir", str(work_dir), "--jobs", str(args.jobs), "--threads", str(args.threads)]
    for liberty in liberties:
        command += ["--liberty", str(liberty)]
    say(f"{name}: proving {faults.name}")
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    (work_dir / "prove.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("[") or "cut points" in line or line.startswith("prove_faults: PASS") \
                or line.startswith("prove_faults: FAIL"):
            print(f"    {line}", flush=True)
    results = {}
    table = work_dir / "results.tsv"
    if table.exists():
        with open(table) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                results[(row["site"], row["value"])] = row
    return run.returncode, results, run.stdout + run.stderr


def expect(name, status, results, wanted_status, wanted):
    """wanted: {(site, value): result}"""
    faults = []
    if status != wanted_status:
        faults.append(f"exit {status}, expected {wanted_status}")
    for key, result in wanted.items():
        row = results.get(key)
        if row is None:
            faults.append(f"{key[0]} {key[1]}: no result")
        elif row["result"] != result:
            faults.append(f"{key[0]} {key[1]}: {row['result']}, expected {result}")
    return [name, faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/cell_scheduler_eco/final/final.v"))
    parser.add_argument("--build-dir", default=str(ROOT / "build/atpg_proofs/test_prove"))
    parser.add_argument("--cell-liberty", default=str(CELL_LIBERTY))
    parser.add_argument("--sram-liberty", default=str(SRAM_LIBERTY))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    build = Path(args.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)
    liberties = [args.cell_liberty, args.sram_liberty]

    missing = [path for path in [args.netlist] + liberties if not Path(path).is_file()]
    if missing:
        say(f"FAIL missing inputs: {', '.join(missing)}")
        return 1
    results = check_reasons(args.netlist)

    # Every answer as expected
    folder = build / "correct"
    folder.mkdir(exist_ok=True)
    status, found, _ = prove("correct list", write_list(folder / "faults.tsv", CORRECT), folder, liberties, args)
    results.append(expect("correct list passes", status, found, 0,
                          {(site, str(value)): answer for site, value, answer, _ in CORRECT}))
    timings = [(row["site"], row["value"], row["result"], row["seconds"]) for row in found.values()]

    # Expected equal, but the fault shows
    folder = build / "equal_differs"
    folder.mkdir(exist_ok=True)
    rows = [("scan_out[2]", 1, "equal"), (f"{RAM}/addr0[3]", 1, "equal"), (f"{TIMER_FLOP}/SCD", 0, "equal")]
    status, found, _ = prove("expected equal, differs", write_list(folder / "faults.tsv", rows), folder, liberties, args)
    results.append(expect("a fault expected equal that differs fails", status, found, 1,
                          {("scan_out[2]", "1"): "differ", (f"{RAM}/addr0[3]", "1"): "differ",
                           (f"{TIMER_FLOP}/SCD", "0"): "equal"}))
    if found.get((f"{TIMER_FLOP}/SCD", "0"), {}).get("verdict") != "PASS":
        results[-1][1].append("the correct row among them did not pass")

    # Expected differ, but the fault is unseen
    folder = build / "differ_equal"
    folder.mkdir(exist_ok=True)
    rows = [(f"{TIE}/LO", 0, "differ"), (f"{RESET_MUX}/S", 1, "differ"), (f"{TIMER_FLOP}/D", 0, "differ")]
    status, found, _ = prove("expected differ, equal", write_list(folder / "faults.tsv", rows), folder, liberties, args)
    results.append(expect("a fault expected differ that is equal fails", status, found, 1,
                          {(f"{TIE}/LO", "0"): "equal", (f"{RESET_MUX}/S", "1"): "equal",
                           (f"{TIMER_FLOP}/D", "0"): "differ"}))

    # No SRAM Liberty: the checker gives no answer, which never passes
    folder = build / "no_answer"
    folder.mkdir(exist_ok=True)
    rows = [(f"{TIMER_FLOP}/SCD", 0, "equal"), (f"{TIMER_FLOP}/D", 0, "differ")]
    status, found, _ = prove("no answer", write_list(folder / "faults.tsv", rows), folder, liberties[:1], args)
    results.append(expect("a proof without an answer fails", status, found, 1,
                          {(f"{TIMER_FLOP}/SCD", "0"): "no answer", (f"{TIMER_FLOP}/D", "0"): "no answer"}))

    # A site that the netlist lacks
    folder = build / "unknown_site"
    folder.mkdir(exist_ok=True)
    rows = [("u_nothing/A", 0, "equal")]
    status, found, _ = prove("unknown site", write_list(folder / "faults.tsv", rows), folder, liberties, args)
    results.append(expect("a site that cannot be planted fails", status, found, 1, {("u_nothing/A", "0"): "error"}))

    # A list that cannot be read
    folder = build / "bad_list"
    folder.mkdir(exist_ok=True)
    (folder / "faults.tsv").write_text(f"{TIMER_FLOP}/SCD\t0\tsame\n")
    status, _, output = prove("bad list", folder / "faults.tsv", folder, liberties, args)
    results.append(["a list with a bad EXPECTED is refused",
                    [] if status == 2 and "equal|differ" in output else [f"exit {status}: {output.strip()[-200:]}"]])

    say("run time of each proof of the correct list:")
    for site, value, result, seconds in timings:
        name = f"{site} {value}" if site != "-" else "good netlist against itself"
        say(f"  {seconds:>6} s  {result:<9} {name}")
    finish(results, say)


if __name__ == "__main__":
    sys.exit(main())
