# ==============================================================================
# views_abstract.tcl  Abstract, netlist and constraints of the block
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

write_abstract_lef -bloat_occupied_layers $stage_out.lef
write_verilog $stage_out.v

# The constraints as the block was closed, with the tree's reference pins
write_sdc $stage_out.sdc
