#!/usr/bin/env python3
# Case check against the reference model

import argparse
import json
import os
import random
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cell_scheduler as ref  # noqa: E402

RTL_ORDER = [
    "sram_256x32", "clock_gate", "synchronizer", "reset_sync", "cell_timer",
    "realtime_counter", "config_decoder", "flow_update", "tournament_tree",
    "grant_stage", "scheduler_lane", "cell_scheduler",
]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
KIT_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
    KIT / "sky130_sram_macros" / "verilog" / "sky130_sram_1kbyte_1rw1r_32x256_8.v",
]
MAX_REPORTED = 8
PACKETS = ("arrival", "param_write", "param_read", "state_write", "state_read", "counter_read",
           "rtc_write", "rtc_read", "header", "data")


# Case expansion

def number(text):
    return int(text, 0)


def expand_random(seed, cells):
    """Random traffic that keeps every access clear of the M slot edge."""
    rng = random.Random(seed)
    out = []
    for lane in range(4):
        for flow in range(6):
            out += packet_words("param_write", [lane, flow, int(rng.random() < 0.8),
                                                rng.randrange(1024), 16 + rng.randrange(200)])
            out += packet_words("state_write", [lane, flow, 0, rng.randrange(20)])
    out.append("settle")
    for _ in range(cells):
        out.append("phase %d" % (8 + rng.randrange(4)))
        lane = rng.randrange(4)
        flow = rng.randrange(6)
        pick = rng.randrange(16)
        if pick < 6:
            for _ in range(1 + rng.randrange(4)):
                out.append("word %08x" % ref.arrival_word(rng.randrange(4), rng.randrange(7)))
        elif pick == 6:
            out += packet_words("param_write", [lane, flow, int(rng.random() < 0.75),
                                                rng.randrange(1024), 16 + rng.randrange(200)])
        elif pick == 7:
            out += packet_words("state_write", [lane, flow, rng.randrange(1 << 20),
                                                rng.randrange(6)])
        elif pick == 8:
            out += packet_words("state_read", [lane, flow])
        elif pick == 9:
            out += packet_words("param_read", [lane, flow])
        elif pick == 10:
            out += packet_words("counter_read", [lane, rng.randrange(2)])
            out.append("settle")
        elif pick == 11:
            out.append("xoff %d" % rng.randrange(16))
        elif pick == 12:
            out.append("xoff 0")
        elif pick == 13:
            out.append("sts %d" % rng.randrange(2))
        elif pick == 14:
            out.append("sts 1")
            out.append("word %08x" % ref.arrival_word(lane, ref.FLOWS_PER_LANE + rng.randrange(256 - ref.FLOWS_PER_LANE)))
        else:
            out.append("idle %d" % rng.randrange(40))
    out += ["sts 1", "xoff 0", "settle"]
    return out


def expand_sweep(seed):
    """Every flow of every lane with a random rate and a backlog of two."""
    rng = random.Random(seed)
    out = []
    for flow in range(ref.FLOWS_PER_LANE):
        for lane in range(4):
            out += packet_words("param_write", [lane, flow, 1, rng.randrange(1024),
                                                16 + rng.randrange(1500)])
    out += ["settle", "xoff 15"]
    for _ in range(2):
        for flow in range(ref.FLOWS_PER_LANE):
            for lane in range(4):
                out += packet_words("arrival", [lane, flow])
    out += ["settle", "xoff 0", "idle 3200"]
    for lane in range(4):
        for flow in range(0, ref.FLOWS_PER_LANE, 7):
            out += packet_words("state_read", [lane, flow])
    out += ["settle", "idle 3200"]
    return out


def packet_words(name, args):
    h, d = ref.header_word, ref.data_word
    if name == "arrival":
        return ["word %08x" % ref.arrival_word(*args)]
    if name == "param_write":
        lane, flow, enable, tol, inc = args
        return ["word %08x" % h(ref.OP_PARAM_WRITE, lane, 1, flow),
                "word %08x" % d(ref.param_payload(enable, tol, inc))]
    if name == "param_read":
        return ["word %08x" % h(ref.OP_PARAM_READ, args[0], 0, args[1])]
    if name == "state_write":
        lane, flow, ts, backlog = args
        return ["word %08x" % h(ref.OP_STATE_WRITE, lane, 2, flow),
                "word %08x" % d(ts & ref.TS_MASK), "word %08x" % d(backlog)]
    if name == "state_read":
        return ["word %08x" % h(ref.OP_STATE_READ, args[0], 0, args[1])]
    if name == "counter_read":
        return ["word %08x" % h(ref.OP_COUNTER_READ, args[0], 0, args[1])]
    if name == "rtc_write":
        return ["word %08x" % h(ref.OP_RTC_INC_WRITE, 0, 1, 0),
                "word %08x" % d(args[0] & 0xFFFFF)]
    if name == "rtc_read":
        return ["word %08x" % h(ref.OP_RTC_INC_READ, 0, 0, 0)]
    if name == "header":
        return ["word %08x" % h(*args)]
    return ["word %08x" % d(args[0])]


