# ==============================================================================
# hold_classes.tcl  Hold paths and hold buffers of a stage by class
# ==============================================================================

if {$::env(HOLD_TREE)} {
  set ::clock_tree_built 1
}
source flow/setup.tcl

# Routed stages are timed on their extracted wires, earlier ones on the
# placement estimate
if {$::env(HOLD_TREE)} {
  set_propagated_clock [all_clocks]
}
set spef [file rootname $stage_in].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

report_hold_classes $stage_out.rpt
