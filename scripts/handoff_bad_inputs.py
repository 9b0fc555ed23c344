#!/usr/bin/env python3
"""Bad inputs of the hand-off check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "cell_scheduler"
TYPICAL = "tt_025C_1v80"
FAST = "ff_n40C_1v95"


def say(message):
    print(f"handoff_bad_inputs: {message}", flush=True)


def linked_copy(source, target):
    """A folder of links to every file of another, which a case then
    replaces one at a time"""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for path in Path(source).iterdir():
        if path.is_file():
            (target / path.name).symlink_to(path.resolve())
    return target


def replace(path, text):
    path.unlink()
    path.write_text(text)


def pin_block(text, name):
    """Start and end of one pin group of a Liberty file"""
    opened = re.search(r'^\s*pin\("?' + re.escape(name) + r'"?\)\s*\{', text, re.M)
    if not opened:
        raise RuntimeError(f"no pin {name}")
    depth = 0
    for index in range(opened.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return opened.start(), index
    raise RuntimeError(f"pin {name} is not closed")


def timing_groups(block):
    """Start and end of each timing group in a pin group"""
    for opened in re.finditer(r"^\s*timing\(\)\s*\{", block, re.M):
        depth = 0
        for index in range(opened.end() - 1, len(block)):
            depth += {"{": 1, "}": -1}.get(block[index], 0)
            if depth == 0:
                yield opened.start(), index + 1
                break


def timing_group(text, name, kind):
    """The first timing group of a pin with the given timing type"""
    start, end = pin_block(text, name)
    block = text[start:end]
    for group_start, group_end in timing_groups(block):
        group = block[group_start:group_end]
        if re.search(rf"timing_type\s*:\s*{kind}\s*;", group):
            return group
    raise RuntimeError(f"pin {name} has no {kind} arc")


def drop_arcs(path, name, kind=None):
    """Take a pin's arcs out, or only those of one timing type"""
    text = path.read_text()
    start, end = pin_block(text, name)
    block = text[start:end]
    kept = []
    last = 0
    dropped = 0
    for group_start, group_end in timing_groups(block):
        if kind is None or re.search(rf"timing_type\s*:\s*{kind}\s*;", block[group_start:group_end]):
            kept.append(block[last:group_start])
            last = group_end
            dropped += 1
    if not dropped:
        raise RuntimeError(f"pin {name} has no {kind or ''} arc to drop")
    kept.append(block[last:])
    replace(path, text[:start] + "".join(kept) + text[end:])


def drop_pin(path, name):
    text = path.read_text()
    start, end = pin_block(text, name)
    replace(path, text[:start] + text[end + 1:])


def add_arc(path, donor, kind, receiver):
    """Give a pin the arc of another pin"""
    text = path.read_text()
    group = timing_group(text, donor, kind)
    _, end = pin_block(text, receiver)
    replace(path, text[:end] + group + "\n" + text[end:])


def drop_net(path):
    """Leave the last net's parasitics out of a SPEF"""
    text = path.read_text()
    last = text.rfind("\n*D_NET ")
    closing = text.find("\n*END", last + 1)
    replace(path, text[:last] + text[closing + len("\n*END"):])


