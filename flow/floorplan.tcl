# ==============================================================================
# floorplan.tcl  Outline, rows, tracks, banks and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core is sized for 48% utilization at the first placement with scan
# flops:
#
#   core area = (cell area + 5,618 um2 of SRAM) / 0.48
#
# Before that placement exists, the cell area is the netlist's with every
# flop counted at the area of its SDFH twin. The width and height follow from
# the aspect ratio (height over width), rounded up to whole sites and rows.

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set core_area   [expr {($cell_area + $sram_area) / $target_utilization}]
set width       [expr {sqrt($core_area / $aspect_ratio)}]
set width       [expr {ceil($width / $site_width) * $site_width}]
set height      [expr {ceil($core_area / $width / $row_height) * $row_height}]

puts [format "Floorplan: cell area %.1f um2, derived core %.3f x %.3f um" \
        $cell_area $width $height]

# The frozen outline wins once it is set, and the derived one is printed
# beside it to show how far the netlist has moved
if {[llength $core_size]} {
  lassign $core_size width height
  puts [format "Floorplan: frozen core %.3f x %.3f um" $width $height]
}

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $width}] [expr {$core_margin + $height}]] \
  -site $site_name

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

source $flow_dir/macros.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut around the banks with the keep-out, then taps and end caps
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $bank_halo \
  -halo_width_y   $bank_halo

# Short row pieces beside the banks can be left without a tap
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows have no tap"
}

check_macros
save_stage
