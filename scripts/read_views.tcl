# ==============================================================================
# read_views.tcl  Read-back of the block's abstract and timing views
# ==============================================================================

source flow/config.tcl

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set part      $::env(VIEWS_PART)
set corner    [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set run       [expr {$part eq "timing" ? "lib_$corner" : "lef"}]

set faults 0

proc fault {check text} {
  global faults
  puts "VIEWS FAIL $check $text"
  incr faults
}

proc note {check text} {
  puts "VIEWS $check $text"
}

proc finish {} {
  global run faults
  puts "VIEWS $run done, $faults faults"
  exit [expr {$faults > 0}]
}

proc need_file {check file} {
  if {![file isfile $file]} {
    fault $check "no file $file"
    finish
  }
}

file mkdir $work_dir

# ==============================================================================
# Abstract
# ==============================================================================

proc read_abstract {} {
  global views_dir work_dir view_name plan_die_row tech_lef platform_dir

  set block_lef $views_dir/$view_name.lef
  need_file lef_read $tech_lef
  need_file lef_read $block_lef

  # Die outline of the level from the outline table of the RTL freeze
  # section of the Precoder Engine Specification. A missing row is a fault,
  # and the other checks of the abstract still run.
  set plan_file doc/plan.rst
  need_file lef_size $plan_file
  set in [open $plan_file]
  set plan [read $in]
  close $in
  set row [string map {" " {\s+}} $plan_die_row]
  if {[regexp -line "^$row\\s+(\[0-9.\]+) x (\[0-9.\]+)\\s" $plan -> plan_width plan_height]} {
    set plan_die "plan die $plan_width x $plan_height um"
  } else {
    fault lef_size "$plan_file has no outline row '$plan_die_row'"
    set plan_die "no plan die"
  }

  # The technology LEF holds no macro
  read_lef $tech_lef
  read_lef $block_lef
  set db   [ord::get_db]
  set tech [ord::get_db_tech]
  set macros {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      lappend macros [$master getName]
    }
  }
  if {[llength $macros] != 1} {
    fault lef_read "$block_lef holds [llength $macros] macros, not one: $macros"
    finish
  }
  set macro [lindex $macros 0]
  set master [$db findMaster $macro]
  note name "lef MACRO $macro"
  if {$macro ne $view_name} {
    fault name "lef MACRO $macro, not $view_name"
  }
  note lef_class [$master getType]
  if {[$master getType] ne "BLOCK"} {
    fault lef_class "$macro is of class [$master getType], not BLOCK"
  }

  # ----------------------------------------------------------------------------
  # Size and origin
  # ----------------------------------------------------------------------------

  set dbu    [$tech getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$master getOrigin] origin_x origin_y
  note lef_size [format "%.3f x %.3f um, origin %.3f %.3f, %s" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] $plan_die]
  if {[info exists plan_width] &&
      ($width != round($plan_width * $dbu) || $height != round($plan_height * $dbu))} {
    fault lef_size [format "%.3f x %.3f um differs from the plan's die of %s x %s um" \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $plan_width $plan_height]
  }
  if {$origin_x != 0 || $origin_y != 0} {
    fault lef_size "origin at $origin_x $origin_y, not 0 0"
  }

  # ----------------------------------------------------------------------------
  # Top with the block placed once
  # ----------------------------------------------------------------------------

  # The block sits at 5.76 um, a multiple of every track pitch from M1 to M9
  # (2.88 um), so its pins meet the top's tracks as they met its own.
  set margin [expr {round(5.76 * $dbu)}]
  set top_file $work_dir/views_top.v
  set out [open $top_file w]
  puts $out "module views_top ();\n  $macro u_block ();\nendmodule"
  close $out
  read_verilog $top_file
  link_design views_top
  set block [ord::get_db_block]
  $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  source $platform_dir/openRoad/make_tracks.tcl
  set inst [$block findInst u_block]
  $inst setOrigin $margin $margin
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  note lef_top [format "die %.3f x %.3f um, block at %.3f %.3f" \
    [expr {($width + 2 * $margin) / double($dbu)}] [expr {($height + 2 * $margin) / double($dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]

  # ----------------------------------------------------------------------------
  # Pin edges, layers and tracks
  # ----------------------------------------------------------------------------

  # Edge of each port group
  set edge_ports {
    west  {s_axis_rpt_* s_axil_* irq ctrl_clk ctrl_rst_n}
    north {s_axis_tbl_*}
    east  {m_axis_wgt_*}
    south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
  }
  set signal_layers {M4 M5 M6 M7}
  set supply_layers {M9}

  # Track coordinates of the top, made by the platform's track script
  foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      fault lef_tracks "the platform's track script makes no tracks on $name"
      continue
    }
    set direction($name) [$layer getDirection]
    set coordinates [expr {$direction($name) eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks($name) [dict create]
    foreach coordinate $coordinates {
      dict set tracks($name) $coordinate 1
    }
    set pitch  [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
    set offset [expr {([lindex $coordinates 0] - ($direction($name) eq "HORIZONTAL" ? $y0 : $x0)) % $pitch}]
    set tech_pitch($name)  [$layer getPitch]
    set tech_offset($name) [$layer getOffset]
    note lef_tracks [format "%s %s, top tracks pitch %.3f offset %.3f from the block origin, tech LEF pitch %.3f offset %.3f" \
      $name [string tolower $direction($name)] [expr {$pitch / double($dbu)}] [expr {$offset / double($dbu)}] \
      [expr {$tech_pitch($name) / double($dbu)}] [expr {$tech_offset($name) / double($dbu)}]]
  }

  set pin_file $work_dir/lef_pins.txt
  set out [open $pin_file w]
  puts $out [format "size %d %d %d" $width $height $dbu]
  set signals 0
  set supplies {}
  set on_tech_track 0
  foreach edge {west north east south} {
    set count($edge) 0
  }
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} {
          fault lef_layer "$name has a shape without a routing layer"
          continue
        }
        lappend shapes [list [$layer getName] \
          [expr {[$shape xMin] + $x0}] [expr {[$shape yMin] + $y0}] \
          [expr {[$shape xMax] + $x0}] [expr {[$shape yMax] + $y0}]]
        puts $out [format "pin %s %s %s %s %d %d %d %d" $name [$mterm getIoType] $type [$layer getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {![llength $shapes]} {
      fault lef_pin "$name has no shape"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer sx0 sy0 sx1 sy1
      if {$sx0 < $x0 || $sy0 < $y0 || $sx1 > $x1 || $sy1 > $y1} {
        fault lef_outline "$name reaches outside the outline on $layer"
      }
    }

    # Supplies
    if {$type in {POWER GROUND}} {
      lappend supplies "$name ($type, [llength $shapes] shapes)"
      foreach shape $shapes {
        if {[lindex $shape 0] ni $supply_layers} {
          fault lef_layer "supply pin $name has a shape on [lindex $shape 0], not on $supply_layers"
          break
        }
      }
      continue
    }

    # Signals
    incr signals
    set edge ""
    foreach {side patterns} $edge_ports {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
          break
        }
      }
      if {$edge ne ""} break
    }
    if {$edge eq ""} {
      fault lef_edge "$name belongs to no edge of the pin plan"
      continue
    }
    incr count($edge)
    foreach shape $shapes {
      lassign $shape layer sx0 sy0 sx1 sy1
      set on_edge [dict get [dict create west [expr {$sx0 == $x0}] east [expr {$sx1 == $x1}] \
                                       south [expr {$sy0 == $y0}] north [expr {$sy1 == $y1}]] $edge]
      if {!$on_edge} {
        fault lef_edge [format "%s on %s at %.3f %.3f %.3f %.3f um does not touch the %s edge" $name $layer \
          [expr {($sx0 - $x0) / double($dbu)}] [expr {($sy0 - $y0) / double($dbu)}] \
          [expr {($sx1 - $x0) / double($dbu)}] [expr {($sy1 - $y0) / double($dbu)}] $edge]
      }
      if {$layer ni $signal_layers} {
        fault lef_layer "$name is on $layer, not on $signal_layers"
        continue
      }

      # A pin on the west or east edge is reached by a horizontal wire, one on
      # the north or south edge by a vertical wire
      set wanted [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {$direction($layer) ne $wanted} {
        fault lef_layer "$name on the $edge edge is on $layer, which runs [string tolower $direction($layer)]"
      }

      # Centres are compared at twice their value to stay in whole units
      if {$direction($layer) eq "HORIZONTAL"} {
        set double_centre [expr {$sy0 + $sy1}]
        set local [expr {$double_centre - 2 * $y0}]
      } else {
        set double_centre [expr {$sx0 + $sx1}]
        set local [expr {$double_centre - 2 * $x0}]
      }
      if {$double_centre % 2 || ![dict exists $tracks($layer) [expr {$double_centre / 2}]]} {
        fault lef_tracks [format "%s on %s is centred at %.4f um, off the top's tracks" $name $layer \
          [expr {$local / 2.0 / $dbu}]]
      }
      if {($local - 2 * $tech_offset($layer)) % (2 * $tech_pitch($layer)) == 0} {
        incr on_tech_track
      }
    }
  }
  close $out

  note lef_pins "$signals signal pins: west $count(west), north $count(north), east $count(east), south $count(south)"
  note lef_supplies [join $supplies ", "]
  note lef_tracks "$on_tech_track signal pin shapes lie on the tech LEF's own pitch and offset, which the flow's tracks replace"
  foreach type {POWER GROUND} {
    if {![llength [lsearch -all -inline $supplies "* ($type,*"]]} {
      fault lef_supplies "no pin of use [string tolower $type]"
    }
  }

  # ----------------------------------------------------------------------------
  # Obstructions
  # ----------------------------------------------------------------------------

  set obstructed {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructed [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set whole {}
  set partial {}
  dict for {layer rects} $obstructed {
    set covered [covered_area $rects $width $height]
    if {$covered == double($width) * $height} {
      lappend whole $layer
    } else {
      lappend partial [format "%s %.1f%%" $layer [expr {100.0 * $covered / (double($width) * $height)}]]
    }
  }
  note lef_obstructions "whole outline on [join $whole { }]"
  if {[llength $partial]} {
    note lef_obstructions "part of the outline on [join $partial {, }]"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $whole} {
      fault lef_obstructions "$layer is not obstructed over the whole outline"
    }
  }
  foreach layer $supply_layers {
    if {$layer in $whole} {
      note lef_obstructions "the supply pins on $layer lie inside the $layer obstruction"
    }
  }
}

# Area of the union of rectangles within the outline, on the grid of their
# own edges
proc covered_area {rects width height} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    lappend xs [expr {max(0, min($width, $rx0))}] [expr {max(0, min($width, $rx1))}]
    lappend ys [expr {max(0, min($height, $ry0))}] [expr {max(0, min($height, $ry1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $xa && $rx1 >= $xb && $ry0 <= $ya && $ry1 >= $yb} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# ==============================================================================
# Timing view of one corner
# ==============================================================================

proc read_timing {} {
  global views_dir work_dir view_name corner

  if {$corner ni {SS FF}} {
    fault lib_$corner "no corner SS or FF given ('$corner')"
    finish
  }
  set check lib_$corner
  set lib_file $views_dir/${view_name}_$corner.lib
  need_file $check $lib_file
  read_liberty $lib_file

  set cells [get_lib_cells -quiet */*]
  if {[llength $cells] != 1} {
    fault $check "$lib_file holds [llength $cells] cells, not one"
    finish
  }
  set cell    [get_name $cells]
  set library [get_name [get_property $cells library]]
  note name "$check cell $cell, library $library"
  if {$cell ne $view_name} {
    fault name "$check cell $cell, not $view_name"
  }
  if {$library ne "${view_name}_$corner"} {
    fault name "$check library $library, not ${view_name}_$corner"
  }

  # ----------------------------------------------------------------------------
  # One-instance top
  # ----------------------------------------------------------------------------

  # Each bus is declared in the bit order of the view. The pin list keeps
  # each pin's kind, direction and bus range for the comparison with a
  # released view.
  set declarations {}
  set connections  {}
  set ports        {}
  set pin_list     {}
  foreach port [get_lib_pins */$cell/*] {
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
    set name      [get_name $port]
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set indices {}
      set iterator [$port member_iterator]
      while {[$iterator has_next]} {
        set member [$iterator next]
        regexp {\[([0-9]+)\]$} [get_name $member] -> index
        lappend indices $index
        lappend ports [list [get_name $member] $direction]
      }
      $iterator finish
      lappend declarations "  $direction \[[lindex $indices 0]:[lindex $indices end]\] $name"
      lappend pin_list "bus $name $direction [lindex $indices 0] [lindex $indices end] [llength $indices]"
    } else {
      lappend declarations "  $direction $name"
      lappend ports [list $name $direction]
      lappend pin_list "pin $name $direction"
    }
    lappend connections "    .$name\($name\)"
  }
  set out [open $work_dir/lib_pins_$corner.txt w]
  puts $out [join $pin_list "\n"]
  close $out
  set top_file $work_dir/views_top_$corner.v
  set out [open $top_file w]
  puts $out "module views_top (\n[join $declarations ",\n"]\n);\n  $cell u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $out
  read_verilog $top_file
  link_design views_top

  # Arcs are read at one input slew and one load, the load that the view's
  # own constraints put on every output
  set clocks [lmap port [get_lib_pins */$cell/*] {
    if {[get_property $port is_clock]} { get_name $port } else continue
  }]
  foreach clock $clocks {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  set_input_transition 20 [all_inputs]
  set_load 5 [all_outputs]

  # ----------------------------------------------------------------------------
  # Arcs of each port
  # ----------------------------------------------------------------------------

  set figure_file $work_dir/arcs_$corner.txt
  set out [open $figure_file w]
  set arcs 0
  foreach edge [lindex [get_timing_edges -of_objects [get_cells u_block]] 0] {
    set from [get_name [$edge from_pin]]
    set to   [get_name [$edge to_pin]]
    set role [string map {" " _} [$edge role]]
    foreach arc [$edge timing_arcs] {
      set value [lindex [$edge arc_delay_strings $arc 0 3] end]
      puts $out "$role $from $to [$arc from_edge_name] [$arc to_edge_name] $value"
      incr arcs
      lappend roles($to) $role
      lappend roles($from) from_$role
    }
  }
  close $out

  set timed  0
  set clock_ports {}
  set untimed {}
  foreach port $ports {
    lassign $port name direction
    set found [expr {[info exists roles($name)] ? $roles($name) : {}}]
    if {$name in $clocks} {
      lappend clock_ports $name
    } elseif {$direction eq "output" && "Reg_Clk_to_Q" in $found} {
      incr timed
    } elseif {$direction eq "input" && "setup" in $found && "hold" in $found} {
      incr timed
    } else {
      lappend untimed $name
    }
  }
  note $check "[llength $ports] ports, $arcs arcs: $timed ports timed, clocks [join $clock_ports { }]"
  set out [open $work_dir/untimed_$corner.txt w]
  puts $out [join $untimed "\n"]
  close $out
  note $check "[llength $untimed] ports without an arc or check: [join $untimed { }]"
}

# ==============================================================================
# Session
# ==============================================================================

switch -- $part {
  abstract { read_abstract }
  timing   { read_timing }
  default  { fault views_part "no part '$part', abstract or timing" }
}
finish
