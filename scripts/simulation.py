"""Simulation runs for the sign-off scripts"""

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools/simulate"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = [PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog" / name
               for name in ("primitives.v", "sky130_fd_sc_hd.v")]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_MODEL = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/verilog/{SRAM}.v"
SRAM_LEF = ROOT / f"build/cell_scheduler/views/{SRAM}.lef"
GATE_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)", re.M)


def quiet_sram_model(build_dir):
    """A run-time copy of the kit's SRAM model that does not print every
    access, which would fill the log with a line a cycle"""
    text = SRAM_MODEL.read_text()
    quiet, count = re.subn(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", text)
    if count != 1:
        raise RuntimeError(f"{SRAM_MODEL}: no VERBOSE parameter to clear")
    path = Path(build_dir) / f"{SRAM}.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(quiet)
    return path


def simulate(top, files, log, plusargs=(), cells=False, activity=None, activity_from_ns=None, seed=None,
             threads=None, timeout=None, cache=None):
    """Compile and run one testbench, with the kit's cell models in zero
    delay if cells is set. Returns the exit code and the log. The exit code
    is None where the run was stopped after timeout seconds. Runs given the
    same cache folder share one build of the same sources."""
    command = [str(SIMULATE), "--top", top]
    if threads is not None:
        command += ["--threads", str(threads)]
    if cells:
        command.append("--gates")
    if activity:
        command += ["--activity", str(activity)]
        if activity_from_ns is not None:
            command += ["--activity-from", str(int(round(activity_from_ns * 1000)))]
    if seed is not None:
        command += ["--seed", str(seed)]
    if cache is not None:
        command += ["--cache", str(cache)]
    command.append("--")
    if cells:
        command += GATE_DEFINES + [str(path) for path in CELL_MODELS]
    command += [str(path) for path in files] + list(plusargs)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            output.write(f"\nsimulation stopped after {timeout} s\n")
            status = None
    return status, Path(log).read_text()


def figures(text):
    return {name: float(value) for name, value in FIGURE.findall(text)}
