# Static IR drop of the power grid

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Cells at the default activity, and each SRAM at its budgeted power
set sram_power [expr {$::env(SRAM_MW) / 1000.0}]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr srams
  }
}
puts "ir_report: $srams SRAMs at $::env(SRAM_MW) mW each"
report_power

# Feed each net over its met5 straps, where the block's supply pins lie
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS
}
