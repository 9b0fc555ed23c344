"""Timing and power sessions on the final layout"""

import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/sky130hd"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
VIEWS = ROOT / "build/cell_scheduler/views"
LEF_FILES = [PLATFORM / "lef/sky130_fd_sc_hd.tlef", PLATFORM / "lef/sky130_fd_sc_hd_merged.lef",
             VIEWS / f"{SRAM}.lef"]
CELL_LIBS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
# The kit's extraction rules, or the kit update's in their place
RC_RULES = Path(os.environ.get("RC_RULES_DIR") or PDK_ROOT / "sky130A/libs.tech/openlane")
THREADS = 4

# Slow corner with the largest RC, fast with the smallest. The SRAM has
# only a typical view, which stands in at every corner.
CORNERS = {
    "ss_100C_1v60": "max",
    "tt_025C_1v80": "nom",
    "ff_n40C_1v95": "min",
}
MODES = {
    "func": ROOT / "flow/cell_scheduler.sdc",
    "scan_shift": ROOT / "flow/cell_scheduler_scan_shift.sdc",
}
# scan_capture gives ref_clk the pin skew that the top may leave as source
# latency, which a clock tree measurement would take for insertion. It is
# timed for its paths only, so MODES stays the list for the tree and margin
# figures.
PATH_MODES = {**MODES, "scan_capture": ROOT / "flow/cell_scheduler_scan_capture.sdc"}


def lib_files(corner):
    return [CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib", VIEWS / f"{SRAM}.lib"]


def openroad(script, env, log, shell="openroad"):
    """Run a Tcl script in OpenROAD, or in another layout shell that takes its
    options, with the given variables. Returns the exit code and the log."""
    command = [shell, "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), str(script)]
    full_env = dict(os.environ)
    full_env.update({key: " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                     for key, value in env.items()})
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=full_env, cwd=ROOT).returncode
    return status, Path(log).read_text()


def sha256(path):
    """Checksum of a file, read in blocks"""
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parasitics(def_file, corners, spef_dirs, build_dir, say):
    """SPEF of each corner: the first in spef_dirs that is newer than the
    layout, or else one extracted here. Returns the files and any faults."""
    files = {}
    faults = []
    for corner in corners:
        for folder in spef_dirs or []:
            spef = Path(folder) / f"{corner}.spef"
            if spef.is_file() and spef.stat().st_mtime >= Path(def_file).stat().st_mtime:
                say(f"taking {corner} parasitics from {spef}")
                files[corner] = spef
                break
            say(f"no {corner} parasitics newer than the layout in {folder}")
        if corner in files:
            continue
        spef = Path(build_dir) / f"{corner}.spef"
        log = Path(build_dir) / f"extract_{corner}.log"
        say(f"extracting {corner} parasitics with the {CORNERS[corner]} rules, log in {log}")
        status, _ = openroad(ROOT / "scripts/extract_parasitics.tcl", {
            "LEF_FILES": LEF_FILES, "DEF_FILE": def_file, "CORNER": corner,
            "RC_RULES": RC_RULES / f"rules.openrcx.sky130A.{CORNERS[corner]}.calibre", "SPEF_FILE": spef}, log)
        if status != 0 or not spef.is_file():
            faults.append(f"extraction at {corner} failed (see {log})")
        else:
            files[corner] = spef
    return files, faults


def finish(say, faults):
    """Print the faults and the verdict, and exit with 1 on any fault"""
    for fault in faults:
        say(f"  {fault}")
    say("PASS" if not faults else f"FAIL ({len(faults)} faults)")
    sys.exit(1 if faults else 0)