def make_cases(args, build_dir):
    """Each case as the folders and files that the check reads, the change
    that it makes and a fault that the check must give"""
    views = Path(args.dir)
    cases = {}

    def case(name, expected, change):
        folder = build_dir / name
        views_copy = linked_copy(views, folder / "views")
        parasitics_copy = linked_copy(args.parasitics, folder / "parasitics")
        stamp = folder / "layout.sha256"
        shutil.copyfile(args.stamp, stamp)
        change(views_copy, parasitics_copy, stamp)
        cases[name] = (views_copy, parasitics_copy, stamp, expected)

    def no_abstract(views_copy, parasitics_copy, stamp):
        (views_copy / f"{DESIGN}.lef").unlink()

    def no_capture_sdc(views_copy, parasitics_copy, stamp):
        (views_copy / f"{DESIGN}_scan_capture.sdc").unlink()

    def no_fast_scan_view(views_copy, parasitics_copy, stamp):
        (views_copy / f"{DESIGN}_scan_shift_{FAST}.lib").unlink()

    def held_scan_en(views_copy, parasitics_copy, stamp):
        drop_arcs(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "scan_en")

    def no_scan_in_hold(views_copy, parasitics_copy, stamp):
        drop_arcs(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "scan_in[2]", "hold_rising")

    def unclocked_scan_out(views_copy, parasitics_copy, stamp):
        drop_arcs(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "scan_out[3]")

    def timed_test_mode(views_copy, parasitics_copy, stamp):
        add_arc(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "evt_valid", "setup_rising", "test_mode")

    def unclocked_data_output(views_copy, parasitics_copy, stamp):
        drop_arcs(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "sts_valid")

    def one_scan_clock(views_copy, parasitics_copy, stamp):
        library = views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib"
        drop_arcs(library, "ref_clk")
        text = library.read_text()
        start, end = pin_block(text, "ref_clk")
        replace(library, text[:start] + re.sub(r"^\s*clock\s*:\s*true\s*;\n", "", text[start:end], flags=re.M)
                + text[end:])

    def scan_view_without_pin(views_copy, parasitics_copy, stamp):
        drop_pin(views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib", "sts_ready")

    def misnamed_scan_view(views_copy, parasitics_copy, stamp):
        library = views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib"
        replace(library, library.read_text().replace(f"library ({DESIGN}_scan_shift_{TYPICAL})",
                                                     f"library ({DESIGN}_{TYPICAL})", 1))

    def truncated_scan_view(views_copy, parasitics_copy, stamp):
        library = views_copy / f"{DESIGN}_scan_shift_{TYPICAL}.lib"
        text = library.read_text()
        replace(library, text[:len(text) // 2])

    def free_scan_en(views_copy, parasitics_copy, stamp):
        add_arc(views_copy / f"{DESIGN}_{TYPICAL}.lib", "evt_valid", "setup_rising", "scan_en")

    def clocked_scan_out(views_copy, parasitics_copy, stamp):
        add_arc(views_copy / f"{DESIGN}_{TYPICAL}.lib", "evt_ready", "rising_edge", "scan_out[0]")

    def other_parasitics(views_copy, parasitics_copy, stamp):
        for folder in (views_copy / f"{DESIGN}_{TYPICAL}.spef", parasitics_copy / f"{TYPICAL}.spef"):
            drop_net(folder)

    def stale_parasitics(views_copy, parasitics_copy, stamp):
        layout_time = Path(args.layout, "final.def").stat().st_mtime
        for path in (views_copy / f"{DESIGN}_{TYPICAL}.spef", parasitics_copy / f"{TYPICAL}.spef"):
            source = path.resolve()
            path.unlink()
            shutil.copyfile(source, path)
            os.utime(path, (layout_time - 60, layout_time - 60))

    def other_rules(views_copy, parasitics_copy, stamp):
        script = parasitics_copy / f"{TYPICAL}.tcl"
        text = re.sub(r"[^\s\"']*(rules\.openrcx\.sky130A\.\w+\.calibre)", r"/elsewhere/\1", script.read_text())
        replace(script, text)

    def other_netlist(views_copy, parasitics_copy, stamp):
        netlist = views_copy / f"{DESIGN}.v"
        lines = netlist.read_text().splitlines(keepends=True)
        cell = next(index for index, line in enumerate(lines) if re.match(r"\s*sky130_fd_sc_hd__\w+\s+\S+\s*\(", line))
        replace(netlist, "".join(lines[:cell] + ["  // left out\n"] + lines[cell + 1:]))

    def no_hold_table(views_copy, parasitics_copy, stamp):
        report = views_copy / "timing.rpt"
        replace(report, re.sub(r"^scan_shift ff_n40C_1v95 hold: worst", "scan_shift ff_n40C_1v95 hold: best",
                               report.read_text(), flags=re.M))

    def no_capture_table(views_copy, parasitics_copy, stamp):
        report = views_copy / "timing.rpt"
        replace(report, re.sub(rf"^scan_capture {FAST} hold: worst", f"scan_capture {FAST} hold: best",
                               report.read_text(), flags=re.M))

    def no_idle_row(views_copy, parasitics_copy, stamp):
        report = views_copy / "power.rpt"
        replace(report, re.sub(rf"^{TYPICAL}\s+idle\s.*\n", "", report.read_text(), flags=re.M))

    def changed_layout(views_copy, parasitics_copy, stamp):
        text = stamp.read_text()
        replace(stamp, re.sub(r"^[0-9a-f]{64}(\s+\S+final\.v)$", "0" * 64 + r"\1", text, flags=re.M))

    def timed_mbist_test_mode(views_copy, parasitics_copy, stamp):
        add_arc(views_copy / f"{DESIGN}_mbist_{TYPICAL}.lib", "evt_valid", "setup_rising", "test_mode")

    def unclocked_mbist_scan_out(views_copy, parasitics_copy, stamp):
        drop_arcs(views_copy / f"{DESIGN}_mbist_{TYPICAL}.lib", "scan_out[5]")

    def no_fast_mbist_view(views_copy, parasitics_copy, stamp):
        (views_copy / f"{DESIGN}_mbist_{FAST}.lib").unlink()

    def no_mbist_sdc(views_copy, parasitics_copy, stamp):
        (views_copy / f"{DESIGN}_mbist.sdc").unlink()

    def bare_gds_pins(views_copy, parasitics_copy, stamp):
        gds = views_copy / f"{DESIGN}.gds"
        gds.unlink()
        gds.symlink_to(Path(args.layout, "final.gds").resolve())

    case("as_built", None, lambda *folders: None)
    case("no_abstract", f"{DESIGN}.lef is missing", no_abstract)
    case("free_scan_en", "scan_en has arcs", free_scan_en)
    case("clocked_scan_out", "scan_out[0] has arcs", clocked_scan_out)
    case("no_capture_sdc", f"{DESIGN}_scan_capture.sdc is missing", no_capture_sdc)
    case("no_fast_scan_view", f"{DESIGN}_scan_shift_{FAST}.lib is missing", no_fast_scan_view)
    case("held_scan_en", "scan input scan_en has no setup check", held_scan_en)
    case("no_scan_in_hold", "scan input scan_in[2] has no hold check", no_scan_in_hold)
    case("unclocked_scan_out", "scan output scan_out[3] has no clock arc", unclocked_scan_out)
    case("timed_test_mode", "test_mode has arcs", timed_test_mode)
    case("unclocked_data_output", "functional output sts_valid has no clock arc", unclocked_data_output)
    case("one_scan_clock", f"scan_shift {TYPICAL}: clock ref_clk has no period", one_scan_clock)
    case("scan_view_without_pin", "against the func view lacks sts_ready", scan_view_without_pin)
    case("misnamed_scan_view", f"library is named {DESIGN}_{TYPICAL},", misnamed_scan_view)
    case("truncated_scan_view", f"Liberty scan_shift {TYPICAL} cannot be read", truncated_scan_view)
    case("other_parasitics", f"SPEF {TYPICAL} is not of this layout", other_parasitics)
    case("stale_parasitics", f"SPEF {TYPICAL} is older than the DEF", stale_parasitics)
    if args.rules:
        case("other_rules", f"SPEF {TYPICAL} was extracted with /elsewhere/", other_rules)
    case("other_netlist", "netlist differs from", other_netlist)
    case("no_hold_table", "no hold table for scan_shift at ff_n40C_1v95", no_hold_table)
    case("no_capture_table", f"no hold table for scan_capture at {FAST}", no_capture_table)
    case("no_idle_row", f"no idle row at {TYPICAL}", no_idle_row)
    case("changed_layout", "final.v changed after the views were started", changed_layout)
    case("bare_gds_pins", "pin shapes have none on datatype 20", bare_gds_pins)
    if args.mbist_held is not None:
        case("timed_mbist_test_mode", f"Liberty mbist {TYPICAL}: test_mode has arcs", timed_mbist_test_mode)
        case("unclocked_mbist_scan_out", f"Liberty mbist {TYPICAL}: output scan_out[5] has no clock arc",
             unclocked_mbist_scan_out)
        case("no_fast_mbist_view", f"{DESIGN}_mbist_{FAST}.lib is missing", no_fast_mbist_view)
        case("no_mbist_sdc", f"{DESIGN}_mbist.sdc is missing", no_mbist_sdc)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views as built")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--rules")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--power-corners", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--tied", nargs="*", default=[])
    parser.add_argument("--scan-held", nargs="*", default=[])
    parser.add_argument("--scan-ports", nargs="*", default=[])
    parser.add_argument("--mbist-held", nargs="*")
    parser.add_argument("--build-dir", required=True)
    args = parser.parse_args()

    build_dir = Path(args.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    cases = make_cases(args, build_dir)

    passed = failed = 0
    for name, (views_copy, parasitics_copy, stamp, expected) in cases.items():
        # Run the check on one case and read its verdict and faults
        report = build_dir / name / "checks.rpt"
        log = build_dir / name / "check.log"
        command = [sys.executable, str(ROOT / "scripts/check_handoff.py"), "--dir", str(views_copy),
                   "--layout", args.layout, "--stamp", str(stamp), "--parasitics", str(parasitics_copy),
                   "--corners", *args.corners, "--power-corners", *args.power_corners,
                   "--held", *args.held, "--tied", *args.tied, "--scan-held", *args.scan_held,
                   "--scan-ports", *args.scan_ports, "--report", str(report)]
        if args.rules:
            command += ["--rules", args.rules]
        if args.mbist_held is not None:
            command += ["--mbist-held", *args.mbist_held]
        say(f"{name}: checking, log in {log}")
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        text = report.read_text() if report.is_file() else ""
        faults = re.findall(r"^FAULT (.*)$", text, re.M)
        if expected is None:
            good = status == 0 and text.rstrip().endswith("PASS")
            verdict = "passes" if good else f"fails with exit code {status}: {'; '.join(faults[:3])}"
        else:
            good = status != 0 and any(expected in fault for fault in faults)
            verdict = (f"fails with '{next(fault for fault in faults if expected in fault)}'" if good
                       else f"exit code {status}, no fault with '{expected}' among {len(faults)}")
        say(f"{name}: {verdict} ({'as required' if good else 'WRONG'})")
        passed, failed = passed + good, failed + (not good)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
