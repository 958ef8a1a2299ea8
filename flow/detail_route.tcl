# ==============================================================================
# detail_route.tcl  Detailed routing on the global routes
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer    [lindex $route_layers 1] \
  -verbose 1

# Violations and wiring faults are counted here and judged at sign-off
report_route_faults $report_dir/route_drc.rpt $report_dir/route_faults.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops the
# router's patches
save_stage

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out.spef
foreach corner $corners {
  read_spef -corner $corner $stage_out.spef
}
check_constraints
report_clock_slack $report_dir/route_clock_slack.rpt
puts [read [set file [open $report_dir/route_clock_slack.rpt]]][close $file]
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
                                        > $report_dir/route_setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $report_dir/route_hold_ff_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                        > $report_dir/route_limits.rpt
report_design_area
