#!/usr/bin/env python3
"""Fault planting on small netlists and on the layout netlist"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "atpg"))
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "tests"))
from plant_fault import Module, cell_pins, plant  # noqa: E402
from results import finish  # noqa: E402
from simulation import simulate  # noqa: E402

SCRIPT = ROOT / "atpg/plant_fault.py"
LAYOUT_NETLIST = ROOT / "build/cell_scheduler_eco/final/final.v"

SMALL = r"""module small (a,
    b,
    c,
    d,
    y,
    z,
    w,
    v,
    q);
 input a;
 input b;
 input c;
 input [1:0] d;
 output y;
 output z;
 output w;
 output v;
 output [1:0] q;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire \u_blk.n[0] ;

 sky130_fd_sc_hd__and2_1 g1 (.A(a),
    .B(b),
    .X(n1));
 sky130_fd_sc_hd__or2_1 g2 (.A(n1),
    .B(c),
    .X(y));
 sky130_fd_sc_hd__xor2_1 g3 (.A(n1),
    .B(y),
    .X(z));
 sky130_fd_sc_hd__buf_1 g4 (.A(a),
    .X(w));
 sky130_fd_sc_hd__inv_1 \u_blk.g6  (.A(d[1]),
    .Y(\u_blk.n[0] ));
 sky130_fd_sc_hd__nand2_1 \u_blk.g7  (.A(\u_blk.n[0] ),
    .B(c),
    .Y(v));
 sky130_fd_sc_hd__xor2_1 g8 (.A(d[0]),
    .B(d[1]),
    .X(n2));
 sky130_fd_sc_hd__conb_1 tie (.LO(n3));
 sky130_fd_sc_hd__or2_1 g9 (.A(n3),
    .B(n1),
    .X(n4));
 assign q[0] = n2;
 assign q[1] = n4;
endmodule
"""

# Faults of the small netlist and what they force in the model below
SMALL_FAULTS = [
    ("input pin", "g3/A", 0, {"g3.A": 0}),
    ("input pin", "g9/A", 1, {"g9.A": 1}),
    ("output pin", "g1/X", 1, {"n1": 1}),
    ("output pin, escaped names", "u_blk.g6/Y", 1, {"u_blk.n[0]": 1}),
    ("output pin of a tie cell", "tie/LO", 1, {"n3": 1}),
    ("unconnected output pin", "tie/HI", 0, {}),
    ("input port", "a", 0, {"port a": 0}),
    ("input port bit", "d[1]", 1, {"port d[1]": 1}),
    ("output port with a load in the block", "y", 0, {"port y": 0}),
    ("output port driven by an assign", "q[0]", 1, {"port q[0]": 1}),
]

SRAM_NETLIST = r"""module mem (clk,
    a,
    b,
    r);
 input clk;
 input [7:0] a;
 input [7:0] b;
 output r;

 wire [31:0] data;
 wire lo;

 sky130_fd_sc_hd__conb_1 tie (.LO(lo));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_ram.u_macro  (.din0(data),
    .addr0({a[7],
    a[6],
    a[5],
    a[4],
    a[3],
    a[2],
    a[1],
    a[0]}),
    .addr1(b),
    .csb0(lo),
    .csb1(lo),
    .web0(lo),
    .clk0(clk),
    .clk1(clk),
    .wmask0({lo, lo, lo, lo}),
    .dout0(data));
 sky130_fd_sc_hd__buf_1 g1 (.A(data[0]),
    .X(r));
endmodule
"""

UNCONNECTED_INPUT = r"""module loose (a,
    y);
 input a;
 output y;

 sky130_fd_sc_hd__and2_1 g1 (.A(a),
    .X(y));
