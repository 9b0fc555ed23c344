# Clock-pin slews of a layout

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Walk the clock nets from both ports
# The walk passes through every buffer, inverter, delay cell and clock gate,
# as the clock report's does, and keeps each net's parent for the path.
set passing {__(clkbuf|clkinv|clkinvlp|bufinv|bufbuf|buf|inv|clkdlybuf\w+|dlygate\w+|s?dlclkp)_\d+$}
set parent {}
set pending {}
foreach port {clk ref_clk} {
  set net [[$block findBTerm $port] getNet]
  dict set parent [$net getName] ""
  lappend pending $net
}
set nets {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp $passing [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $parent [$next getName]]} {
        dict set parent [$next getName] [$net getName]
        lappend pending $next
      }
    }
  }
}
puts "clock_slews: [llength $nets] clock nets"

# Note the register and macro clock pins
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

proc slews {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [list [expr {1e12 * [$vertex slew rise max]}] [expr {1e12 * [$vertex slew fall max]}]]
}

# Write every pin of every clock net
set corner [sta::cmd_corner]
set out [open $::env(OUT_FILE) w]
puts $out [join {pin kind master net driver driver_master rise_ps fall_ps wire_ff total_ff loads parent_net} \t]
set pins 0
foreach net $nets {
  set net_name [$net getName]
  set sta_net [get_nets $net_name]
  set wire [expr {1e15 * [$sta_net wire_capacitance $corner max]}]
  set total [expr {1e15 * [$sta_net capacitance $corner max]}]
  set driver ""
  set driver_master ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set driver_master [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    set driver [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    set driver_master port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set name [get_full_name $pin]
    if {[$iterm isOutputSignal]} {
      set kind driver
    } elseif {[dict exists $registers $name]} {
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    } elseif {[regexp {__diode_\d+$} $master]} {
      set kind diode
    } elseif {[regexp $passing $master]} {
      set kind [expr {[regexp {dlclkp} $master] ? "gate" : "buffer"}]
    } else {
      set kind other
    }
    lassign [slews $pin] rise fall
    puts $out [join [list $name $kind $master $net_name $driver $driver_master [format %.2f $rise] [format %.2f $fall] \
      [format %.2f $wire] [format %.2f $total] $loads [dict get $parent $net_name]] \t]
    incr pins
  }
}
close $out
puts "clock_slews: $pins pins written to $::env(OUT_FILE)"
