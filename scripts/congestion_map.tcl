# ==============================================================================
# congestion_map.tcl  Routing guides and gcell grid of a saved stage
# ==============================================================================

set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}

# A stage saved before global routing is routed as the flow's stage routes
# it in its first attempt. Its overflow is accepted, because the map is meant
# to show it.
if {$guided} {
  set routing "saved guides"
} else {
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
  set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
  global_route \
    -congestion_iterations  $route_rounds \
    -congestion_report_file $stage_out.router.rpt \
    -allow_congestion \
    -verbose
  set routing "routed again"
}

write_guides $stage_out.guide

# ------------------------------------------------------------------------------
# Layers, gcells and macros
# ------------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the stage has no gcell grid after global routing"
}
set die [$block getDieArea]

set route_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" &&
      [$layer getRoutingLevel] >= [[$tech findLayer [lindex $route_layers 0]] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[$tech findLayer [lindex $route_layers 1]] getRoutingLevel]} {
    lappend route_names [$layer getName]
  }
}

set out [open $stage_out.grid w]
puts $out "stage      [file tail $stage_in]"
puts $out "routing    $routing"
puts $out "dbu        $dbu"
puts $out "die        [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "adjustment $route_adjustment"
puts $out "layers     [join $route_layers -]"
puts $out "gcell_x    [$grid getGridX]"
puts $out "gcell_y    [$grid getGridY]"

# Track patterns as origin, count and step, across the preferred direction
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  set direction [string tolower [$layer getDirection]]
  set axis [expr {$direction eq "horizontal" ? "Y" : "X"}]
  set patterns {}
  for {set index 0} {$index < [$track_grid getNumGridPatterns$axis]} {incr index} {
    lappend patterns [join [$track_grid getGridPattern$axis $index] " "]
  }
  puts $out [format "layer      %-4s %-10s %5d %5d %5d %s" [$layer getName] $direction \
               [$layer getPitch] [$layer getWidth] [$layer getSpacing] [join $patterns ,]]
}

# Shapes of the power grid on the routing layers, vias as their metal
# shapes, which block tracks like the macros do
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getName] ni $route_names} continue
        puts $out [format "power      %s %d %d %d %d" [$layer getName] \
                     [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Each macro with the box of its signal pins, which tells the side that
# faces its pin channel
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pins [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
  }
  if {![llength $pins]} {
    error "macro [$inst getName] has no signal pins"
  }
  set pin_box [list [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $pins { set x0 }]] \
                    [tcl::mathfunc::min {*}[lmap {x0 y0 x1 y1} $pins { set y0 }]] \
                    [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $pins { set x1 }]] \
                    [tcl::mathfunc::max {*}[lmap {x0 y0 x1 y1} $pins { set y1 }]]]
  puts $out [format "macro      %s %s %d %d %d %d %s" [$inst getName] [[$inst getMaster] getName] \
               [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $pin_box " "]]
}
close $out

puts "congestion map: $routing, $stage_out.guide, $stage_out.grid"
