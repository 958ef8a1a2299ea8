# ==============================================================================
# spares.tcl  Spare cell groups placed and fixed at the floorplan
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Group content
# ------------------------------------------------------------------------------

# One row of the group's footprint a line, from the bottom. A group is three
# rows high and as wide as its widest row.
set group_rows {
  {flop0 SDFHx1  flop1 SDFHx1}
  {icg ICGx1  xor0 XOR2x1  xor1 XOR2x1  tiehi TIEHIx1  tielo TIELOx1}
  {inv0 INVx1  inv1 INVx1  buf0 BUFx2  buf1 BUFx2  nand0 NAND2x1  nand1 NAND2x1
   nor0 NOR2x1  nor1 NOR2x1  aoi AOI22x1  oai OAI22x1}
}
set spare_flavor L

set site_dbu   [[lindex [$block getRows] 0] getSite]
set site_width [$site_dbu getWidth]
set row_height [$site_dbu getHeight]

set group_width 0
foreach row $group_rows {
  set width 0
  foreach {kind cell} $row {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
    if {$master eq "NULL"} {
      error "no cell ${cell}_ASAP7_75t_$spare_flavor"
    }
    incr width [$master getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Sites taken by taps, end caps and the groups placed so far, by row. The
# rows were cut around the banks and their keep-outs at the floorplan, so
# every site of a row lies outside them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of the row at y between x0 and x1
proc free_spans {y x0 x1} {
  global rows taken
  if {![dict exists $rows $y]} {
    return {}
  }
  set spans {}
  foreach piece [dict get $rows $y] {
    lassign $piece from to
    set from [expr {max($from, $x0)}]
    set to   [expr {min($to, $x1)}]
    if {$from < $to} {
      lappend spans [list $from $to]
    }
  }
  if {[dict exists $taken $y]} {
    foreach used [dict get $taken $y] {
      lassign $used used_from used_to
      set cut {}
      foreach span $spans {
        lassign $span from to
        if {$used_to <= $from || $used_from >= $to} {
          lappend cut $span
          continue
        }
        if {$used_from > $from} {
          lappend cut [list $from $used_from]
        }
        if {$used_to < $to} {
          lappend cut [list $used_to $to]
        }
      }
      set spans $cut
    }
  }
  return $spans
}

# Spans free in every row of a stack
proc common_spans {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to   [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$from < $to} {
        lappend common [list $from $to]
      }
    }
  }
  return $common
}

# ------------------------------------------------------------------------------
# Footprint search
# ------------------------------------------------------------------------------

# The footprint nearest to the point (x, y) whose three rows are free within
# the grid cell (x0 y0 x1 y1), all in dbu; its lower left corner, or empty.
# Groups keep a margin from the die edge, where the port buffers stand
# beside the pins.
proc find_footprint {x y x0 y0 x1 y1} {
  global rows group_rows group_width group_height row_height site_width edge_keepout core
  set x0 [expr {max($x0, [$core xMin] + $edge_keepout)}]
  set y0 [expr {max($y0, [$core yMin] + $edge_keepout)}]
  set x1 [expr {min($x1, [$core xMax] - $edge_keepout)}]
  set y1 [expr {min($y1, [$core yMax] - $edge_keepout)}]
  set best ""
  set best_distance 0
  foreach row_y [lsort -integer [dict keys $rows]] {
    if {$row_y < $y0 || $row_y + $group_height > $y1} continue
    set spans [free_spans $row_y $x0 $x1]
    for {set level 1} {$level < [llength $group_rows]} {incr level} {
      set spans [common_spans $spans [free_spans [expr {$row_y + $level * $row_height}] $x0 $x1]]
    }
    set center_y [expr {$row_y + $group_height / 2}]
    foreach span $spans {
      lassign $span from to
      # Site grid of the row, from the core's edge
      set from [expr {[$core xMin] + int(ceil(($from - [$core xMin]) / double($site_width))) * $site_width}]
      if {$to - $from < $group_width} continue
      set left [expr {$x - $group_width / 2}]
      set left [expr {max($from, min($left, $to - $group_width))}]
      set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
      if {$left < $from} {
        incr left $site_width
      }
      if {$left + $group_width > $to} continue
      set gap [expr {hypot($left + $group_width / 2.0 - $x, $center_y - $y)}]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $left $row_y]
        set best_distance $gap
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------

# The main grid divides the core into whole cells of about the pitch, with a
# group at the centre of each. The control units get a second grid at half
# that pitch. A point that falls on a bank moves to the nearest free rows
# within its own grid cell, so the bank channels and the centre gaps get
# their groups, and a cell without room gets none.
set core          [$block getCoreArea]
set edge_keepout  [ord::microns_to_dbu 2.0]
set columns       [expr {int(ceil([um [$core dx]] / $spare_pitch))}]
set grid_rows     [expr {int(ceil([um [$core dy]] / $spare_pitch))}]
set pitch_x       [expr {double([$core dx]) / $columns}]
set pitch_y       [expr {double([$core dy]) / $grid_rows}]

set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch_x}]
    set y0 [expr {[$core yMin] + $row * $pitch_y}]
    lappend points [list main $x0 $y0 [expr {$x0 + $pitch_x}] [expr {$y0 + $pitch_y}]]
  }
}

