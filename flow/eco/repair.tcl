# Timing repair under the updated rules

source [file join [file dirname [info script]] cells.tcl]

# Read every corner, with the frozen layout's updated parasitics
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# Read the mode's constraints
# In func the flow leaves scan_en and test_mode free, so that the shift paths
# get hold repair too. The test modes read theirs as sign-off does.
set mode $::env(ECO_MODE)
if {$mode ne "func"} {
  set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC)
set_dont_use [read_cell_list $::env(DONT_USE)]

proc report_slack {when} {
  foreach corner $::corners {
    puts [format "repair: %-10s %-7s %-12s setup %7.3f ns  hold %7.3f ns" $::mode $when $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "repair: %-10s %-7s slew %d  cap %d  fanout %d" $::mode $when [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}
report_slack before

# Note every instance's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Hold the start's cells where a stage asks
# A functional ECO on a routed database changes only what it adds: the
# repair buffers the start's nets but neither sizes nor moves its cells.
set held_cells {}
if {[info exists ::env(HOLD_START)]} {
  set file [open $::env(HOLD_START)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 6 && [set inst [$block findInst [lindex $line 0]]] ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  close $file
  puts "repair: [llength $held_cells] cells of the start held"
}

# Repair slew and load, then setup, then hold
# Only sizes and buffers may change: no pin swaps, rebuilt logic, copied
# gates or moved cells, since each of those changes frozen instances that the
# ECO has no need to touch.
# A stage may repair setup in more modes than func.
set options {-skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves -skip_placing_again}
if {$mode eq "func"} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if {$mode in [expr {[info exists ::env(SETUP_MODES)] ? $::env(SETUP_MODES) : "func"}]} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$options
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$options

foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Sort out what the repair changed
set changed {}
set added 0
set resized 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict set changed $name "added $master_name"
    incr added
  } elseif {[dict get $before $name] ne $master_name} {
    dict set changed $name "resized [dict get $before $name] $master_name"
    incr resized
  }
}
dict for {name master_name} $before {
  if {[$block findInst $name] eq "NULL"} {
    dict set changed $name "removed $master_name"
    incr removed
  }
}

# Legalize the new and resized cells alone
legalize_changed $block $changed
global_connect
report_slack after

# Recheck the clock trees
foreach corner $corners {
  report_clock_latency -corner $corner -digits 3
  report_clock_skew -corner $corner -digits 3
}

# Write the changes
set file [open $::env(CHANGES_FILE) a]
dict for {name change} $changed {
  puts $file [list $name {*}$change]
}
close $file
puts "repair: $mode: $added cells added, $resized resized, $removed removed"
write_db $::env(OUT_DB)
