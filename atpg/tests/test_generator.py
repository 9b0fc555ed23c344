#!/usr/bin/env python3
"""Pattern generator on small circuits with hand-derived answers"""

import os
import sys
import tempfile
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))

from atpg import chains, check_faults, generate, liberty, sat  # noqa: E402
from atpg.engine import Model as Engine  # noqa: E402
from atpg.model import Model, ModelError, unit_of_name  # noqa: E402
from atpg.tests.checks import Checks  # noqa: E402

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIB = PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"
HD = "sky130_fd_sc_hd__"
ALL = np.uint64(0xFFFFFFFFFFFFFFFF)


def say(message):
    print(f"test_generator: {message}", flush=True)


check = Checks(say)


def netlist(body, inputs, outputs):
    """A flat module of kit cells"""
    ports = ", ".join(inputs + outputs)
    lines = [f"module top ({ports});"]
    lines += [f" input {name};" for name in inputs]
    lines += [f" output {name};" for name in outputs]
    lines.append(body)
    lines.append("endmodule")
    handle = tempfile.NamedTemporaryFile("w", suffix=".v", delete=False, dir=BUILD)
    handle.write("\n".join(lines) + "\n")
    handle.close()
    return handle.name


def fault(model, site, value):
    return model.faults[2 * model.site_index[site] + value]


def setup(model, fixed_ports=None, unknown_macros=True, observe_macros=False):
    """Capture set-up: fixed inputs by port name, clocks giving an edge,
    macro outputs unknown or free, latch states unknown"""
    fixed = {model.inputs[port]: value for port, value in (fixed_ports or {}).items()}
    for port in model.clock_ports:
        if port in model.inputs:
            fixed[model.inputs[port]] = 1
    unknown = [register.state for register in model.registers if register.kind != "ff"]
    if unknown_macros:
        unknown += model.unknowns
    observe = set(model.outputs.values()) | {register.next for register in model.registers if register.kind == "ff"}
    if observe_macros:
        observe |= {node for _, _, node in model.macro_pins}
    return sat.Setup(model, fixed, unknown, observe)


def detects(model, setup_, assignment, injections):
    """Fault simulation of one solver pattern with the engine"""
    engine = Engine(model.op, model.start, model.fanin, threads=1)
    high = np.full((1, model.size), ALL, dtype=np.uint64)
    low = np.full((1, model.size), ALL, dtype=np.uint64)
    for node, value in {**setup_.fixed, **assignment}.items():
        high[0, node] = ALL if value else 0
        low[0, node] = 0 if value else ALL
    good_high, good_low = engine.good_sim(high, low)
    starts = np.array([0, len(injections)], dtype=np.int32)
    nodes = np.array([node for node, _ in injections], dtype=np.int32)
    values = np.array([value for _, value in injections], dtype=np.uint8)
    observe = np.array(sorted(setup_.observe), dtype=np.int32)
    valid = np.full((1, len(observe)), ALL, dtype=np.uint64)
    detected, _ = engine.fault_sim(good_high, good_low, starts, nodes, values, observe, valid)
    return bool(detected[0, 0])


def redundant_fault(library):
    """y = a | (a & b): the AND's b input stuck-at-1 gives a | a = a"""
    path = netlist(f" {HD}and2_1 g1 (.A(a), .B(b), .X(n1));\n {HD}or2_1 g2 (.A(a), .B(n1), .X(y));",
                   ["a", "b"], ["y"])
    model = Model(path, library, clocks=())
    free = setup(model)
    result, _ = sat.target(free, fault(model, "g1/B", 1).injections, 1000)
    check("redundant: g1/B stuck-at-1 proved untestable", result == sat.UNTESTABLE, result)
    result, assignment = sat.target(free, fault(model, "g1/B", 0).injections, 1000)
    check("redundant: g1/B stuck-at-0 is redundant too (a & b only matters when a is 1)",
          result == sat.UNTESTABLE, result)
    result, assignment = sat.target(free, fault(model, "g2/A", 0).injections, 1000)
    check("redundant: g2/A stuck-at-0 is detected with a = 1",
          result == sat.DETECTED and assignment.get(model.inputs["a"]) == 1
          and detects(model, free, assignment, fault(model, "g2/A", 0).injections), result)


