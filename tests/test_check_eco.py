#!/usr/bin/env python3
"""Bad inputs of the ECO check"""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_eco  # noqa: E402

SITE = 460


def say(message):
    print(f"test_check_eco: {message}", flush=True)


def run_check(frozen_def, eco_def, banned, config):
    command = [sys.executable, str(ROOT / "scripts/check_eco.py"), "--frozen-def", str(frozen_def),
               "--eco-def", str(eco_def), "--banned", str(banned), "--config", str(config)]
    say(f"running {' '.join(command)}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def edit_components(lines, edits):
    """Apply edits (name: function of the line) to the COMPONENTS section"""
    inside = False
    left = dict(edits)
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) > 1 and words[0] == "-" and words[1] in left:
                lines[index] = left.pop(words[1])(line)
    if left:
        raise RuntimeError(f"no components {', '.join(list(left)[:3])} in the ECO layout")


def shift_x(line):
    """Move a placed component or pin by one site to the east"""
    found = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if not found:
        raise RuntimeError(f"no placement in '{line.strip()}'")
    moved = f"+ {found.group(1)} ( {int(found.group(2)) + SITE} {found.group(3)} )"
    return line[:found.start()] + moved + line[found.end():]


# Bad inputs
# Each is a copy of the ECO layout's DEF with one planted fault: a replaced
# instance back on its banned cell, one site's move of enough unchanged
# instances to take the share just over the limit, one SRAM moved by a site,
# and one pin moved by a site. A copy of the sign-off configuration gives one
# banned instance more than the frozen layout has.
def bad_layouts(frozen_def, eco_def, banned_file, build_dir):
    classes = check_eco.read_classes([check_eco.CELL_LEF, check_eco.SRAM_LEF])
    banned = check_eco.read_banned(banned_file)
    frozen, _, _ = check_eco.read_def(frozen_def)
    eco, _, _ = check_eco.read_def(eco_def)
    text = Path(eco_def).read_text().splitlines(keepends=True)

    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in banned)

    replaced = sorted(name for name, entry in frozen.items() if is_banned(entry[0]) and name in eco)
    if not replaced:
        raise RuntimeError("the frozen layout has no banned instance that the ECO layout replaced")
    name = replaced[0]
    old, new = frozen[name][0], eco[name][0]
    cases = {"banned": ({name: lambda line: line.replace(f" {new} ", f" {old} ", 1)},
                        r"1 banned instances in the ECO layout, such as " + re.escape(name))}

    unchanged = sorted(name for name, entry in frozen.items()
                       if not check_eco.is_physical(entry[0], classes) and not is_banned(entry[0])
                       and classes.get(entry[0]) != "BLOCK" and eco.get(name) == entry)
    base = sum(1 for entry in frozen.values() if not check_eco.is_physical(entry[0], classes)
               and not is_banned(entry[0]))
    count = math.floor(check_eco.SHARE_LIMIT / 100.0 * base) + 1
    if len(unchanged) < count:
        raise RuntimeError(f"only {len(unchanged)} unchanged instances, {count} needed")
    cases["share"] = ({name: shift_x for name in unchanged[:count]}, r"over 6\.0%")

    macros = sorted(name for name, entry in eco.items() if classes.get(entry[0]) == "BLOCK")
    if not macros:
        raise RuntimeError("the ECO layout has no SRAM")
    cases["sram"] = ({macros[0]: shift_x}, re.escape(macros[0]) + r" was .* and is ")

    files = {}
    build_dir.mkdir(parents=True, exist_ok=True)
    for case, (edits, _) in cases.items():
        lines = list(text)
        edit_components(lines, edits)
        files[case] = build_dir / f"{case}.def"
        files[case].write_text("".join(lines))
        say(f"wrote {files[case]} with {len(edits)} components changed")

    lines = list(text)
    pin = shift_pin(lines)
    files["pin"] = build_dir / "pin.def"
    files["pin"].write_text("".join(lines))
    say(f"wrote {files['pin']} with pin {pin} moved")
    reports = {case: report for case, (_, report) in cases.items()}
    reports["pin"] = r"pin " + re.escape(pin) + r" changed"
    return files, reports


def shift_pin(lines):
    """Move the first signal pin of the PINS section by one site"""
    inside = False
    pin = None
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            words = line.split()
            if len(words) > 1 and words[0] == "-":
                pin = words[1] if "USE SIGNAL" in line else None
            elif pin and re.search(r"\+\s*(PLACED|FIXED)\s*\(", line):
                lines[index] = shift_x(line)
                return pin
    raise RuntimeError("no placed signal pin in the ECO layout")


