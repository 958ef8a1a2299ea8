# ==============================================================================
# eco.tcl  Incremental repair on the routed wires
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# ------------------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------------------

set route_spef [file rootname $stage_in].spef
foreach corner $corners {
  read_spef -corner $corner $route_spef
}
report_clock_slack $report_dir/eco_before_clock_slack.rpt
puts [read [set file [open $report_dir/eco_before_clock_slack.rpt]]][close $file]

# ------------------------------------------------------------------------------
# Net pins before the repair
# ------------------------------------------------------------------------------

# A net whose pins change cell, place or orientation is routed again
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# The tree's stages grew the clock drivers on the placement estimate alone.
# Where the settings give clock_repeater_slew (ps), every clock net with a
# load pin over it on the routed wires takes a repeater of
# clock_repeater_cell halfway between its driver and the centre of its
# loads, which then drives all of them.
if {[info exists clock_repeater_slew]} {
  set slow_nets {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_repeater_slew} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
      error "no net found for clock pin [get_full_name $pin]"
    }
    if {$net ni $slow_nets} {
      lappend slow_nets $net
    }
  }
  set repeater_count 0
  foreach net $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      error "clock net [$net getName] has no driver or no load"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set load_x [expr {$load_x + $x / double([llength $loads])}]
      set load_y [expr {$load_y + $y / double([llength $loads])}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_repeater_cell] \
                    clkbuf_repeater_$repeater_count]
    set repeated [odb::dbNet_create $block clknet_repeater_$repeater_count]
    $repeated setSigType CLOCK
    $repeated setNonDefaultRule [$net getNonDefaultRule]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeated
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $repeater setLocation [expr {round(($driver_x + $load_x) / 2)}] [expr {round(($driver_y + $load_y) / 2)}]
    $repeater setPlacementStatus PLACED
    puts [format "ECO: clock repeater %s on %s, %d loads" [$repeater getName] [$net getName] [llength $loads]]
    incr repeater_count
  }
}

# The nets of ports under case analysis are constant, and the timer checks
# no slew on them. Where the settings list such ports in repair_case_ports,
# their case is lifted for the design repair, so that their trees meet the
# slew limit as well.
if {[info exists repair_case_ports]} {
  foreach port $repair_case_ports {
    unset_case_analysis [get_ports $port]
  }
}
repair_design {*}[design_repair_options]
if {[info exists repair_case_ports]} {
  foreach port $repair_case_ports {
    set_case_analysis 0 [get_ports $port]
  }
}
repair_timing -setup {*}[setup_repair_options]
report_hold_classes $report_dir/eco_hold_classes_before.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells

# Spare flops stayed open to the chains, the clock tree and hold repair, and
# are kept from change from here on like the other spare cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Cells that the repair kept as they were stay where they are, so that only
# new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------

set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets touched"

global_route -end_incremental

detailed_route \
  -output_drc           $report_dir/eco_drc.rpt \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer    [lindex $route_layers 1] \
  -verbose 1

report_route_faults $report_dir/eco_drc.rpt $report_dir/eco_faults.rpt

save_stage

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
  read_spef -corner $corner $stage_out.spef
}
check_constraints
report_clock_slack $report_dir/eco_clock_slack.rpt
puts [read [set file [open $report_dir/eco_clock_slack.rpt]]][close $file]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/eco_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/eco_hold_ff_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                        > $report_dir/eco_limits.rpt
report_design_area
report_hold_classes $report_dir/eco_hold_classes.rpt
