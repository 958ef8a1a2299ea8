# ==============================================================================
# pins_released.tcl  Block pins copied from the released layout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A revision takes the place of its released macro in the SoC, so every pin
# keeps the released shape, layer and place. The pin placer would take the
# new netlist's connections into account and could move them.

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------

set def_file $::env(FLOW_PINS_DEF)
set in [open $def_file]
set text [read $in]
close $in
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "no PINS section in $def_file"
}

set pins {}
regsub -all {\n\s*- } $section "\x01" section
foreach entry [lrange [split $section "\x01"] 1 end] {
  set entry [string map {"\n" " "} $entry]
  regsub -all {\s+} $entry " " entry
  if {![regexp {^\s*(\S+) \+ NET \S+ .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ PLACED \( (\d+) (\d+) \) N ;\s*$} \
          $entry -> name layer x0 y0 x1 y1 x y]} {
    error "unread pin entry in $def_file: [string range [string trim $entry] 0 80]"
  }
  dict set pins $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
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
puts "Pins: [dict size $pins] pins copied from $def_file"

save_stage
