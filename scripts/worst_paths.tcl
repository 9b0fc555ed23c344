# Worst paths of one mode at one corner

source [file join [file dirname [info script]] read_layout.tcl]

# Read the constraints with the tree marked as built, as sign-off does, so
# that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Report the worst endpoints of every path group, worst first
foreach {check side} {setup max hold min} {
  puts "worst_paths: $check paths"
  report_checks -path_delay $side -group_path_count $::env(PATHS) -endpoint_path_count 1 -sort_by_slack \
    -format full -fields {input_pin} -digits 4
  puts "worst_paths: end of $check paths"
}
