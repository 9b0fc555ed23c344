# Cell scheduler constraints, mode scan_capture

source /opt/signoff/sdc.tcl

# Scan clocks
# The tester drives the same 25 MHz clock on both clock ports in capture as in
# shift. The chip's top may leave up to 0.5 ns between the clk and ref_clk
# pins in test mode, either way round, so the ref_clk pin gets a clock of its
# own with the same edges and that spread as source latency. Sign-off takes a
# source latency only on a clock, and on scan_clk it would reach every port
# path too, since a budget's reference pin earns no reconvergence credit.
create_clock -name scan_clk -period 40 [get_ports clk]
create_clock -name scan_ref_clk -period 40 [get_ports ref_clk]
set_clock_latency -source -early -0.5 [get_clocks scan_ref_clk]
set_clock_latency -source -late 0.5 [get_clocks scan_ref_clk]

# Margins
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode hands the raw resets past both reset synchronizers and opens
# scan_out. scan_en is left free, so that its fall into capture and its rise
# back into shift are timed at every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival scan_clk]

# Scan enable
set_input_delay {*}$outside -max 8.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Scan chains
# scan_en is free, so the shift paths are timed here as well.
set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports
# The tester applies and strobes them with the chains' budget.
set data_inputs [get_ports {evt_valid evt_data* sts_ready xoff*}]
set data_outputs [get_ports {evt_ready sts_valid sts_data* grant_valid* grant_flow*}]
set_input_delay {*}$outside -max 8.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 8.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Resets
# The tester holds rst_n and ref_rst_n high through shift and capture. In
# test_mode they reach every register unsynchronized, so bound their spread to
# the same core period as in func and take them off hold.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM's only view is typical and comes from the compiler's model, so its
# delays take the kit cells' spread from typical to ss_100C_1v60 (late) and to
# ff_n40C_1v95 (early), and its setup checks the slow corner's, as the
# specification derives under SRAM timing. Hold checks keep the view's own
# values.
set_timing_derate -early -cell_delay 0.60 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 2.00 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_check 2.25 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew limit
# The SRAM's address and mask pins are held to the cells' own limit, as in
# the other modes.
set_max_transition 1.5 [current_design]