endmodule
"""


def say(message):
    print(f"test_plant_fault: {message}", flush=True)


def small_model(a, b, c, d0, d1, force):
    """Outputs of the small netlist with nets, pins or ports forced"""
    def pin(name, value):
        return force.get(name, value)

    a, b, c = force.get("port a", a), force.get("port b", b), force.get("port c", c)
    d0, d1 = force.get("port d[0]", d0), force.get("port d[1]", d1)
    n1 = force.get("n1", pin("g1.A", a) & pin("g1.B", b))
    y = force.get("y", pin("g2.A", n1) | pin("g2.B", c))
    z = pin("g3.A", n1) ^ pin("g3.B", y)
    w = pin("g4.A", a)
    inner = force.get("u_blk.n[0]", 1 - pin("u_blk.g6.A", d1))
    v = 1 - (pin("u_blk.g7.A", inner) & pin("u_blk.g7.B", c))
    n2 = pin("g8.A", d0) ^ pin("g8.B", d1)
    n3 = force.get("n3", 0)
    n4 = pin("g9.A", n3) | pin("g9.B", n1)
    return {"y": force.get("port y", y), "z": z, "w": w, "v": v,
            "q[0]": force.get("port q[0]", n2), "q[1]": force.get("port q[1]", n4)}


def testbench(count):
    """A bench that drives every input pattern into each variant and prints its outputs"""
    lines = ["module small_bench;", "  reg a, b, c;", "  reg [1:0] d;", "  integer pattern;"]
    for index in range(count):
        lines.append(f"  wire [5:0] out_{index};")
        lines.append(f"  small_{index} dut_{index} (.a(a), .b(b), .c(c), .d(d), .y(out_{index}[0]), "
                     f".z(out_{index}[1]), .w(out_{index}[2]), .v(out_{index}[3]), .q(out_{index}[5:4]));")
    lines += ["  initial begin", "    for (pattern = 0; pattern < 32; pattern = pattern + 1) begin",
              "      {a, b, c, d} = pattern;", "      #1;"]
    lines += [f'      $display("ROW {index} %0d %b", pattern, out_{index});' for index in range(count)]
    lines += ["    end", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def check_small_by_simulation(build_dir):
    """Plant each fault into its own copy, simulate every copy and compare with the model"""
    results = []
    variants = [("good netlist", SMALL, {})]
    for kind, site, value, force in SMALL_FAULTS:
        notes = []
        text = plant(SMALL, site, value, notes=notes)
        faults = []
        if kind == "unconnected output pin":
            if text != SMALL:
                faults.append("the netlist changed")
            if not any("unchanged" in note for note in notes):
                faults.append(f"no note that nothing changed: {notes}")
        variants.append((f"{kind} {site} {value}", text, force))
        results.append([f"{kind} {site} {value}", faults])

    sources = []
    for index, (_, text, _) in enumerate(variants):
        path = build_dir / f"small_{index}.v"
        path.write_text(re.sub(r"^module small\b", f"module small_{index}", text, flags=re.M))
        sources.append(path)
    bench = build_dir / "small_bench.sv"
    bench.write_text(testbench(len(variants)))
    status, log = simulate("small_bench", sources + [bench], build_dir / "small_bench.log", cells=True)
    say(f"simulated {len(variants)} copies of the small netlist, exit {status}")

    rows = {}
    for index, pattern, bits in re.findall(r"^ROW (\d+) (\d+) ([01xzXZ]{6})$", log, re.M):
        rows[(int(index), int(pattern))] = bits
    names = ["q[1]", "q[0]", "v", "w", "z", "y"]
    checks = [["simulation runs", [] if status == 0 else [f"the simulator exited with {status}"]]]
    checks.append(["good netlist matches the model", []])
    for index, (name, _, force) in enumerate(variants):
        faults = checks[1][1] if index == 0 else results[index - 1][1]
        for pattern in range(32):
            a, b, c, d1, d0 = ((pattern >> shift) & 1 for shift in (4, 3, 2, 1, 0))
            bits = rows.get((index, pattern))
            if bits is None:
                faults.append(f"pattern {pattern}: no output row")
                continue
            expected = small_model(a, b, c, d0, d1, force)
            for output, bit in zip(names, bits):
                if bit != str(expected[output]):
                    faults.append(f"pattern {pattern} (a={a} b={b} c={c} d={d1}{d0}): {output} is {bit}, "
                                  f"expected {expected[output]}")
    return checks + results


def connections(module):
    """Every instance's pins and the nets or constants they see"""
    table = {}
    for instance in module.instances.values():
        pins = cell_pins().get(instance.master)
        for pin, (expression, position) in module.pin_bits(instance, pins).items():
            table[(instance.name, pin)] = expression.bits[position].verilog().strip()
    return table


def assigns(module):
    return sorted((left.bits[position].verilog().strip(), right.bits[position].verilog().strip())
                  for left, right in module.assigns for position in range(len(left.bits)))


def changed_pins(before, after):
    return {key: (before.get(key), after.get(key)) for key in set(before) | set(after)
            if before.get(key) != after.get(key)}


def check_sram_by_reading():
    """Bus pins of the SRAM macro, by reading the planted netlist back"""
    results = []
    good = Module(SRAM_NETLIST)
    before = connections(good)

    faults = []
    after = connections(Module(plant(SRAM_NETLIST, "u_ram.u_macro/addr0[3]", 1)))
    if changed_pins(before, after) != {("u_ram.u_macro", "addr0[3]"): ("a[3]", "1'b1")}:
        faults.append(f"changed pins {changed_pins(before, after)}")
    results.append(["macro input bus bit u_ram.u_macro/addr0[3] 1", faults])

    faults = []
    after = connections(Module(plant(SRAM_NETLIST, "u_ram.u_macro/addr1[0]", 0)))
    if changed_pins(before, after) != {("u_ram.u_macro", "addr1[0]"): ("b[0]", "1'b0")}:
        faults.append(f"changed pins {changed_pins(before, after)}")
    results.append(["macro input bus bit on a whole bus u_ram.u_macro/addr1[0] 0", faults])

    faults = []
    planted = Module(plant(SRAM_NETLIST, "u_ram.u_macro/dout0[0]", 0))
    after = connections(planted)
    if changed_pins(before, after) != {("u_ram.u_macro", "dout0[0]"): ("data[0]", "fault_open")}:
        faults.append(f"changed pins {changed_pins(before, after)}")
    if ("data[0]", "1'b0") not in assigns(planted):
        faults.append(f"no assign of data[0], assigns {assigns(planted)}")
    if after[("g1", "A")] != "data[0]":
        faults.append("the load of data[0] was moved")
    results.append(["macro output bus bit u_ram.u_macro/dout0[0] 0", faults])

    notes = []
    faults = [] if plant(SRAM_NETLIST, "u_ram.u_macro/dout1[5]", 1, notes=notes) == SRAM_NETLIST \
        else ["the netlist changed"]
    results.append(["unconnected macro output u_ram.u_macro/dout1[5] 1", faults])
    return results


