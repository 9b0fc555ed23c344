# Slew and load of the test points' nets

source [file join [file dirname [info script]] .. eco cells.tcl]

# Read every corner
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC)
set_dont_use [read_cell_list $::env(DONT_USE)]

# Free the nets of the new cells alone
# The new nets have no extracted parasitics, so they are estimated from the
# placement. Every other net and every cell of the start are held, so that
# the estimates of routed nets change nothing and no existing cell is resized
# or moved. Placing the new buffers shifts neighbouring cells unless they are
# locked.
set new_cells {}
set file [open $::env(CHANGES_FILE)]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 1] eq "added"} {
    dict set new_cells [lindex $line 0] 1
  }
}
close $file
set free {}
dict for {name _} $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "buffer: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set free [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set held_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
puts "buffer: [dict size $free] nets of [dict size $new_cells] new cells free, [llength $held] nets and [llength $held_cells] cells held"
estimate_parasitics -placement

# Buffer and size the new nets
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts [format "buffer: before: slew %d  cap %d  fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup on the new nets too, where a stage asks for it: the repair
# after this one reads the start's parasitics, which do not cover them
if {[info exists ::env(NEW_SETUP_MARGIN)]} {
  puts [format "buffer: setup before %.3f ns" [sta::worst_slack -max]]
  repair_timing -setup -setup_margin $::env(NEW_SETUP_MARGIN) -skip_pin_swap -skip_remap -skip_gate_cloning \
    -skip_cell_moves -skip_placing_again
  puts [format "buffer: setup after %.3f ns" [sta::worst_slack -max]]
}
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Legalize what the repair added or resized
set changed {}
set file [open $::env(CHANGES_FILE) a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    puts $file [list $name added $master_name]
  } elseif {[dict get $before $name] ne $master_name} {
    dict set changed $name 1
    puts $file [list $name resized [dict get $before $name] $master_name]
  }
}
close $file
legalize_changed $block $changed
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
puts [format "buffer: after: slew %d  cap %d  fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
puts "buffer: [dict size $changed] cells added or resized"
write_db $::env(OUT_DB)
