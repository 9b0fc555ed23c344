#!/usr/bin/env python3
"""Kit update on the installed kit and on bad copies of it"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

from results import finish

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/kit_update.py"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
LIBERTY = LIBERTY_DIR / "sky130_fd_sc_hd__tt_025C_1v80.lib"
CHECK_LIBERTY = [LIBERTY_DIR / "sky130_fd_sc_hd__ss_100C_1v60.lib", LIBERTY_DIR / "sky130_fd_sc_hd__ff_n40C_1v95.lib"]
PLATFORM = FLOW_HOME / "platforms/sky130hd"
SET_RC = PLATFORM / "setRC.tcl"
TECH_LEF = PLATFORM / "lef/sky130_fd_sc_hd.tlef"
RULES = [PDK_ROOT / f"sky130A/libs.tech/openlane/rules.openrcx.sky130A.{corner}.calibre" for corner in ("min", "nom", "max")]
DONT_USE = ["sky130_fd_sc_hd__probe_p_8", "sky130_fd_sc_hd__lpflow_bleeder_1"]
EXPECTED = ["xor3_1", "xor3_2", "xor3_4", "xnor3_1", "xnor3_2", "xnor3_4", "a22oi_1", "a31oi_1", "a211oi_1",
            "a2bb2oi_1", "o22ai_1", "o31ai_1", "o211ai_1", "o2bb2ai_1", "clkbuf_1", "clkinv_1"]
SCALED_METALS = {2, 3, 4}
METAL = re.compile(r"^Metal\s+(\d+)\s+(\w+)\s*(\d?)")


def say(message):
    print(f"test_kit_update: {message}", flush=True)


def run(out, liberty=LIBERTY, check=(), set_rc=SET_RC, rules=RULES):
    command = [sys.executable, SCRIPT, "--liberty", liberty, "--check-liberty", *check, "--set-rc", set_rc,
               "--tech-lef", TECH_LEF, "--rules", *rules, "--dont-use", *DONT_USE, "--out", out]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def rule_numbers(path):
    """Every number row of a rules file, with the Metal and table kind above it"""
    rows = []
    metal = kind = None
    for line in Path(path).read_text().splitlines():
        header = METAL.match(line)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
        elif re.match(r"^-?\d", line.strip()):
            rows.append((metal, kind, [float(word) for word in line.split()]))
    return rows


def check_scaling(original, updated):
    """Faults of an updated rules file against the kit's"""
    before, after = rule_numbers(original), rule_numbers(updated)
    if len(before) != len(after):
        return [f"{updated.name}: {len(after)} rows, {len(before)} in the kit"]
    faults = []
    scaled = 0
    for (metal, kind, old), (_, _, new) in zip(before, after):
        factors = [1.0, 1.1, 1.1, 1.0] if metal in SCALED_METALS and kind != "RESOVER" else [1.0] * 4
        scaled += factors[1] != 1.0
        for old_value, new_value, factor in zip(old, new, factors):
            if abs(new_value - old_value * factor) > 1e-7 * max(abs(old_value), 1e-12):
                faults.append(f"{updated.name}: Metal {metal} {kind} row {old} became {new}")
                break
    if not scaled:
        faults.append(f"{updated.name}: no row was scaled")
    return faults[:5]


