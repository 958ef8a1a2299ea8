# ==============================================================================
# precoder_engine_fast.tcl  Settings of the engine's faster speed grade
# ==============================================================================

# The faster grade is a new layout of the function of release 1.4 at
# 1228.8 MHz. It drops into the engine's slot, so it keeps the die, core,
# bank rows, pins and grid of release 1.0 and the spare plan of the second
# revision, and its views carry a macro name of their own, because its
# timing views differ from the engine's.
source [file join [file dirname [info script]] precoder_engine_rev2.tcl]

set view_name          precoder_engine_fast
set released_level     precoder_engine

# The functional mode is timed at the grade's clocks
set func_sdc           constraints/precoder_engine_fast_func.sdc
