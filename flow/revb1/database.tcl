# Revision B1 database from its DEF

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Put the supply terminals after the signal ones, where revision B's database
# has them: the DEF lists them first, and the abstract writes its pins in the
# database's order, which release 1.2's abstract fixes
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "database: ERROR no terminal $name"
    exit 1
  }
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  if {$special} {
    $bterm setSpecial
  }
  set shapes 0
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr shapes
    }
    $bpin setPlacementStatus $status
  }
  puts "database: $name after the signal terminals, [llength $pins] pins, $shapes shapes"
}

write_db $::env(DB_FILE)