def gated_register(library):
    """A register behind a clock gate whose enable comes from a register: the
    fault on its data input shows only where the gate's enable was loaded 1"""
    body = f"""
 {HD}sdlclkp_1 gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk));
 {HD}sdfxtp_1 enable_reg (.CLK(clk), .D(enable_next), .SCD(scan_in), .SCE(scan_en), .Q(enable));
 {HD}sdfxtp_1 data_reg (.CLK(gclk), .D(n1), .SCD(enable), .SCE(scan_en), .Q(q));
 {HD}and2_1 g1 (.A(a), .B(b), .X(n1));
 {HD}buf_1 g2 (.A(q), .X(y));
 {HD}buf_1 g3 (.A(a), .X(enable_next));"""
    path = netlist(body, ["clk", "scan_en", "scan_in", "a", "b"], ["y"])
    model = Model(path, library, clocks=("clk",))
    capture = setup(model, {"scan_en": 0})
    injections = fault(model, "g1/X", 0).injections
    result, assignment = sat.target(capture, injections, 1000)
    enable_state = next(register.state for register in model.registers if register.name == "enable_reg")
    check("gated register: g1/X stuck-at-0 detected with the gate's enable loaded 1 and a = b = 1",
          result == sat.DETECTED and assignment.get(enable_state) == 1 and assignment.get(model.inputs["a"]) == 1
          and assignment.get(model.inputs["b"]) == 1 and detects(model, capture, assignment, injections), result)
    shut = dict(assignment or {})
    shut[enable_state] = 0
    check("gated register: the same pattern with the enable loaded 0 does not detect it (the register holds)",
          not detects(model, capture, shut, injections))
    result, _ = sat.target(capture, fault(model, "gate/GATE", 1).injections, 1000)
    check("gated register: the gate's GATE stuck-at-1 is detected (enable loaded 0, new data differs)",
          result == sat.DETECTED, result)


def black_box(library):
    """A fault whose only load is an SRAM input: untestable in capture, seen
    once the macro's pins are observed"""
    pins = ", ".join([".din0({" + ", ".join(["n1"] * 32) + "})", ".dout0()", ".addr0(8'b0)", ".wmask0(4'b1111)", ".csb0(1'b0)",
                      ".web0(1'b0)", ".clk0(clk)", ".dout1()", ".addr1(8'b0)", ".csb1(1'b1)", ".clk1(clk)"])
    body = f"""
 {HD}and2_1 g1 (.A(a), .B(b), .X(n1));
 {SRAM} ram ({pins});
 {HD}and2_1 g2 (.A(a), .B(c), .X(y));"""
    path = netlist(body, ["clk", "a", "b", "c"], ["y"])
    model = Model(path, library, clocks=("clk",))
    capture = setup(model)
    result, _ = sat.target(capture, fault(model, "g1/B", 0).injections, 1000)
    check("black box: g1/B stuck-at-0 untestable with the SRAM's outputs unknown", result == sat.UNTESTABLE, result)
    relaxed = setup(model, unknown_macros=False, observe_macros=True)
    result, _ = sat.target(relaxed, fault(model, "g1/B", 0).injections, 1000)
    check("black box: detected once the SRAM's pins are observed (cause: SRAM)", result == sat.DETECTED, result)
    result, _ = sat.target(capture, fault(model, "g2/B", 0).injections, 1000)
    check("black box: a fault beside it (g2/B stuck-at-0) is detected", result == sat.DETECTED, result)


def reconvergence(library):
    """y = s ^ s through two buffers: the stem's faults change nothing, while
    a branch fault shows, so stem and branch are not equivalent"""
    body = f"""
 {HD}buf_1 stem (.A(a), .X(s));
 {HD}buf_1 left (.A(s), .X(p));
 {HD}buf_1 right (.A(s), .X(q));
 {HD}xor2_1 join (.A(p), .B(q), .X(y));"""
    path = netlist(body, ["a"], ["y"])
    model = Model(path, library, clocks=())
    stem = fault(model, "stem/X", 0)
    branch = fault(model, "left/A", 0)
    check("reconvergence: the stem and branch stuck-at-0 are kept apart by collapsing",
          stem.representative != branch.representative)
    free = setup(model)
    result, _ = sat.target(free, stem.injections, 1000)
    check("reconvergence: the stem stuck-at-0 is redundant", result == sat.UNTESTABLE, result)
    result, assignment = sat.target(free, branch.injections, 1000)
    check("reconvergence: the branch stuck-at-0 is detected with a = 1",
          result == sat.DETECTED and assignment.get(model.inputs["a"]) == 1, result)
    single = fault(model, "left/X", 0)
    check("reconvergence: a one-load net's driver and load faults are collapsed",
          single.representative == fault(model, "join/A", 0).representative)