def bad_config(config, build_dir):
    """A copy of the configuration whose counts give one banned instance more"""
    text = Path(config).read_text()
    for name in re.findall(r'"([^"]+\.toml)"', text.split("\n", 1)[0]):
        included = ROOT / name
        counts = included.read_text() if included.is_file() else ""
        found = re.search(r'^banned = "(\d+)"', counts, re.M)
        if found:
            break
    else:
        raise RuntimeError(f"{config} includes no file with a banned count")
    banned = int(found.group(1)) + 1
    counts_copy = build_dir / "share.toml"
    counts_copy.write_text(counts[:found.start(1)] + str(banned) + counts[found.end(1):])
    path = build_dir / "config.toml"
    path.write_text(text.replace(f'"{name}"', f'"{counts_copy}"', 1))
    say(f"wrote {path}, which includes {counts_copy} with banned = {banned}")
    return path, r"gives banned = \d+, and the frozen layout has"


def reconnection(frozen_def, eco_def, banned_file):
    """One unchanged instance of the ECO layout with a pin moved to another
    net must count as reconnected, and as nothing else"""
    classes = check_eco.read_classes([check_eco.CELL_LEF, check_eco.SRAM_LEF])
    banned = check_eco.read_banned(banned_file)
    frozen, _, frozen_nets = check_eco.read_def(frozen_def)
    eco, _, eco_nets = check_eco.read_def(eco_def)
    kinds, _, _ = check_eco.compare(frozen, eco, banned, classes, check_eco.SHARE_LIMIT, frozen_nets, eco_nets)
    changed = {name for names in kinds.values() for name in names}
    name = next(name for name in sorted(frozen_nets) if name in eco_nets and name not in changed
                and frozen_nets[name] == eco_nets[name] and len(eco_nets[name]) > 1)
    pin = sorted(eco_nets[name])[0]
    eco_nets[name] = dict(eco_nets[name], **{pin: "reconnection_test_net"})
    kinds, figures, _ = check_eco.compare(frozen, eco, banned, classes, check_eco.SHARE_LIMIT, frozen_nets, eco_nets)
    found = [kind for kind, names in kinds.items() if name in names]
    return name, pin, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--config", default=str(ROOT / "signoff/cell_scheduler_eco.toml"))
    parser.add_argument("--build-dir", default=str(ROOT / "build/cell_scheduler_eco/bad"))
    args = parser.parse_args()

    passed = failed = 0
    status, output = run_check(args.frozen_def, args.eco_def, args.banned, args.config)
    if status == 0:
        say("clean: the ECO layout passes")
        passed += 1
    else:
        say(f"clean: FAILED, the ECO layout itself fails with exit code {status}")
        print(output)
        failed += 1

    try:
        files, reports = bad_layouts(args.frozen_def, args.eco_def, args.banned, Path(args.build_dir))
        config, config_report = bad_config(args.config, Path(args.build_dir))
    except (RuntimeError, ValueError) as error:
        say(f"bad inputs: FAILED, they could not be built: {error}")
        print(f"{passed} passed, {failed + 5} failed")
        sys.exit(1)

    cases = {case: (path, args.config, reports[case]) for case, path in files.items()}
    cases["config"] = (Path(args.eco_def), config, config_report)
    for case, (path, config_file, report) in cases.items():
        status, output = run_check(args.frozen_def, path, args.banned, config_file)
        faults = [] if status == 1 else [f"exit code {status}, expected 1"]
        if not re.search(report, output):
            faults.append(f"no report matching '{report}'")
        if faults:
            say(f"{case}: FAILED, {'; '.join(faults)}")
            print(output)
            failed += 1
        else:
            line = next(line for line in output.splitlines() if re.search(report, line))
            say(f"{case}: fails as it must: {line.strip()[:160]}")
            passed += 1

    # A moved pin is a reconnection
    name, pin, found = reconnection(args.frozen_def, args.eco_def, args.banned)
    if found == ["reconnected"]:
        say(f"reconnection: {name} with {pin} on another net counts as reconnected")
        passed += 1
    else:
        say(f"reconnection: FAILED, {name} with {pin} on another net counts as {found or 'unchanged'}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
