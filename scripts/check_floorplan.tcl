# ==============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed layout
# ==============================================================================

source flow/config.tcl
if {$::env(CHECK_CONFIG) ne ""} {
  source $::env(CHECK_CONFIG)
}

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set faults 0

proc result {name ok detail} {
  global faults
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr faults
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (cells %.1f um2, SRAM %.1f um2) of a %.3f x %.3f um core, %s band %.1f%% to %.1f%%" \
     [expr {100 * $utilization}] $cell_area $macro_area [um [$core dx]] [um [$core dy]] \
     $level_name [expr {100 * $low}] [expr {100 * $high}]]

set aspect [expr {double([$core dy]) / [$core dx]}]
result aspect [expr {$aspect >= 0.999 && $aspect <= 1.25}] [format "%.3f, 1.0 to 1.25" $aspect]

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# Each bank holds one macro, or the macros of bank_macros stacked from the
# middle band outward
if {![info exists bank_macros]} {
  set bank_macros {u_ram}
}
set stack [llength $bank_macros]

set banks {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} continue
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.(\w+)$} [$inst getName] -> index macro] &&
      [set half [lsearch -exact $bank_macros $macro]] >= 0} {
    dict set banks $index $half $inst
    incr macro_count
  }
}
set complete [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7} && $macro_count == 8 * $stack}]
result banks $complete "[dict size $banks] banks of $macro_count macros, $stack a bank"

# North row MY R0 MY R0 from west to east along the core's top edge, south
# row R180 MX R180 MX along its bottom edge
set expected {0 MY 1 R0 2 MY 3 R0 4 R180 5 MX 6 R180 7 MX}
set turned {}
dict for {index orient} $expected {
  for {set half 0} {$half < $stack} {incr half} {
    if {![dict exists $banks $index $half] || [[dict get $banks $index $half] getOrient] ne $orient} {
      lappend turned $index
      break
    }
  }
}
result orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? "turned: banks $turned" : "facing pairs MY/R0 and R180/MX"}]

# The outermost macro of a bank lines the core's edge and each inner one
# follows the next at the stack's gap, one stack along the pin edge
set stack_gap [expr {[info exists bank_stack_gap] ? $bank_stack_gap : 0.0}]
set misplaced {}
dict for {index halves} $banks {
  set edge_y [expr {$index < 4 ? [um [$core yMax]] : [um [$core yMin]]}]
  set x0 ""
  for {set half [expr {$stack - 1}]} {$half >= 0} {incr half -1} {
    if {![dict exists $halves $half]} continue
    set box [[dict get $halves $half] getBBox]
    set gap [expr {$half == $stack - 1 ? 0.0 : $stack_gap}]
    if {$index < 4} {
      set edge [expr {$edge_y - [um [$box yMax]] - $gap}]
      set edge_y [um [$box yMin]]
    } else {
      set edge [expr {[um [$box yMin]] - $edge_y - $gap}]
      set edge_y [um [$box yMax]]
    }
    if {$x0 eq ""} {
      set x0 [$box xMin]
    }
    if {$edge < -0.001 || $edge > 0.1 || [$box xMin] != $x0} {
      lappend misplaced $index
      break
    }
  }
}
set order [lmap index {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $index 0]} continue
  [[dict get $banks $index 0] getBBox] xMin
}]
set rows_in_order [expr {[llength $order] == 8 &&
  [lrange $order 0 3] eq [lsort -integer [lrange $order 0 3]] &&
  [lrange $order 4 7] eq [lsort -integer [lrange $order 4 7]]}]
result bank_rows [expr {![llength $misplaced] && $rows_in_order}] \
  [expr {[llength $misplaced] ? "banks $misplaced leave their edge or stack" : "banks 0 to 3 north, 4 to 7 south, west to east"}]