def expand(lines):
    out = []
    index = 0
    while index < len(lines):
        line = lines[index].split("#")[0].strip()
        index += 1
        if not line:
            continue
        fields = line.split()
        name, args = fields[0], fields[1:]
        if name == "repeat":
            depth, body = 1, []
            while depth:
                inner = lines[index].split("#")[0].strip()
                index += 1
                depth += inner.startswith("repeat")
                depth -= inner == "end"
                if depth:
                    body.append(inner)
            out += expand(body) * number(args[0])
        elif name == "sweep":
            out += expand_sweep(number(args[0]))
        elif name == "random":
            out += expand_random(number(args[0]), number(args[1]))
        elif name in PACKETS:
            out += packet_words(name, [number(a) for a in args])
        else:
            out.append(line)
    return out


# Trace against the model

class Trace:
    def __init__(self, text):
        self.period = 12.8
        self.end = 0
        self.resets = set()
        self.ref_events = {}
        self.xoff = {}
        self.ready = {}
        self.accepted = {}
        self.status = []
        self.grants = {}
        self.notes = []
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "P":
                self.period = float(fields[1])
            elif tag in ("END", "TIMEOUT"):
                self.end = int(fields[1])
                if tag == "TIMEOUT":
                    self.notes.append("harness timed out at cycle %s" % fields[1])
            elif tag == "R":
                self.resets.add(int(fields[1]))
            elif tag == "K":
                self.ref_events.setdefault(int(fields[1]), []).append(("edge", 0))
            elif tag == "Q":
                self.ref_events.setdefault(int(fields[1]), []).append(("reset", int(fields[2])))
            elif tag == "X":
                self.xoff[int(fields[1])] = int(fields[2])
            elif tag == "Y":
                self.ready[int(fields[1])] = fields[2] == "1"
            elif tag == "A":
                self.accepted[int(fields[1])] = int(fields[2], 16)
            elif tag == "S":
                self.status.append((int(fields[1]), int(fields[2], 16)))
            elif tag == "G":
                self.grants[int(fields[1])] = (int(fields[2], 2), int(fields[3], 16))
            elif tag == "N":
                self.notes.append(line)


def compare(trace, revision=None):
    model = ref.CellScheduler(revision=revision)
    domain = ref.ReferenceDomain()
    problems = list(trace.notes)
    status = {c: w for c, w in trace.status}
    expect = deque()
    answers_seen = 0
    xoff = 0
    ready = False
    grant = (0, 0)
    checking = False
    ready_rose = None
    counts = {"grants": 0, "answers": 0, "words": 0}

    for c in range(trace.end):
        for kind, level in trace.ref_events.get(c, []):
            if kind == "edge":
                domain.rising_edge()
            else:
                domain.reset(level)
        xoff = trace.xoff.get(c, xoff)
        ready = trace.ready.get(c, ready)
        grant = trace.grants.get(c, grant)
        reset = c in trace.resets
        if reset:
            checking = True
            expect.clear()
            ready_rose = None
        word = trace.accepted.get(c)
        drained = 1 if c in status else 0
        out = model.step(ref.CycleInputs(reset=reset, toggle=domain.toggle,
                                         word=word if checking else None, xoff=xoff,
                                         drained=drained if checking else 0))
        if reset:
            expect.clear()
        while answers_seen < len(model.answers):
            cycle, words, packet = model.answers[answers_seen]
            answers_seen += 1
            for position, w in enumerate(words):
                expect.append((cycle, w, packet, position))
        if not checking:
            continue

        if (out.grant_valid, out.grant_flow) != grant:
            problems.append("cycle %d: grant %s %08x, model %s %08x" % (
                c, format(grant[0], "04b"), grant[1], format(out.grant_valid, "04b"),
                out.grant_flow))
        counts["grants"] += bin(grant[0]).count("1")

        if drained:
            seen = status[c]
            counts["words"] += 1
            if not expect:
                problems.append("cycle %d: status word %08x (%s) that the model lacks" % (
                    c, seen, ref.describe(seen)))
            else:
                cycle, w, packet, position = expect.popleft()
                counts["answers"] += position == 0
                if seen != w and not grant_count_close(seen, w, packet, position):
                    problems.append("cycle %d: status word %08x (%s), model %08x (%s)" % (
                        c, seen, ref.describe(seen), w, ref.describe(w)))
                elif position == 0 and packet.opcode in ref.LANE_OPCODES \
                        and not packet.error and c <= packet.done_cycle:
                    problems.append("cycle %d: answer ahead of its M slot's end in cycle %d" % (
                        c, packet.done_cycle))

        if not out.in_reset:
            if not model.init_done(c) and ready:
                problems.append("cycle %d: evt_ready high before the SRAMs are cleared" % c)
            if ready and ready_rose is None:
                ready_rose = c
            if ready_rose is None and c > model.release_cycle + 268:
                problems.append("cycle %d: evt_ready still low after initialization" % c)
                ready_rose = c
            if len(model.skid) > 4:
                problems.append("cycle %d: %d words accepted and not taken" % (c, len(model.skid)))
        if len(problems) > 50:
            break

    if expect:
        problems.append("%d answer words never appeared, first %s" % (
            len(expect), ref.describe(expect[0][1])))
    problems += ["model: cycle %d: %s" % e for e in model.errors]
    return problems, counts


