# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL" || $scan_enable eq ""} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin
set swapped [dict create]
set missing [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> prefix cell]} {
    continue
  }
  set twin [$db findMaster "${prefix}s$cell"]
  if {$twin eq "NULL" || $twin eq ""} {
    dict incr missing $master
    continue
  }
  # Rebuild the instance, since the twin has more pins than a swap allows
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  # Revision B holds the registers that only the chains read until here
  if {[info exists ::env(KEEP_REGISTERS)] && [string match $::env(KEEP_REGISTERS) $name]} {
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr swapped $master

  # Hold SCD on the flop's own output until the chains are stitched
  set output [$inst findITerm Q]
  if {$output eq "NULL" || $output eq ""} {
    set output [$inst findITerm Q_N]
  }
  set net [$output getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    $output connect $net
  }
  [$inst findITerm SCD] connect $net
  [$inst findITerm SCE] connect $scan_enable
}

dict for {master count} $swapped {
  puts [format "scan_replace: %6d %s" $count $master]
}
if {[dict size $missing]} {
  error "scan_replace: no scan twin for [dict keys $missing]"
}
