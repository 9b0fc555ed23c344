include = ["signoff/cell_scheduler_revb1.limits.toml", "build/cell_scheduler_revb1/bench/rtl_bench.toml"]

# Revision B1's patched RTL, which make writes as a copy of the frozen RTL
# with the test points, the memory self-test and the XOFF filter. The lane
# clock assertion is bound into the RTL runs of the extra bench alone, since
# the design's bench also runs on the netlists.
design = "build/cell_scheduler_revb1/design.json"

# In scan_capture, scan_clk and scan_ref_clk are the tester's one clock on the
# clk and ref_clk pins, apart by no more than the pin skew that the capture
# constraints carry.
related_clocks = [["scan_clk", "scan_ref_clk"]]

# The fixed layout, and revision B1's RTL synthesized as revision B's is, as
# the resynthesized RTL after a change of function
[files]
synth = "build/cell_scheduler_revb1/synth/synth.v"
def = "build/cell_scheduler_revb1/final/final.def"
gds = "build/cell_scheduler_revb1/final/final.gds"

# The layout was made with the flow's copy of the SRAM LEF, which adds a gate
# area to every input pin so that the router protects the nets into it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cell_scheduler_revb/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The kit update raises met1 to met3 capacitance by 10% in each corner's rules
[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit_update/rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit_update/rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit_update/rules/rules.openrcx.sky130A.min.calibre"

# A metal-only fix on revision B's routed layout: the same cells in the same
# places, fill included, the same ports, pin shapes, pin order and outline,
# and met4, via3, via4 and met5 as revision B has them
[frozen]
start = "build/cell_scheduler_revb/final/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "via4", "met5"]

[[mode]]
name = "func"
sdc = ["flow/cell_scheduler.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/cell_scheduler_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["flow/cell_scheduler_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/cell_scheduler_mbist.sdc"]

# In capture the ref_clk pin takes the scan clock as a clock of its own, which
# carries the skew that the chip's top may leave between the two pins.
[[timing.clock]]
name = "scan_ref_clk"
modes = ["scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# Scan ports have no budget in the specification; the tester is given a fifth
# of the 40 ns scan period on each side, scan_en included.
[[timing.port]]
name = "scan_out*"
modes = ["func", "scan_shift", "scan_capture", "mbist"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.macro_pin]]
name = ["u_lane*.u_*_ram.u_macro/addr0", "u_lane*.u_*_ram.u_macro/addr1", "u_lane*.u_*_ram.u_macro/wmask0"]
reason = "the SRAM's Liberty allows 0.04 ns of slew on its address and mask pins, which no cell of the kit can drive; they are held to the SDC's limit"

[[crossing]]
scheme = "synchroniser"
from = ["u_rtc.ref_toggle"]
to = ["u_rtc.u_toggle_sync.meta"]
modes = ["func", "mbist"]
reason = "the reference toggle enters the core through the two-flop synchronizer u_rtc.u_toggle_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by u_core_reset on clk"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_ref_reset.stage"]
modes = ["func"]
reason = "reference reset, asserted asynchronously and released by u_ref_reset on ref_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["scan_shift"]
reason = "test_mode hands both raw resets past their synchronizers to every register, and the tester holds them high while it shifts"

[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["scan_capture"]
reason = "test_mode hands both raw resets past their synchronizers to every register, and the tester holds them high through the capture cycle as through shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["mbist"]
reason = "test_mode hands both raw resets past their synchronizers to every register, and the memory self-test holds them high from before test_mode rises to its end"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch between the reference head and the core part of a scan chain"

# Power is taken over the workload's saturated window, which the run prints
[power]
workload = "test=workload,revision=b1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Planted faults
# The first five are revision B's, each planted in the copy's revision B1
# netlist: an SCD pin on a chain, which the flush must fail; a lane clock
# gate's enable stuck open, which a capture pattern must fail because the
# gate's registers take new data where they should hold; a test point
# register's data input stuck at 0, which a capture pattern must fail, since
# it observes the SRAM's tapped nets; a data input of a sequencer register,
# in the memory self-test's logic; and a macro input pin stuck at 0 behind
# its collar, which the stuck-at patterns cannot see and the tester's MBIST
# program must fail. The last undoes the fix in the routed layout, with lane
# 0's second XOFF register taken off the OR and its input put back on the
# group's tie net, which the bench's XOFF cases must fail on the final
# netlist.
[[fault]]
name = "chain_scan_input_stuck"
build = "python3 atpg/plant_fault.py --netlist build/cell_scheduler_revb1/final/final.v --fault 'u_lane[2].u_tree.level1_data[8][19]$_DFFE_PP_/SCD 0' --output build/cell_scheduler_revb1/final/final.v"
command = "python3 atpg/apply_patterns.py --netlist build/cell_scheduler_revb1/final/final.v --patterns build/cell_scheduler_revb1/atpg/patterns.txt --build-dir build/fault_patterns_revb1/chain --flush-only --jobs 1 --threads 2"
says = "apply_patterns: FAIL"
needs = ["build/cell_scheduler_revb1/final/final.v", "build/cell_scheduler_revb1/atpg/patterns.txt"]

[[fault]]
name = "clock_gate_enable_stuck"
build = "python3 atpg/plant_fault.py --netlist build/cell_scheduler_revb1/final/final.v --fault 'u_lane[0].u_clock_gate.u_cell/GATE 1' --output build/cell_scheduler_revb1/final/final.v"
command = "python3 atpg/apply_patterns.py --netlist build/cell_scheduler_revb1/final/final.v --patterns build/cell_scheduler_revb1/atpg/patterns.txt --build-dir build/fault_patterns_revb1/capture --patterns-only --jobs 6 --threads 2"
says = "apply_patterns: FAIL"
needs = ["build/cell_scheduler_revb1/final/final.v", "build/cell_scheduler_revb1/atpg/patterns.txt"]

[[fault]]
name = "test_point_input_stuck"
build = "python3 atpg/plant_fault.py --netlist build/cell_scheduler_revb1/final/final.v --fault 'u_lane[1].u_state_ram.u_test_points.observe[3]$_DFF_P_/D 0' --output build/cell_scheduler_revb1/final/final.v"
command = "python3 atpg/apply_patterns.py --netlist build/cell_scheduler_revb1/final/final.v --patterns build/cell_scheduler_revb1/atpg/patterns.txt --build-dir build/fault_patterns_revb1/test_point --patterns-only --jobs 6 --threads 2"
says = "apply_patterns: FAIL"
needs = ["build/cell_scheduler_revb1/final/final.v", "build/cell_scheduler_revb1/atpg/patterns.txt"]

[[fault]]
name = "sequencer_input_stuck"
build = "python3 atpg/plant_fault.py --netlist build/cell_scheduler_revb1/final/final.v --fault 'u_lane[1].u_mbist_sequencer.word_count[3]$_DFFE_PP0P_/D 0' --output build/cell_scheduler_revb1/final/final.v"
command = "python3 atpg/apply_patterns.py --netlist build/cell_scheduler_revb1/final/final.v --patterns build/cell_scheduler_revb1/atpg/patterns.txt --build-dir build/fault_patterns_revb1/sequencer --patterns-only --jobs 6 --threads 2"
says = "apply_patterns: FAIL"
needs = ["build/cell_scheduler_revb1/final/final.v", "build/cell_scheduler_revb1/atpg/patterns.txt"]

[[fault]]
name = "macro_input_stuck"
build = "python3 atpg/plant_fault.py --netlist build/cell_scheduler_revb1/final/final.v --fault 'u_lane[1].u_state_ram.u_macro/addr0[3] 0' --output build/cell_scheduler_revb1/final/final.v"
command = "python3 atpg/mbist_program.py apply --netlist build/cell_scheduler_revb1/final/final.v --program build/cell_scheduler_revb1/atpg/mbist_program.txt --build-dir build/fault_revb1_program --threads 2"
says = "mbist_program: FAIL"
needs = ["build/cell_scheduler_revb1/final/final.v", "build/cell_scheduler_revb1/atpg/mbist_program.txt"]

[[fault]]
name = "xoff_filter_undone"
build = "python3 scripts/move_pin.py --def build/cell_scheduler_revb1/final/final.def --instance spare_015_nor0 --pin B --net spare_015_lo --output build/cell_scheduler_revb1/final/final.def"
fails = "gatesim"