def chain_check(library):
    """A chain of two flops and its output gate, read from the netlist and
    from a DEF: equal as built, different with the flops' order swapped"""
    body = f"""
 {HD}sdfxtp_1 first (.CLK(clk), .D(a), .SCD(scan_in[0]), .SCE(scan_en), .Q(q1));
 {HD}sdfxtp_1 second (.CLK(clk), .D(q1), .SCD(q1), .SCE(scan_en), .Q(q2));
 {HD}and2_1 gate (.A(q2), .B(test_mode), .X(scan_out[0]));"""
    path = netlist(body, ["clk", "scan_en", "test_mode", "a", "scan_in[0]"], ["scan_out[0]"])
    text = Path(path).read_text().replace(" input scan_in[0];", " input [0:0] scan_in;")
    text = text.replace(" output scan_out[0];", " output [0:0] scan_out;").replace("scan_in[0], ", "scan_in, ")
    text = text.replace("scan_out[0])", "scan_out)", 1)
    Path(path).write_text(text)
    model = Model(path, library, clocks=("clk",))
    from_netlist = chains.trace(chains.from_model(model), 0)
    check("chain check: the netlist's chain is first, second", from_netlist.flops == ["first", "second"],
          str(from_netlist.flops))

    def layout(order):
        components = [("first", "sdfxtp_1"), ("second", "sdfxtp_1"), ("gate", "and2_1")]
        head, tail = order
        nets = {
            "clk": [("first", "CLK"), ("second", "CLK"), ("PIN", "clk")],
            "scan_en": [("first", "SCE"), ("second", "SCE"), ("PIN", "scan_en")],
            "test_mode": [("gate", "B"), ("PIN", "test_mode")],
            "a": [("first", "D"), ("PIN", "a")],
            "si": [(head, "SCD"), ("PIN", "scan_in[0]")],
            "link": [(head, "Q"), (tail, "SCD"), ("second", "D")],
            "last": [(tail, "Q"), ("gate", "A")],
            "so": [("gate", "X"), ("PIN", "scan_out[0]")],
        }
        lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
                 "DIEAREA ( 0 0 ) ( 1000 1000 ) ;", f"COMPONENTS {len(components)} ;"]
        lines += [f"    - {name} {HD}{master} + PLACED ( 0 0 ) N ;" for name, master in components]
        lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
        for net, pins in nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                         + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        def_path = Path(BUILD) / f"chain_{head}.def"
        def_path.write_text("\n".join(lines) + "\n")
        return chains.trace(chains.from_def(def_path, library), 0)

    built = layout(("first", "second"))
    check("chain check: the DEF as built matches the netlist", not chains.compare([from_netlist], [built]))
    swapped = layout(("second", "first"))
    problems = chains.compare([from_netlist], [swapped])
    check("chain check: the DEF with the flops swapped does not", bool(problems), "; ".join(problems))


BAD_CELLS = """library (bad) {
  cell (odd_latch) {
    pin (D) { direction : input; }
    pin (E) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
    statetable ("D E", "IQ") { table : "H H : - : H, L H : - : L, - L : - : N"; }
  }
  cell (no_function) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (unknown_pin) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(A&B)"; }
  }
}
"""


def refused_cell(library):
    """Cells the Liberty reader cannot take"""
    path = Path(BUILD) / "bad.lib"
    path.write_text(BAD_CELLS)
    bad = liberty.Library([path])
    for name in ("odd_latch", "no_function", "unknown_pin"):
        try:
            bad.cell(name)
            refused = False
        except liberty.LibertyError as error:
            refused = True
            detail = str(error)
        check(f"Liberty: {name} refused", refused, detail if refused else "read without an error")
    both = liberty.Library([CELLS, path])
    body = f" {HD}buf_1 g1 (.A(a), .X(n1));\n no_function g2 (.A(n1), .Y(y));"
    try:
        Model(netlist(body, ["a"], ["y"]), both, clocks=())
        refused = False
    except ModelError:
        refused = True
    check("Liberty: a netlist holding a refused cell fails to build", refused)


