# Module synthesis

set out_dir $::env(SYNTH_DIR)
set variant $::env(MODULE_VARIANT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the block's libraries and rules
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# Read the module with the variant's parameters
set parameters {}
foreach assignment $::env(MODULE_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(MODULE_TOP) {*}$parameters {*}$::env(MODULE_RTL)

# Write an output that carries an input as an assignment. The parameter
# SRAM's collar passes web0 through, which the layout leaves unconnected, so
# a buffer there would have an open input.
set_port_buffer -none

# Keep every register under its own name and polarity, as in the block
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize

# Report and write the netlist
report_results > $out_dir/results_$variant.rpt
report_cell_usage > $out_dir/cells_$variant.rpt
write_register_record -flat $out_dir/registers_$variant.tsv
write_netlist -flat $out_dir/$variant.v
