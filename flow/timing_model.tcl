# Timing view of one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Read the constraints behind the built tree, so that clocks are propagated
# and the port budgets count from the real arrival. SIGNOFF_MODE makes them
# hold the test controls as sign-off does; a view without it would keep the
# test-only paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
  puts "Error: timing_model: SIGNOFF_MODE is not set, so the test controls would be left free"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "timing_model: mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(LIBERTY_FILE)
puts "write_timing_model: wrote $::env(LIBERTY_FILE)"