def units(library):
    """Units by instance name: the test points beside an SRAM are a unit of
    their own, not part of the SRAM wrappers, and so is the memory self-test
    of each lane"""
    cases = [("u_lane[2].u_state_ram.u_test_points.observe[3]$_DFF_P_", "lane 2 test points"),
             ("u_lane[1].u_param_ram.u_test_points.fold_7", "lane 1 test points"),
             ("u_lane[2].u_state_ram.dout[1]$_DFFE_PP_", "lane 2 SRAM wrappers"),
             ("u_lane[0].u_param_ram.u_macro", "lane 0 SRAM wrappers"),
             ("u_lane[3].u_tree.level1_valid[0]$_DFFE_PP0P_", "lane 3 tree"),
             ("u_lane[1].u_mbist_sequencer.done$_DFFE_PN0P_", "lane 1 MBIST"),
             ("u_lane[2].u_state_ram.u_collar._014_", "lane 2 MBIST"),
             ("u_lane[0].u_param_ram.u_comparator.fail$_DFFE_PN0P_", "lane 0 MBIST"),
             ("u_lane[3].u_clock_gate.u_mbist_glue.enable_gate", "lane 3 MBIST"),
             ("u_lane[3].u_clock_gate.u_cell", "clocking and reset"),
             ("u_decoder.u_mbist_control.run$_DFFE_PN0P_", "MBIST control"),
             ("u_cell_timer.u_mbist_glue.time_0", "MBIST control")]
    for name, unit in cases:
        found = unit_of_name(name)
        check(f"units: {name} belongs to {unit}", found == unit, str(found))

    # A cell joins the self-test's unit by its loads only where the self-test
    # feeds it: the functional driver of a collar input stays in its own unit,
    # a buffer on a sequencer output goes with the sequencer
    body = f"""
 {HD}sdfrtp_1 \\u_lane[0].u_flow_update.csb$_DFF_PN0_  (.CLK(clk), .D(a), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n), .Q(f));
 {HD}sdfrtp_1 \\u_lane[0].u_mbist_sequencer.read$_DFF_PN0_  (.CLK(clk), .D(a), .SCD(f), .SCE(scan_en), .RESET_B(rst_n), .Q(m));
 {HD}inv_1 _1_ (.A(f), .Y(f_n));
 {HD}buf_1 rebuffer1 (.A(m), .X(m_b));
 {HD}inv_1 \\u_lane[0].u_state_ram.u_collar.select_n  (.A(s), .Y(s_n));
 {HD}a22o_1 \\u_lane[0].u_state_ram.u_collar.pin  (.A1(f_n), .A2(s_n), .B1(m_b), .B2(s), .X(y));"""
    model = Model(netlist(body, ["clk", "a", "s", "scan_in", "scan_en", "rst_n"], ["y"]), library, clocks=("clk",))
    for name, unit in (("_1_", "lane 0 flow update"), ("rebuffer1", "lane 0 MBIST")):
        found = model.instance_unit[name]
        check(f"units: {name} belongs to {unit}", found == unit, found)


SPARES = r"^spare_\d{3}_"
SPARE_GROUP = f"""
 {HD}conb_1 spare_000_tie (.HI(spare_000_hi), .LO(spare_000_lo));
 {HD}nand2_2 spare_000_nand0 (.A(spare_000_lo), .B(spare_000_lo), .Y(spare_000_nand0_y));
 {HD}mux2_2 spare_000_mux (.A0(spare_000_lo), .A1(spare_000_lo), .S(spare_000_lo), .X());
 {HD}sdfrtp_1 spare_000_flop (.CLK(spare_000_lo), .D(spare_000_lo), .SCD(spare_000_lo), .SCE(spare_000_lo),
   .RESET_B(spare_000_hi), .Q());"""


