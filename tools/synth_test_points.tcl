# SRAM test points synthesis

set out_dir $::env(SYNTH_DIR)
set width $::env(TEST_POINT_WIDTH)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the block's libraries and rules
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use -quiet $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# Read the module at one width
read_rtl -top sram_test_points -parameter WIDTH=$width $::env(TEST_POINT_RTL)

# Keep every register under its own name and polarity, as in the block
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize

# Report and write the netlist
report_results > $out_dir/results_$width.rpt
report_cell_usage > $out_dir/cells_$width.rpt
write_register_record -flat $out_dir/registers_$width.tsv
write_netlist -flat $out_dir/test_points_$width.v
