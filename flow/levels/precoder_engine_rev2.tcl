# ==============================================================================
# precoder_engine_rev2.tcl  Settings of the engine's second revision
# ==============================================================================

# The revision drops into the place of release 1.0, so it keeps that level's
# die, core, bank rows, pins, grid and density, and its views carry the
# released macro name
source [file join [file dirname [info script]] precoder_engine.tcl]

set view_name          precoder_engine
set released_level     precoder_engine

# Release 1.0's density, which the base level no longer takes
set place_density      0.60

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die is fixed, so the first placement holds the logic of release 1.2
# and the spare groups in the core of release 1.0. Release 1.0 placed at
# 47.90%, and the 1.2 logic and the spares add nearly a point.
set utilization_band   {0.48 0.495}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Grid pitch of about 25 um, rounded so that whole grid cells span the core
set spare_pitch        25.0

# Control units in the final placement of release 1.0 (run 008), the box of
# the 5th to 95th percentile of each unit's cells in um, rounded outward.
# Their groups stand on a second grid at half the pitch. The register file
# takes the box of all its cells, because its groups alone carry ctrl_clk
# flops.
#                          x0     y0     x1     y1
set spare_control_regions {
  register_file         {  1.0   79.0   14.0  112.0 }
  report_parser         {  2.0   76.0   53.0   99.0 }
  table_loader          { 33.0  107.0   85.0  162.0 }
  output_stage          {148.0   75.0  162.0  112.0 }
}

# Groups in the register file take ctrl_clk flops
set spare_ctrl_region  register_file

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The cell behind ctrl_clk stands at the pin, so that the port's wire stays
# as short as the release's. Its RVT flavour has a 0.014 fF smaller input
# than the LVT delay buffer, which keeps the pin load below the release's
# where the stub's coupling differs by a few aF (run 014).
set clock_cells_at_pins {ctrl_clk}
set clock_pin_cell      BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Released clock figures
# ------------------------------------------------------------------------------

# The SoC balances its tree against release 1.0 (run 008). Mean insertion
# delay in ps of the functional mode, as the own clock check measured it on
# the final layout, and clock pin load in fF, as the Liberty views give it
# (the input pin that the port drives plus the wire of its net).
set released_clock_insertion {
  core_clk              { SS 221.65   TT 164.79   FF 133.54 }
  ctrl_clk              { SS 227.39   TT 168.28   FF 133.36 }
}
set released_clock_load {
  core_clk              { SS 2.9599   FF 3.4169 }
  ctrl_clk              { SS 0.6467   FF 0.7241 }
}
