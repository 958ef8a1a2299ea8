# ==============================================================================
# hooks.tcl  laypnr's own options on the layout commands
# ==============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the settings' skew and sink slew are passed to it here.
proc tree_options {} {
  global clock_max_skew clock_sink_slew
  return [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]
}

# Only the ends that miss the margin on the extracted wires are repaired.
# Without -hold_missed_only laypnr also pads every end that meets hold
# narrowly, which on the engine's layout added about 1,100 buffers for 24
# missing ends.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
