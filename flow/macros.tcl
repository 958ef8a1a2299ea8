# ==============================================================================
# macros.tcl  Placement of the bank SRAMs
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Banks by query
# ------------------------------------------------------------------------------

# A bank wrapper holds one macro, or on the 128-word derivative the macros
# that bank_macros lists from the middle band outward
if {![info exists bank_macros]} {
  set bank_macros {u_ram}
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.(\w+)$} [$inst getName] -> index macro] ||
      [set half [lsearch -exact $bank_macros $macro]] < 0} {
    error "SRAM [$inst getName] is no bank"
  }
  dict set banks $index $half $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
dict for {index halves} $banks {
  if {[dict size $halves] != [llength $bank_macros]} {
    error "bank $index holds [dict size $halves] macros, not [llength $bank_macros]"
  }
}

# ------------------------------------------------------------------------------
# Rows of banks
# ------------------------------------------------------------------------------

# Banks 0 to 3 line the north edge of the core and banks 4 to 7 the south
# edge. Each pair faces across a pin channel: the pins of the left bank turn
# east (MY, or R180 in the south row) and those of the right bank stay west
# (R0, or MX). The south row is flipped so that rd_out faces the middle band
# in both rows. The table-load ingress sits in the gap between the pairs.
# The macros of one bank stand stacked along the pin edge, all turned alike,
# the outermost at the core's edge. A stack leaves bank_stack_gap between
# its macros, because a pin next to the abutting edge would be routed at
# less than the M4 spacing from the other macro's obstruction.

set core        [$block getCoreArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set core_y0     [ord::dbu_to_microns [$core yMin]]
set core_x1     [ord::dbu_to_microns [$core xMax]]
set core_y1     [ord::dbu_to_microns [$core yMax]]

set sram        [[dict get $banks 0 0] getMaster]
set bank_width  [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set stack_gap   [expr {[info exists bank_stack_gap] ? $bank_stack_gap : 0.0}]
set bank_height [expr {[llength $bank_macros] * ($macro_height + $stack_gap) - $stack_gap}]

set pair_width  [expr {2 * $bank_width + $bank_channel}]
set row_width   [expr {2 * $pair_width + $bank_center_gap}]
set row_x0      [expr {($core_x0 + $core_x1 - $row_width) / 2}]
set slot_x      [list $row_x0 \
                      [expr {$row_x0 + $bank_width + $bank_channel}] \
                      [expr {$row_x0 + $pair_width + $bank_center_gap}] \
                      [expr {$row_x0 + $pair_width + $bank_center_gap + $bank_width + $bank_channel}]]

set north_y     [expr {$core_y1 - $macro_height}]
set south_y     $core_y0
set north_turn  {MY R0 MY R0}
set track_pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set south_turn  {R180 MX R180 MX}

if {$row_x0 < $core_x0 || 2 * $bank_height + 2 * $bank_halo >= $core_y1 - $core_y0} {
  error "the core is too small for the banks"
}

dict for {index halves} $banks {
  set slot [expr {$index % 4}]
  if {$index < 4} {
    set y      $north_y
    set step   [expr {-$macro_height - $stack_gap}]
    set orient [lindex $north_turn $slot]
  } else {
    set y      $south_y
    set step   [expr {$macro_height + $stack_gap}]
    set orient [lindex $south_turn $slot]
  }
  # place_macro puts the pins on the M4 tracks and may move a bank out of
  # the core by part of a track, so the north row steps down until it fits.
  # The inner macros of a stack follow one macro height and the gap apart.
  for {set half [expr {[dict size $halves] - 1}]} {$half >= 0} {incr half -1} {
    set inst [dict get $halves $half]
    place_macro -macro_name [$inst getName] -location [list [lindex $slot_x $slot] $y] \
      -orientation $orient
    while {[[$inst getBBox] yMax] > [$core yMax]} {
      set y [expr {$y - $track_pitch}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list [lindex $slot_x $slot] $y] \
        -orientation $orient
    }
    $inst setPlacementStatus FIRM
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] + $step}]
  }
}

# ------------------------------------------------------------------------------
# Legality
# ------------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    puts [format "Macro %-24s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
