# ==============================================================================
# pins_released.tcl  Block pins placed from the released pin table
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Every level keeps the pins of its released die, because each macro takes
# the place of a released one in the SoC. The pin placer would take the
# netlist's connections into account and move them, so the pins are placed
# from the released layout's table, with their shape, layer and place.

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------

set table_file $::env(FLOW_PINS_TABLE)
set in [open $table_file]
set lines [split [read $in] "\n"]
close $in

set pins {}
set die {}
foreach line $lines {
  if {[regexp {^# die (\d+) (\d+) DBU$} $line -> die_x die_y]} {
    set die [list 0 0 $die_x $die_y]
  }
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "unread line in $table_file: $line"
  }
  lassign $line name layer x0 y0 x1 y1
  dict set pins $name [list $layer $x0 $y0 $x1 $y1]
}

set area [$block getDieArea]
if {$die ne [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
  error "the die differs from the released die in $table_file ($die)"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap port $ports { if {[dict exists $pins $port]} continue; set port }]
set extra   [lmap name [dict keys $pins] { if {$name in $ports} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  error "the released pins differ from the ports: missing [llength $missing] ([lrange $missing 0 3]), extra [llength $extra] ([lrange $extra 0 3])"
}

foreach bterm [$block getBTerms] {
  lassign [dict get $pins [$bterm getName]] layer x0 y0 x1 y1
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}
puts "Pins: [dict size $pins] pins placed from $table_file"

save_stage
