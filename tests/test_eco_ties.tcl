# ECO tie check bad inputs

source [file join [file dirname [info script]] .. flow eco cells.tcl]

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Read the cells that the stage placed
set names {}
set file [open $::env(CHANGES_FILE)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] && [$block findInst [lindex $line 0]] ne "NULL"} {
    lappend names [lindex $line 0]
  }
}
close $file
if {![llength $names]} {
  error "test_eco_ties: $::env(CHANGES_FILE) names no placed cell"
}

set failed 0
proc expect {case faults cell tie expected} {
  set found 0
  foreach fault $faults {
    if {($cell eq "" || [string first "$cell " $fault] == 0) && ($tie eq "" || [string first " tie $tie " $fault] > 0)} {
      set found 1
    }
  }
  if {$found == $expected} {
    puts "test_eco_ties: pass  $case"
  } else {
    puts "test_eco_ties: FAIL  $case: [expr {$expected ? {not reported} : {reported}}]"
    foreach fault $faults {
      puts "test_eco_ties:   $fault"
    }
    incr ::failed
  }
}

# Check the stage's own placement
puts "test_eco_ties: [llength $names] cells placed by the stage in $::env(DB_FILE)"
expect "the stage's placement" [tie_neighbours $block $names] "" "" 0

# Take the first tie and the first placed cell
set tie ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::eco(tie_master)} {
    set tie $inst
    break
  }
}
if {$tie eq ""} {
  error "test_eco_ties: no $::eco(tie_master) in $::env(DB_FILE)"
}
set cell [$block findInst [lindex $names 0]]
set name [$cell getName]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tie_box [$tie getBBox]
set width [[$cell getMaster] getWidth]
puts "test_eco_ties: moving $name ([[$cell getMaster] getName]) about tie [$tie getName]"

# Move the cell beside the tie, then a site clear of it and into the next row
$cell setOrient [$tie getOrient]
set cases [list \
  "abutting the tie's right edge" [$tie_box xMax] [$tie_box yMin] 1 \
  "abutting the tie's left edge" [expr {[$tie_box xMin] - $width}] [$tie_box yMin] 1 \
  "one site right of the tie" [expr {[$tie_box xMax] + $site_width}] [$tie_box yMin] 0 \
  "one site left of the tie" [expr {[$tie_box xMin] - $width - $site_width}] [$tie_box yMin] 0 \
  "abutting the tie's corner from the next row" [$tie_box xMax] [expr {[$tie_box yMin] + $row_height}] 0]
foreach {case x y expected} $cases {
  $cell setLocation $x $y
  expect $case [tie_neighbours $block $names] $name [$tie getName] $expected
}

if {$failed} {
  error "test_eco_ties: FAIL ($failed cases)"
}
puts "test_eco_ties: PASS"
