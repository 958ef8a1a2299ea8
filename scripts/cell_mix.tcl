# ==============================================================================
# cell_mix.tcl  SLVT share and utilization of a layout
# ==============================================================================

source flow/config.tcl

set def_file     $::env(CELL_MIX_DEF)
set stage        $::env(CELL_MIX_STAGE)
set util_checked $::env(CELL_MIX_UTIL_CHECKED)

# Limits in percent, from the layout settings unless given
proc limit {name setting} {
  expr {$::env($name) ne "" ? double($::env($name)) : 100.0 * $setting}
}
set slvt_limit_pct [limit CELL_MIX_SLVT_LIMIT $slvt_limit]
set util_limit_pct [limit CELL_MIX_UTIL_LIMIT [lindex $utilization_band 1]]

if {$def_file eq "" || ![file exists $def_file]} {
  puts "OWN FAIL $stage no layout found ('$def_file'), run make place"
  exit 1
}

read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]

proc um {value} {
  ord::dbu_to_microns $value
}

# ------------------------------------------------------------------------------
# Counts and areas
# ------------------------------------------------------------------------------

# The share counts standard cells with logic, so banks, taps, end caps, fill
# and decaps stay out of it. Utilization counts every instance but fill and
# decaps, against the core.
set cells      0
set slvt_cells 0
set used_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

if {$cells == 0 || $core_area <= 0} {
  puts "OWN FAIL $stage no cells or no core in $def_file"
  exit 1
}

set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
set util_pct [expr {100.0 * $used_area / $core_area}]

# ------------------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------------------

puts [format "OWN %s_cells %d" $stage $cells]
puts [format "OWN %s_slvt_pct %.2f" $stage $slvt_pct]
puts [format "OWN %s_util_pct %.2f" $stage $util_pct]

set faults 0
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "OWN FAIL %s slvt_pct %.2f above %.2f" $stage $slvt_pct $slvt_limit_pct]
  incr faults
}
if {$util_checked && $util_pct > $util_limit_pct} {
  puts [format "OWN FAIL %s util_pct %.2f above %.2f" $stage $util_pct $util_limit_pct]
  incr faults
}
exit [expr {$faults ? 1 : 0}]