def check_good(out):
    status, output = run(out, check=CHECK_LIBERTY)
    if status != 0:
        return [f"the installed kit failed (exit {status}): {output.strip().splitlines()[-1:]}"]
    faults = []
    banned = [line.split()[0].rpartition("__")[2] for line in (out / "banned_cells.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    if sorted(banned) != sorted(EXPECTED):
        faults.append(f"banned {' '.join(banned)}, expected {' '.join(EXPECTED)}")
    dont_use = (out / "dont_use.txt").read_text().split()
    if dont_use[:len(DONT_USE)] != DONT_USE or len(dont_use) != len(DONT_USE) + len(EXPECTED):
        faults.append(f"dont_use.txt holds {len(dont_use)} cells, not the flow's {len(DONT_USE)} and the banned")
    for original in RULES:
        faults += check_scaling(original, out / "rules" / original.name)
    kit_rc = re.findall(r"-layer (\w+) -capacitance (\S+)", SET_RC.read_text())
    new_rc = dict(re.findall(r"-layer (\w+) -capacitance (\S+)", (out / "setRC.tcl").read_text()))
    for layer, value in kit_rc:
        factor = 1.1 if layer in ("met1", "met2", "met3") else 1.0
        if abs(float(new_rc.get(layer, "nan")) - float(value) * factor) > 1e-12:
            faults.append(f"setRC.tcl: {layer} capacitance {new_rc.get(layer)}, expected {float(value) * factor}")
    if not (out / "kit_update.rpt").read_text().count("entries scaled") == 9:
        faults.append("kit_update.rpt does not report three layers in each of three rules files")
    return faults


def drop_cells(text, pattern):
    """A Liberty text without the cells whose names match"""
    kept = []
    depth = skipping = 0
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(rf'^\s*cell\s*\(\s*"?\w*{pattern}', line):
            skipping = depth
        depth += line.count("{") - line.count("}")
        if skipping:
            if depth <= skipping:
                skipping = 0
            continue
        kept.append(line)
    return "".join(kept)


def drop_metal(text, metal):
    """A rules file without the tables of one Metal"""
    kept = []
    dropping = False
    for line in text.splitlines(keepends=True):
        header = METAL.match(line)
        if header:
            dropping = int(header.group(1)) == metal
        if not dropping:
            kept.append(line)
    return "".join(kept)


def bad_cases(work):
    """Each bad input, with the report that the script must give"""
    cases = []

    liberty = work / "no_xor3.lib"
    liberty.write_text(drop_cells(LIBERTY.read_text(), "xor3_"))
    cases.append(("a Liberty without xor3", {"liberty": liberty}, r"no cell of the Liberty meets the rule '3-input XOR"))

    rules = work / RULES[1].name
    rules.write_text(drop_metal(RULES[1].read_text(), 3))
    cases.append(("a rules file without met2", {"rules": [RULES[0], rules, RULES[2]]},
                  r"no capacitance table of met2 \(Metal 3\)"))

    broken = work / "broken" / RULES[2].name
    broken.parent.mkdir(exist_ok=True)
    broken.write_text(re.sub(r"(Metal 2 OVER 0\nDIST count \d+ width \S+\n)(\S+ \S+)", r"\1\2 x",
                             RULES[2].read_text(), count=1))
    cases.append(("a row that cannot be read in a met1 table", {"rules": [RULES[0], RULES[1], broken]},
                  r"cannot read the table row"))

    set_rc = work / "setRC.tcl"
    set_rc.write_text("".join(line for line in SET_RC.read_text().splitlines(keepends=True) if "-layer met3 " not in line))
    cases.append(("a layer RC without met3", {"set_rc": set_rc}, r"sets no capacitance for met3"))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", help="keep the outputs here, else in a temporary folder")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as temporary:
        work = Path(args.build_dir or temporary)
        work.mkdir(parents=True, exist_ok=True)
        missing = [str(path) for path in [LIBERTY, SET_RC, TECH_LEF] + CHECK_LIBERTY + RULES if not path.is_file()]
        results = []
        if missing:
            results.append(("the installed kit", [f"missing {path}" for path in missing]))
        else:
            say("running on the installed kit")
            results.append(("the installed kit", check_good(work / "good")))
            for index, (name, inputs, report) in enumerate(bad_cases(work)):
                say(f"running on {name}")
                out = work / f"bad{index}"
                (out / "rules").mkdir(parents=True, exist_ok=True)
                (out / "banned_cells.txt").write_text("stale\n")
                status, output = run(out, **inputs)
                faults = [] if status == 1 else [f"exit code {status}, expected 1"]
                if not re.search(report, output):
                    faults.append(f"no report matching '{report}'")
                if (out / "banned_cells.txt").exists():
                    faults.append("an output of an earlier run was left in place")
                results.append((name, faults))

    finish(results, say)


if __name__ == "__main__":
    main()
