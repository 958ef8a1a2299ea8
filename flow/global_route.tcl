# ==============================================================================
# global_route.tcl  Global routing with its overflow and congestion
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The router's extra rounds end once every edge above the reserve of
# route_adjustment still has free tracks, and can leave one to four such
# edges. The route is then drawn again with another net order, seeded by
# the attempt's number, and the stage fails where overflow is left after
# route_redraws of them. The router writes its congestion report only where
# edges overflow, and copies the markers of an earlier route into it, so
# each attempt removes both first.
set congestion_report $report_dir/global_route_congestion.rpt
for {set attempt 0} {1} {incr attempt} {
  if {$attempt > 0} {
    set_global_routing_random -seed $attempt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
      odb::dbMarkerCategory_destroy $markers
    }
  }
  file delete $congestion_report
  global_route \
    -congestion_iterations  $route_rounds \
    -congestion_report_file $congestion_report \
    -verbose
  if {![file exists $congestion_report] || [file size $congestion_report] == 0} {
    puts "global route: no overflow after [expr {$attempt + 1}] attempts"
    break
  }
  if {$attempt == $route_redraws} {
    error "global route overflow is left after [expr {$attempt + 1}] attempts, see $congestion_report"
  }
  puts "global route: overflow left, attempt [expr {$attempt + 2}] draws another net order"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
check_constraints
report_clock_slack $report_dir/global_route_clock_slack.rpt
puts [read [set file [open $report_dir/global_route_clock_slack.rpt]]][close $file]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/global_route_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/global_route_hold_ff_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                        > $report_dir/global_route_limits.rpt
report_design_area

save_stage
