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

# The router writes its congestion report only where edges overflow, so the
# report of an earlier run is removed first.
file delete $report_dir/global_route_congestion.rpt
global_route \
  -congestion_iterations  $route_rounds \
  -congestion_report_file $report_dir/global_route_congestion.rpt \
  -verbose

# The router can also end with overflow left and no error, so the stage
# fails where it wrote a congestion report
if {[file exists $report_dir/global_route_congestion.rpt] &&
    [file size $report_dir/global_route_congestion.rpt] > 0} {
  error "global route overflow is left, see $report_dir/global_route_congestion.rpt"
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
