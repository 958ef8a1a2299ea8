# ==============================================================================
# final.tcl  Filler cells and the final database
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

filler_placement $fill_cells
check_placement

save_stage
write_verilog $stage_out.v