def grant_count_close(seen, expected, packet, position):
    # The grant count is sampled in a cycle that the interface leaves open.
    if position != 1 or packet.opcode != ref.OP_COUNTER_READ or packet.address != 1:
        return False
    return (seen >> 24) == (expected >> 24) and abs((seen & 0xFFFFFF) - (expected & 0xFFFFFF)) <= 1


# Build and run

def rtl_sources(design):
    """The frozen RTL, or the sources that a design description names"""
    if design is None:
        return [ROOT / "rtl" / (name + ".sv") for name in RTL_ORDER]
    return [ROOT / name for name in json.loads(Path(design).read_text())["files"]]


def build(out_dir, threads, rtl):
    binary = out_dir / "obj" / "Vcase_harness"
    sources = rtl + [ROOT / "tests" / "harness" / "case_harness.sv"]
    if binary.exists() and all(binary.stat().st_mtime > s.stat().st_mtime for s in sources):
        return binary
    print("building the harness in %s" % out_dir, flush=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs",
               str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", "case_harness", "-Mdir", str(out_dir / "obj")]
    command += [str(p) for p in KIT_MODELS] + [str(s) for s in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not binary.exists():
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("harness build failed")
    return binary


def run_case(binary, case, out_dir, revision):
    commands = expand(case.read_text().splitlines())
    script = out_dir / (case.stem + ".cmd")
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run([str(binary), "+case=%s" % script], capture_output=True,
                            text=True, cwd=out_dir)
    (out_dir / (case.stem + ".trace")).write_text(result.stdout)
    if result.returncode != 0:
        return ["harness exited with %d" % result.returncode], {}
    trace = Trace(result.stdout)
    if trace.end == 0:
        return ["harness printed no END line"], {}
    return compare(trace, revision)


def main():
    parser = argparse.ArgumentParser(description="Run each case through the model and the RTL.")
    parser.add_argument("cases", nargs="*", help="case files (default: tests/cases/*.case)")
    parser.add_argument("--build-dir", default="build/cases")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--design", help="design description of a patched RTL (default: the frozen RTL)")
    parser.add_argument("--revision", choices=ref.REVISIONS, help="the model's rules of a later revision")
    args = parser.parse_args()

    out_dir = Path(args.build_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    cases = [Path(c) for c in args.cases] or sorted((ROOT / "tests" / "cases").glob("*.case"))
    if not cases:
        raise SystemExit("no cases found")
    rtl = rtl_sources(args.design)
    if args.design or args.revision:
        print("RTL from %s, model rules of %s" % (args.design or "rtl/", "revision " + args.revision.upper() if args.revision else "the released designs"), flush=True)
    binary = build(out_dir, args.threads, rtl)

    passed = failed = 0
    for case in cases:
        problems, counts = run_case(binary, case, out_dir, args.revision)
        if problems:
            failed += 1
            print("FAIL %s: %d problems" % (case.stem, len(problems)), flush=True)
            for line in problems[:MAX_REPORTED]:
                print("    " + line)
        else:
            passed += 1
            print("pass %s: %d grants, %d answers, %d status words" % (
                case.stem, counts["grants"], counts["answers"], counts["words"]), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
