# Cell scheduler constraints, mode func

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 12.8 [get_ports clk]

# Reference clock
create_clock -name ref_clk -period 51.44 [get_ports ref_clk]

# Margins
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves them
# free, so that the shift paths between flops get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Event input
set_input_delay {*}$outside -max 5.8 [get_ports {evt_valid evt_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -max 5.8 [get_ports evt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports evt_ready]

# Status output
set_output_delay {*}$outside -max 5.1 [get_ports {sts_valid sts_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_valid sts_data*}]
set_input_delay {*}$outside -max 5.1 [get_ports sts_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sts_ready]

# Grants
set_output_delay {*}$outside -max 6.4 [get_ports {grant_valid* grant_flow*}]
set_output_delay {*}$outside -min 0.0 [get_ports {grant_valid* grant_flow*}]

# Flow control
set_input_delay {*}$outside -max 7.0 [get_ports xoff*]
set_input_delay {*}$outside -min 0.0 [get_ports xoff*]

# Scan ports
# Every chain ends on a core flop, so scan_out counts from clk, with the budget
# that it has in scan_shift.
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# One chain starts on the reference flops, so scan_in has no single clock to
# count from. A bound of one core period stands in for its budget.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports scan_in*]

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times the chains' hold in scan_shift, so scan_in is taken off
  # hold in this mode.
  set_false_path -hold -from [get_ports scan_in*]
} else {
  # In the flow, where scan_en is free too, scan_en and scan_in count from
  # clk, so that the first flop of each chain gets hold repair.
  set_input_delay {*}$outside 0.0 [get_ports {scan_en scan_in*}]

  # Sign-off holds scan_en constant in both modes, so here it only needs the
  # same bound as scan_in, and no hold check.
  set_max_delay 12.8 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]

  # The reference flops share no clock with scan_in here, so the chain that
  # starts on them is taken off hold.
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks ref_clk]
}

# Resets
# rst_n and ref_rst_n are asserted asynchronously and released through a
# reset_sync in their own domain. Bound the raw reset's spread to one core
# period and take it off hold, since it has no clock of its own.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# Reference toggle
# The toggle is the only signal from ref_clk to clk, and enters a two-flop
# synchronizer. Bound it to half a core period, which keeps the latency of now
# at two to three core cycles, and take it off hold. In the flow the same
# bound covers the lock-up latch at the head of the reference chain.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM's only view is typical and comes from the compiler's model, so its
# delays take the kit cells' spread from typical to ss_100C_1v60 (late) and to
# ff_n40C_1v95 (early), and its setup checks the slow corner's, as the
# specification derives under SRAM timing. One file serves every corner, so
# each is timed with both. Hold checks keep the view's own values, since a
# factor would ease a negative hold time above 1 and any other below 1.
set_timing_derate -early -cell_delay 0.60 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 2.00 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_check 2.25 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew limit
# The SRAM's Liberty limits its address and mask pins to a 0.04 ns slew, which
# no cell can drive. The flow reads a copy of that view without it, where the
# macro's default of 0.5 ns holds them, and sign-off holds them to this limit,
# which is the cells' own.
set_max_transition 1.5 [current_design]
