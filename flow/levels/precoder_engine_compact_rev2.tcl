# ==============================================================================
# precoder_engine_compact_rev2.tcl  Settings of the derivative's second revision
# ==============================================================================

# The revision drops into the place of release 1.1, so it keeps that level's
# die, core, bank rows, pins, grid and density, and its views carry the
# released macro name
source [file join [file dirname [info script]] precoder_engine_compact.tcl]

set view_name          precoder_engine_compact
set released_level     precoder_engine_compact

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die is fixed, so the first placement holds the logic of release 1.2
# and the spare groups in the core of release 1.1, which placed at 64.6%.
set utilization_band   {0.645 0.665}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spare_pitch        25.0

# Control units in the final placement of release 1.1 (run 010), the box of
# the 5th to 95th percentile of each unit's cells in um, rounded outward. The
# register file takes the box of all its cells, because its groups alone
# carry ctrl_clk flops.
#                          x0     y0     x1     y1
set spare_control_regions {
  register_file         {  1.0   33.0   13.0   55.0 }
  report_parser         {  2.0   55.0   49.0   80.0 }
  table_loader          { 43.0   69.0   75.0  139.0 }
  output_stage          {120.0  104.0  139.0  131.0 }
}

set spare_ctrl_region  register_file

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The cell behind ctrl_clk stands at the pin, so that the port's wire stays
# as short as the release's. Its RVT flavour has a 0.014 fF smaller input
# than the LVT delay buffer, which keeps the pin load below the release's
# where the stub's coupling differs by a few aF (run 014).
#
# On the netlist of release 1.9 the tree builder put the core_clk root 75 um
# from its pin, and the port's wire loaded the pin with 11.70 fF at SS
# against the release's 10.84. Fixed at the pin, the root drove that wire
# itself and the insertion at FF rose 11.3 ps over the release's, past the
# 10 ps allowed. Halfway, the pin load is 7.03 fF and the insertion within
# 4.0 ps of the release's at every corner (run 034).
set clock_cells_at_pins  {core_clk ctrl_clk}
set clock_pin_cell_ports {ctrl_clk}
set clock_pin_cell       BUFx4_ASAP7_75t_R
set clock_pin_cell_share {core_clk 0.5}

# ------------------------------------------------------------------------------
# Released clock figures
# ------------------------------------------------------------------------------

# The SoC balances its tree against release 1.1 (run 010). Mean insertion
# delay in ps of the functional mode, as the own clock check measured it on
# the final layout, and clock pin load in fF, as the Liberty views give it
# (the input pin that the port drives plus the wire of its net).
set released_clock_insertion {
  core_clk              { SS 211.12   TT 153.50   FF 122.19 }
  ctrl_clk              { SS 224.15   TT 165.68   FF 131.44 }
}
set released_clock_load {
  core_clk              { SS 10.8368  FF 11.2939 }
  ctrl_clk              { SS 0.7477   FF 0.8251 }
}