def spare_cells(library):
    """A spare group beside a scan flop: a tie cell whose LO ties every spare
    input and whose HI holds the spare flop's reset, every output open. Named
    as spares, the flop stays off the registers and every fault of the group
    leaves the test coverage; unnamed, the unclocked flop is refused, and so
    is a spare that a cell reads"""
    ports = ["clk", "ref_clk", "scan_en", "test_mode", "rst_n", "ref_rst_n", "a"]
    logic = f"""
 {HD}sdfrtp_1 keep (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(q));
 {HD}sdfrtp_1 other (.CLK(ref_clk), .D(q), .SCD(q), .SCE(scan_en), .RESET_B(ref_rst_n), .Q(r));
 {HD}and2_1 out (.A(r), .B(test_mode), .X(y));"""
    path = netlist(logic + SPARE_GROUP, ports, ["y"])

    def refused(build):
        try:
            build()
        except ModelError as error:
            return str(error)
        return None

    found = refused(lambda: Model(path, library))
    check("spares: unnamed, the spare flop is refused for its tied clock", found is not None, found or "built")
    model = Model(path, library, spares=SPARES)
    check("spares: named, the four spare cells are found", len(model.spares) == 4, str(sorted(model.spares)))
    registers = sorted(register.name for register in model.registers)
    check("spares: the spare flop is no register", registers == ["keep", "other"], str(registers))
    check("spares: every spare is in the unit spare cells",
          {model.instance_unit[name] for name in model.spares} == {"spare cells"})

    generator = generate.Generator(SimpleNamespace(seed=1, threads=1, spares=SPARES))
    generator.model = model
    generator.setup()
    generator.fault_lists()
    classes = generator.spare_classes()
    check("spares: the group's 30 faults (15 pins) are unused or tied",
          sum(classes.values()) == 30 and set(classes) <= set(generate.STRUCTURAL), str(dict(classes)))
    check("spares: the generator's check passes", generator.check_spares() is None)
    victim = next(fault for fault in model.faults if model.sites[fault.site].name == "spare_000_nand0/A")
    generator.classes[victim.representative] = generate.NOT_DETECTED
    problem = generator.check_spares()
    check("spares: a spare fault left in the coverage fails the check", problem is not None, problem or "passed")
    keep = next(fault for fault in model.faults if model.sites[fault.site].name == "keep/D")
    check("spares: the functional flop's D is still to test", keep.representative in generator.pending)

    read = netlist(logic + SPARE_GROUP + f"\n {HD}buf_1 reader (.A(spare_000_nand0_y), .X(z));", ports, ["y", "z"])
    found = refused(lambda: Model(read, library, spares=SPARES))
    check("spares: a spare output read by a cell is refused", found is not None and "reader" in found,
          found or "built")
    found = refused(lambda: Model(path, library, spares=r"^unused_"))
    check("spares: a pattern that names no instance is refused", found is not None, found or "built")


def spares_in_use(library):
    """The spare group of spare_cells with a fix: the flop as a second
    register after keep, a NAND of both read by a buffer. Named as in use,
    the two spares are ordinary cells, the flop a register and their faults
    in the coverage, and so is the tie cell that holds the flop's reset. The
    multiplexer stays a spare."""
    ports = ["clk", "ref_clk", "scan_en", "test_mode", "rst_n", "ref_rst_n", "a"]
    logic = f"""
 {HD}sdfrtp_1 keep (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(q));
 {HD}sdfrtp_1 other (.CLK(ref_clk), .D(q), .SCD(q2), .SCE(scan_en), .RESET_B(ref_rst_n), .Q(r));
 {HD}and2_1 out (.A(r), .B(test_mode), .X(y));
 {HD}buf_1 reader (.A(either_n), .X(z));"""
    fixed = (SPARE_GROUP.replace(".CLK(spare_000_lo), .D(spare_000_lo), .SCD(spare_000_lo), .SCE(spare_000_lo)",
                                 ".CLK(clk), .D(q), .SCD(q), .SCE(scan_en)")
             .replace(".Q());", ".Q(q2));")
             .replace(".A(spare_000_lo), .B(spare_000_lo), .Y(spare_000_nand0_y)", ".A(q), .B(q2), .Y(either_n)"))
    path = netlist(logic + fixed, ports, ["y", "z"])
    in_use = {"spare_000_flop", "spare_000_nand0", "other", "reader"}

    try:
        Model(path, library, spares=SPARES)
        found = None
    except ModelError as error:
        found = str(error)
    check("spares in use: without the fix's list the flop read by other is refused",
          found is not None and "spare_000_flop" in found, found or "built")
    model = Model(path, library, spares=SPARES, in_use=in_use)
    check("spares in use: the multiplexer stays a spare", model.spares == {"spare_000_mux"}, str(sorted(model.spares)))
    check("spares in use: the flop, the NAND and the tie cell that holds the flop's reset are in use",
          model.spares_in_use == {"spare_000_flop", "spare_000_nand0", "spare_000_tie"},
          str(sorted(model.spares_in_use)))
    registers = sorted(register.name for register in model.registers)
    check("spares in use: the flop is a register", registers == ["keep", "other", "spare_000_flop"], str(registers))
    units = {name: model.instance_unit[name] for name in sorted(model.spares_in_use)}
    check("spares in use: none is in the unit spare cells", "spare cells" not in units.values(), str(units))

    generator = generate.Generator(SimpleNamespace(seed=1, threads=1, spares=SPARES))
    generator.model = model
    generator.setup()
    generator.fault_lists()
    classes = generator.spare_classes()
    check("spares in use: the multiplexer's 8 faults (4 pins) leave the coverage",
          sum(classes.values()) == 8 and set(classes) <= set(generate.STRUCTURAL), str(dict(classes)))
    check("spares in use: the generator's check passes", generator.check_spares() is None)
    for site in ("spare_000_flop/D", "spare_000_nand0/B"):
        fault = next(fault for fault in model.faults if model.sites[fault.site].name == site)
        check(f"spares in use: {site} is still to test", fault.representative in generator.pending)

    try:
        Model(path, library, spares=SPARES, in_use=in_use | {"spare_000_nor0"})
        found = None
    except ModelError as error:
        found = str(error)
    check("spares in use: a listed instance missing from the netlist is refused",
          found is not None and "spare_000_nor0" in found, found or "built")


