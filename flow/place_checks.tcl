# Placement checks

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)

# Read the committed constraints, so that names which match nothing show here
puts "Reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)

set report [open $::env(REPORT_FILE) w]
set block [ord::get_db_block]

# Unconstrained endpoints
puts "Checking endpoints"
check_setup -verbose -unconstrained_endpoints > $::env(REPORT_FILE).setup
set setup [open $::env(REPORT_FILE).setup]
set unconstrained 0
set listing 0
while {[gets $setup line] >= 0} {
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $line -> verb count]} {
    set unconstrained $count
    set listing 1
  } elseif {$listing && [string match "  *" $line]} {
    puts $report "unconstrained [string trim $line]"
  } else {
    set listing 0
  }
}
close $setup
puts $report "count unconstrained_endpoints $unconstrained"

# Macros
puts "Checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set faults {}
  if {![$inst isPlaced]} {
    lappend faults unplaced
  } elseif {![$inst isFixed]} {
    lappend faults "not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "turned [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    incr illegal
    puts $report "illegal_macro $name: [join $faults {, }]"
  }
}
puts $report "count macros [llength $macros]"
puts $report "count illegal_macros $illegal"

# Names
# A net named like an instance makes the netlist and parasitics that sign-off
# writes ambiguous, so such nets are counted.
puts "Checking names"
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    incr clashes
    if {$clashes <= 20} {
      puts $report "name_clash [$net getName]"
    }
  }
}
puts $report "count name_clashes $clashes"

# Supply pins
puts "Checking supply pins"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 20} {
        puts $report "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "count unconnected_supply_pins $unconnected"

# Supply grid
set broken 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  puts "Checking the grid of [$net getName]"
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    incr broken
    puts $report "broken_supply [$net getName]: $message"
  }
}
puts $report "count broken_supply_nets $broken"

close $report
puts "Wrote $::env(REPORT_FILE)"
