# ==============================================================================
# drop_m7_straps.tcl  Layout copy with VDD's M7 straps cut
# ==============================================================================

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set net   [$block findNet VDD]

proc layers {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# Straps and vias on M7
set shapes {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {"M7" in [layers $box]} {
      lappend shapes $box
    }
  }
}

# The westmost strap stays with its vias, so that the rail stays connected
set kept ""
foreach box $shapes {
  if {![$box isVia] && ($kept eq "" || [$box xMin] < [$kept xMin])} {
    set kept $box
  }
}
if {$kept eq ""} {
  error "VDD has no M7 strap"
}
set west [$kept xMin]
set east [$kept xMax]

set cut 0
foreach box $shapes {
  if {[$box xMin] >= $west && [$box xMax] <= $east} continue
  if {![$box isVia]} {
    incr cut
  }
  odb::dbSBox_destroy $box
}
if {!$cut} {
  error "no M7 strap of VDD was cut"
}
puts "VDD: $cut M7 straps cut, one kept at x [ord::dbu_to_microns $west] um"

write_db $::env(FLOW_OUT).odb
