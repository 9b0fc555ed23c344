# Cell scheduler synthesis

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, SRAM view last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# Read the RTL, at the RTL's own size unless another is asked for
set size {}
if {$::env(FLOWS_PER_LANE) ne ""} {
  set size [list -parameter FLOWS_PER_LANE=$::env(FLOWS_PER_LANE)]
}
read_rtl -top $::env(DESIGN_NAME) {*}$size {*}$::env(RTL_FILES)

# Keep every register of the RTL under its own name and polarity, so that the
# layout can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart when only their sizes are wanted
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
  set_keep_hierarchy -all
}

# Read the constraints, which source the sign-off helper
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build the netlist and the stages that guide the equivalence check
synthesize -stages $out_dir/stages

# Report
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

# Write the netlist
write_netlist -flat $out_dir/synth.v