def check_errors(build_dir):
    """Bad sites and values must end the command with 1 and a message"""
    small = build_dir / "small.v"
    small.write_text(SMALL)
    loose = build_dir / "loose.v"
    loose.write_text(UNCONNECTED_INPUT)
    cases = [
        ("unknown instance", small, "g99/A 0", "no instance g99"),
        ("unknown pin", small, "g1/Q 0", "no signal pin Q"),
        ("supply pin", small, "g1/VPWR 0", "no signal pin VPWR"),
        ("unknown port", small, "e 1", "no port e"),
        ("bus port without a bit", small, "d 1", "is a bus"),
        ("bit outside the port", small, "d[2] 1", "no bit 2"),
        ("bit of a one-bit port", small, "a[0] 1", "has one bit"),
        ("value 2", small, "g1/A 2", "must be 0 or 1"),
        ("value x", small, "g1/A x", "must be 0 or 1"),
        ("no value", small, "g1/A", "is not 'SITE V'"),
        ("unconnected input pin", loose, "g1/B 0", "is not connected"),
    ]
    results = []
    for name, netlist, fault, message in cases:
        output = build_dir / "error_out.v"
        output.unlink(missing_ok=True)
        run = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--fault", fault,
                              "--output", str(output)], capture_output=True, text=True)
        faults = []
        if run.returncode != 1:
            faults.append(f"exit {run.returncode}, expected 1")
        if message not in run.stderr:
            faults.append(f"no '{message}' in: {run.stderr.strip()}")
        if output.exists():
            faults.append("an output was written")
        results.append([f"error: {name} ('{fault}')", faults])
    return results


def check_layout_sites(netlist, build_dir):
    """One input pin and one output pin of the layout netlist, by command and by reading back"""
    results = []
    good = Module(netlist.read_text())
    before = connections(good)
    say(f"read {netlist}: {len(good.instances)} instances")

    # Pick an input pin that shares its net with other loads
    loads = {}
    for key, net in before.items():
        loads.setdefault(net, []).append(key)
    target = ("_21101_", "S")
    if target not in before:
        return [[f"layout site {target[0]}/{target[1]}", ["not in the netlist"]]]
    net = before[target]
    output = build_dir / "layout_input_pin.v"
    run = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--fault", "_21101_/S 1",
                          "--output", str(output)], capture_output=True, text=True)
    faults = [] if run.returncode == 0 else [f"exit {run.returncode}: {run.stderr.strip()}"]
    if not faults:
        planted = Module(output.read_text())
        changes = changed_pins(before, connections(planted))
        if changes != {target: (net, "1'b1")}:
            faults.append(f"changed pins {changes}")
        if len(loads[net]) < 2:
            faults.append(f"net {net} has no other load to keep")
        if assigns(planted) != assigns(good):
            faults.append("the assigns changed")
    results.append([f"layout input pin _21101_/S 1 (net {net}, {len(loads[net])} loads)", faults])

    # The cell's output net keeps its loads and is driven by the constant
    out_net = before[("_21101_", "X")]
    output = build_dir / "layout_output_pin.v"
    run = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--fault", "_21101_/X 0",
                          "--output", str(output)], capture_output=True, text=True)
    faults = [] if run.returncode == 0 else [f"exit {run.returncode}: {run.stderr.strip()}"]
    if not faults:
        planted = Module(output.read_text())
        changes = changed_pins(before, connections(planted))
        if changes != {("_21101_", "X"): (out_net, "fault_open")}:
            faults.append(f"changed pins {changes}")
        added = sorted(set(assigns(planted)) - set(assigns(good)))
        if added != [(out_net, "1'b0")]:
            faults.append(f"added assigns {added}")
    results.append([f"layout output pin _21101_/X 0 (net {out_net}, {len(loads[out_net]) - 1} loads)", faults])
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(ROOT / "build/atpg_proofs/test_plant"))
    parser.add_argument("--netlist", default=str(LAYOUT_NETLIST))
    args = parser.parse_args()
    build_dir = Path(args.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    results = []
    say("planting into the small netlist and simulating it")
    results += check_small_by_simulation(build_dir)
    say("planting into SRAM bus pins")
    results += check_sram_by_reading()
    say("bad sites and values")
    results += check_errors(build_dir)
    netlist = Path(args.netlist)
    if netlist.is_file():
        say("planting into the layout netlist")
        results += check_layout_sites(netlist, build_dir)
    else:
        results.append([f"layout sites in {netlist}", ["the netlist is missing"]])

    finish(results, say, shown=8)


if __name__ == "__main__":
    sys.exit(main())