def planted_by_net(library):
    """Planted draws by the nets a cell drives: the drivers of nets under a
    prefix are drawn, their readers are not"""
    body = f"""
 {HD}inv_1 _1_ (.A(a), .Y(\\u_ram.u_collar.pin_addr0[0] ));
 {HD}mux2_1 _2_ (.A0(a), .A1(b), .S(s), .X(\\u_ram.u_collar.pin_csb0 ));
 {HD}and2_1 _3_ (.A(\\u_ram.u_collar.pin_addr0[0] ), .B(\\u_ram.u_collar.pin_csb0 ), .X(y));"""
    path = netlist(body, ["a", "b", "s"], ["y"])
    drivers = check_faults.driving(path, ["u_ram.u_collar."])
    check("planted by net: the two drivers of the collar's nets are found", drivers == {"u_ram.u_collar.": {"_1_", "_2_"}},
          str(drivers))

    rows = []

    def row(site, name, hazard="", pattern="1"):
        number = str(len(rows))
        rows.append({"fault": number, "representative": number, "site": site, "value": "0", "class": name,
                     "hazard": hazard, "pattern": pattern, "role": "data", "cause": "", "unit": "test"})

    for number, hazard in enumerate(check_faults.HAZARDS):
        row(f"_h{number}_/A", check_faults.CAPTURE, hazard)
    row("_r_/A", check_faults.CAPTURE, pattern="2")
    for site in ("_1_/A", "_1_/Y", "_2_/S", "_3_/A", "_3_/B", "_3_/X"):
        row(site, check_faults.CAPTURE)
    planted, _ = check_faults.draw(rows, 1, 0, 0, 0, {"2"}, drivers=drivers)
    drawn = [entry["site"] for label, entry in planted if label.startswith("driving ")]
    check("planted by net: two faults drawn, each on a driver",
          len(drawn) == 2 and all(site.split("/")[0] in ("_1_", "_2_") for site in drawn), str(drawn))

    # Proof draws that leave out a prefix
    for site in ("spare_000_nand0/A", "spare_000_flop/D", "_4_/A", "_5_/B"):
        row(site, "unused")
    _, proofs = check_faults.draw(rows, 1, 0, 0, 4, {"2"})
    check("proof draws: the spare cells' unused faults are drawn by default",
          any(entry["site"].startswith("spare_") for _, entry, _ in proofs), str([entry["site"] for _, entry, _ in proofs]))
    _, proofs = check_faults.draw(rows, 1, 0, 0, 4, {"2"}, unproved=("spare_",))
    sites = sorted(entry["site"] for _, entry, _ in proofs)
    check("proof draws: none left under spare_", sites == ["_4_/A", "_5_/B"], str(sites))
    _, proofs = check_faults.draw(rows, 1, 0, 0, 4, {"2"}, unproved=("spare_",), proved={"spare_000_flop"})
    sites = sorted(entry["site"] for _, entry, _ in proofs)
    check("proof draws: a spare in use is drawn under spare_", sites == ["_4_/A", "_5_/B", "spare_000_flop/D"],
          str(sites))


def main():
    global BUILD
    BUILD = tempfile.mkdtemp(prefix="atpg_generator_")
    library = liberty.Library([CELLS, SRAM_LIB], macros=[SRAM])
    for case in (redundant_fault, gated_register, black_box, reconvergence, chain_check, refused_cell, units,
                 spare_cells, spares_in_use, planted_by_net):
        try:
            case(library)
        except Exception as error:  # a crash is a failed case
            check(f"{case.__name__} ran", False, f"{type(error).__name__}: {error}")
    check.finish()


if __name__ == "__main__":
    main()
