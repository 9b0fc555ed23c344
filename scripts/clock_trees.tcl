# Clock trees of the final layout

# Insertion and skew of each tree, as the flow reports them
source [file join [file dirname [info script]] ../flow/clock_report.tcl]

set block [ord::get_db_block]
set passing {__(clkbuf|clkinv|clkinvlp|bufinv|bufbuf|buf|inv|clkdlybuf\w+|dlygate\w+|s?dlclkp)_\d+$}

# Register, latch and macro clock pins in the design
# A spare flop's clock is tied low and joins no tree, unless a fix uses the
# flop (USED_SPARES) and takes its clock from a leaf.
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
  foreach name $::env(USED_SPARES) {
    dict set used_spares $name 1
  }
  puts "clock_trees: [dict size $used_spares] spares in use, their flops counted as registers"
}
set clock_pins 0
set spare_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {__(s|se|e)?df[a-z]+_\d+$} $master] && [string match spare_* $name]
      && ![dict exists $used_spares $name]} {
    incr spare_pins
  } elseif {[regexp {__(s|se|e)?df[a-z]+_\d+$} $master]} {
    incr clock_pins
  } elseif {[regexp {__dl(x|r)[a-z]+_\d+$} $master]} {
    incr clock_pins
  } elseif {[regexp {^sky130_sram_} $master]} {
    incr clock_pins 2
  }
}
puts "clock_trees: $clock_pins register and macro clock pins"
puts "clock_trees: $spare_pins spare flop clock pins left out"

# Every pin of the clock network, from the clock ports through buffers,
# inverters and clock gates
set network {}
set drivers {}
set nets {}
foreach port {clk ref_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [regexp {__diode_\d+$} $master]} {
      continue
    }
    lappend network "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp $passing $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pin "[$inst getName]/[[$output getMTerm] getName]"
          lappend network $pin
          lappend drivers $pin
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "clock_trees: [llength $network] pins on the clock network"

# Parasitics on every net that a clock cell drives
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare {}
foreach line [split $unannotated "\n"] {
  dict set bare [string trim $line] 1
}
set missing 0
foreach pin $drivers {
  if {[dict exists $bare $pin]} {
    puts "clock_trees: no parasitics on the net driven by $pin"
    incr missing
  }
}
puts "clock_trees: $missing clock nets without parasitics"

# Slew at every pin of the network, against the clock path limit if any
set worst 0.0
set worst_pin ""
set over 0
foreach name $network {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    puts "clock_trees: no slew at $name"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $slew > $::env(CLOCK_SLEW_LIMIT)} {
    incr over
    if {$over <= 10} {
      puts [format "clock_trees: slew %.3f ns at %s, over %s" $slew $name $::env(CLOCK_SLEW_LIMIT)]
    }
  }
}
puts [format "clock_trees: worst clock slew %.3f ns at %s" $worst $worst_pin]
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  puts "clock_trees: $over pins over the clock slew limit of $::env(CLOCK_SLEW_LIMIT) ns"
}
