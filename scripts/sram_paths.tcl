# SRAM pin slacks

# Read the layout and its parasitics
source [file join [file dirname [info script]] read_layout.tcl]

# List the drivers without parasitics. The report escapes the brackets of
# instance names, which get_full_name does not, so they are dropped here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach line [split $unannotated "\n"] {
  dict set bare [string map {\\ ""} [string trim $line]] 1
}

# Read the constraints as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set macros [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
set macro_cell [get_lib_cells */$::env(SRAM)]
puts "sram_paths: [llength $macros] macros"
if {$::env(CHECK) eq "setup"} {
  set side max
} else {
  set side min
}

# Sort the macro pins into constant, unloaded and timed
set pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set direction [get_property $pin direction]
    set name [get_full_name $pin]
    if {[regexp {/(clk\d|vccd1|vssd1)$} $name]} {
      continue
    }
    set nets [get_nets -quiet -of_objects $pin]
    set state timed
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set state constant
    } elseif {$direction eq "output"
              && (![llength $nets] || ![llength [get_pins -quiet -of_objects $nets -filter "direction == input"]])} {
      set state unloaded
    }
    if {$state eq "timed"} {
      foreach driver [get_pins -quiet -of_objects $nets -filter "direction == output"] {
        if {[dict exists $bare [get_full_name $driver]]} {
          puts "sram_paths: no parasitics on the net of $name"
        }
      }
    }
    lappend pins [list $pin $name $direction $state]
  }
}

# Time each assumption in turn. Each pass sets all four derates on the
# macro, so that none carries over from the pass before.
foreach {assumption late_delay early_delay late_check early_check} $::env(ASSUMPTIONS) {
  set_timing_derate -late -cell_delay $late_delay $macro_cell
  set_timing_derate -early -cell_delay $early_delay $macro_cell
  set_timing_derate -late -cell_check $late_check $macro_cell
  set_timing_derate -early -cell_check $early_check $macro_cell
  puts "sram_paths: assumption $assumption $::env(CHECK) delays $late_delay/$early_delay\
    checks $late_check/$early_check"
  report_worst_slack -$side -digits 3

  set worst {}
  foreach entry $pins {
    lassign $entry pin name direction state
    set slack [get_property $pin slack_$side]
    puts "sram_paths: pin $assumption $name $direction $state $slack"
    if {$state eq "timed" && $slack ne "INF" && ([llength $worst] == 0 || $slack < [lindex $worst 1])} {
      set worst [list $pin $slack]
    }
  }

  # Report the worst path through the macros
  if {[llength $worst]} {
    set pin [lindex $worst 0]
    puts "sram_paths: worst path $assumption [get_full_name $pin]"
    if {[get_property $pin direction] eq "output"} {
      report_checks -path_delay $side -through $pin -format full_clock_expanded -digits 3
    } else {
      report_checks -path_delay $side -to $pin -format full_clock_expanded -digits 3
    }
  }
  puts "sram_paths: end of assumption $assumption"
}
