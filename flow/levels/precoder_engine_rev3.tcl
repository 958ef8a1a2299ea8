# ==============================================================================
# precoder_engine_rev3.tcl  Settings of the engine's third revision
# ==============================================================================

# The third revision is a new layout of the function of release 1.4 with a
# clock gate in front of each bank macro. It drops into the place of release
# 1.0 under the released macro name, so it keeps the second revision's die,
# core, bank rows, pins, grid, density and spare plan, and is held to
# release 1.0's clock figures.
source [file join [file dirname [info script]] precoder_engine_rev2.tcl]

set view_name          precoder_engine
set released_level     precoder_engine

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each macro's gate stands at its clock pin in its LVT flavour, fed from a
# BUFx12f at the driver of the net four buffer levels above the register
# leaf nearest to the macro, and the bank's pin registers take their clock
# one BUFx8 later, as on the 128-word bank derivative (run 024), so that the
# macro leads its pin registers at FF.
set bank_clock_lead          4
set bank_gate_cell           ICGx8DC_ASAP7_75t_L
set bank_gate_buffer_cell    BUFx12f_ASAP7_75t_L
set bank_gate_buffer_at_feed 1
set bank_register_delay_cell BUFx8_ASAP7_75t_L

# The own clock check holds every clock tree pin, each macro clock pin and
# the output of its gate included, to the specification's clock-pin slew in
# every mode and corner
set clock_slew_limit   60