set narrow {}
foreach {left right} {0 1 2 3 4 5 6 7} {
  for {set half 0} {$half < $stack} {incr half} {
    if {![dict exists $banks $left $half] || ![dict exists $banks $right $half]} continue
    set left_box  [[dict get $banks $left $half] getBBox]
    set right_box [[dict get $banks $right $half] getBBox]
    set channel   [expr {[um [$right_box xMin]] - [um [$left_box xMax]]}]
    if {$channel < $bank_channel - 0.1} {
      lappend narrow "$left/$right [format %.2f $channel]"
    }
  }
}
result pin_channels [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? "narrow: $narrow" : "at least $bank_channel um between facing banks"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row may come within the keep-out of a bank, so no cell can be legalized
# there.
set intruders {}
set halo [ord::microns_to_dbu $bank_halo]
foreach inst [concat {*}[lmap halves [dict values $banks] { dict values $halves }]] {
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] - $halo}]
  set y0  [expr {[$box yMin] - $halo}]
  set x1  [expr {[$box xMax] + $halo}]
  set y1  [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      lappend intruders [$row getName]
    }
  }
}
result keep_outs [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] rows inside, first [lindex $intruders 0]" : "no row within $bank_halo um of a bank"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set sides {
  west  {s_axis_rpt_* s_axil_* irq ctrl_clk ctrl_rst_n}
  north {s_axis_tbl_*}
  east  {m_axis_wgt_*}
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [regsub {\[\d+\]$} [$bterm getName] ""]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern [$bterm getName]]} {
        set side $edge
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr count
      set layer [[$box getTechLayer] getName]
      set at ""
      if {[$box xMin] == [$die xMin]} { set at west }
      if {[$box xMax] == [$die xMax]} { set at east }
      if {[$box yMax] == [$die yMax]} { set at north }
      if {[$box yMin] == [$die yMin]} { set at south }
      set layers [expr {$at in {west east} ? $pin_layers_side : $pin_layers_end}]
      if {$at ne $side || $layer ni $layers} {
        lappend wrong "[$bterm getName] $at $layer"
      }
    }
  }
}
result pin_sides [expr {![llength $wrong] && $count}] \
  [expr {[llength $wrong] ? "[llength $wrong] off their edge or layer, first [lindex $wrong 0]" : "$count pins on their edges and layers"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Cells with one input and one output, such as buffers and hold cells, pass a
# chain on. Clock gates pass the clock on at their CLK pin.
proc pass_through {inst} {
  set inputs  0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]}  { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[pass_through $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

# The scan inputs and scan output ports that a net reaches through
# pass-through cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[pass_through $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}

set chain_faults {}
set chained 0
set domains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "no port $scan_in_port\[$index\]"
    continue
  }
  set net    [$port getNet]
  set clocks {}
  set last   ""
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index branches or breaks after [expr {$last eq {} ? {its input} : [$last getName]}]"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "$scan_out_port\[$index\]"} {
      break
    }
    if {![dict exists $scan_flops $next] || [dict get $scan_flops $next]} {
      lappend chain_faults "chain $index reaches [expr {[dict exists $scan_flops $next] ? [$next getName] : $next}] out of turn"
      break
    }
    dict set scan_flops $next 1
    incr length
    set clock [source_port [[$next findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set last $next
    set net  [[$next findITerm QN] getNet]
  }
  incr chained $length
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks {$clocks}"
  }
  if {$last ne "" && [source_port [[$last findITerm D] getNet]] in $async_inputs} {
    lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
  }
  lappend domains "$index:[lindex $clocks 0]:$length"
}
set loose [llength [lmap {inst seen} $scan_flops { if {!$seen} { set inst } else continue }]]
if {$loose} {
  lappend chain_faults "$loose scan flops in no chain"
}
result scan_chains [expr {![llength $chain_faults] && $scan_chains == 8}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$scan_chains chains of $chained flops, $domains"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech   [[ord::get_db] getTech]
set lowest [[$tech findLayer M1] getRoutingLevel]
lassign $route_layers bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
result routing_layers [expr {$top eq "M7" && $bottom_level >= $lowest}] \
  "signals on $bottom to $top, up to M7 so that M8 and M9 carry power only"

if {$faults} {
  error "$faults floorplan or scan targets missed"
}
