# Power of simulated runs

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# One report for each activity file, in the order given
foreach {name scope saif} $::env(ACTIVITY) {
  puts "power: run $name"
  read_saif -scope $scope $saif
  report_activity_annotation
  report_power -digits 5
  puts "power: end of run $name"
}
