# ==============================================================================
# global_place.tcl  First global placement with scan flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_constraints

estimate_parasitics -placement
report_design_area
report_design_area              > $report_dir/global_place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end \
                                > $report_dir/global_place_paths.rpt

save_stage
