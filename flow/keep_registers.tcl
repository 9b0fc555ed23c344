# Registers kept through dead-logic removal

# The observe registers of the SRAM test points are read by the scan chains
# alone, which are stitched after global placement, so the floorplan's
# removal of dead logic would take them and their XOR trees out. Holding
# them keeps both. The scan flop swap rebuilds each register and drops the
# hold again.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(KEEP_REGISTERS) [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_registers: held $kept registers matching $::env(KEEP_REGISTERS)"
