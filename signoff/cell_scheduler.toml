include = "signoff/cell_scheduler.limits.toml"
design = "design.json"

# In scan_capture, scan_clk and scan_ref_clk are the tester's one clock on the
# clk and ref_clk pins, apart by no more than the pin skew that the capture
# constraints carry.
related_clocks = [["scan_clk", "scan_ref_clk"]]

[files]
synth = "build/cell_scheduler/synth/synth.v"
def = "build/cell_scheduler/final/final.def"
gds = "build/cell_scheduler/final/final.gds"

# The layout was made with the flow's copy of the SRAM LEF, which adds a gate
# area to every input pin so that the router protects the nets into it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cell_scheduler/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["flow/cell_scheduler.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/cell_scheduler_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["flow/cell_scheduler_scan_capture.sdc"]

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
modes = ["func", "scan_shift", "scan_capture"]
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
modes = ["func"]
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
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