set half_x [expr {$pitch_x / 2}]
set half_y [expr {$pitch_y / 2}]
foreach {region box} $spare_control_regions {
  lassign [lmap value $box { ord::microns_to_dbu $value }] rx0 ry0 rx1 ry1
  for {set row 0} {$row < 2 * $grid_rows} {incr row} {
    for {set column 0} {$column < 2 * $columns} {incr column} {
      set x0 [expr {[$core xMin] + $column * $half_x}]
      set y0 [expr {[$core yMin] + $row * $half_y}]
      set x  [expr {$x0 + $half_x / 2}]
      set y  [expr {$y0 + $half_y / 2}]
      if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} continue
      lappend points [list $region $x0 $y0 [expr {$x0 + $half_x}] [expr {$y0 + $half_y}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set scan_enable [$block findNet $scan_enable_port]
set clock_nets  {}
foreach clock {core_clk ctrl_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$net eq "NULL"} {
    error "no net on clock port $clock"
  }
  dict set clock_nets $clock $net
}
lassign [lmap value [dict get $spare_control_regions $spare_ctrl_region] {
  ord::microns_to_dbu $value
}] cx0 cy0 cx1 cy1

set list_file [open $report_dir/spares.rpt w]
puts $list_file [format "%-24s %-20s %9s %9s %-6s %-9s %s" instance cell "x (um)" "y (um)" \
                   orient clock grid]

set index   0
set skipped 0
set cells   0
set area    0.0
foreach point $points {
  lassign $point grid x0 y0 x1 y1
  set x [expr {int(($x0 + $x1) / 2)}]
  set y [expr {int(($y0 + $y1) / 2)}]
  set corner [find_footprint $x $y [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  if {$corner eq ""} {
    puts [format "Spares: no room in the %s cell at %.1f %.1f um" $grid [um $x] [um $y]]
    incr skipped
    continue
  }
  lassign $corner left bottom
  set prefix [format "spare_g%02d" $index]
  set clock  [expr {$left >= $cx0 && $left <= $cx1 && $bottom >= $cy0 && $bottom <= $cy1 ? "ctrl_clk" : "core_clk"}]

  set low  [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]

  set row_y $bottom
  foreach row $group_rows {
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    set cursor $left
    foreach {kind cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavor]
      set inst   [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend taken $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]

      # Tie cells drive the group's constant nets. Every gate input is
      # tied low and every gate output left open.
      if {$kind eq "tiehi"} {
        [$inst findITerm H] connect $high
      } elseif {$kind eq "tielo"} {
        [$inst findITerm L] connect $low
      } elseif {[string match flop* $kind]} {
        set q [odb::dbNet_create $block ${prefix}_${kind}_q]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm D]   connect $low
        [$inst findITerm SE]  connect $scan_enable
        [$inst findITerm SI]  connect $q
        [$inst findITerm QN]  connect $q
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }

      # Flops stay open to the chains, the clock tree and hold repair, and
      # are kept from change after the last hold repair
      if {![string match flop* $kind]} {
        $inst setDoNotTouch 1
      }
      puts $list_file [format "%-24s %-20s %9.3f %9.3f %-6s %-9s %s" [$inst getName] \
                         [$master getName] [um $cursor] [um $row_y] $orient \
                         [expr {[string match flop* $kind] ? $clock : "-"}] $grid]
      incr cursor [$master getWidth]
      incr cells
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    incr row_y $row_height
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
close $list_file

puts [format "Spares: %d groups of %d cells, %.1f um2, on a %d by %d grid of %.2f x %.2f um; %d grid cells without room" \
        $index [expr {$cells / max($index, 1)}] $area $columns $grid_rows [expr {$pitch_x / [$block getDbUnitsPerMicron]}] [expr {$pitch_y / [$block getDbUnitsPerMicron]}] $skipped]
if {!$index} {
  error "no spare group placed"
}

save_stage
