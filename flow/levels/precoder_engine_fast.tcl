# ==============================================================================
# precoder_engine_fast.tcl  Settings of the engine's faster speed grade
# ==============================================================================

# The faster grade is a new layout of the function of release 1.4 at
# 1228.8 MHz. It drops into the engine's slot, so it keeps the die, core,
# bank rows, pins and grid of release 1.0 and the spare plan of the second
# revision, and its views carry a macro name of their own, because its
# timing views differ from the engine's.
source [file join [file dirname [info script]] precoder_engine_rev2.tcl]

# The views of release 1.0, whose footprint and pins the grade takes, are
# read back beside the grade's, which carry a name of their own
set view_name          precoder_engine_fast
set footprint_level    precoder_engine

# The functional mode is timed at the grade's clocks
set func_sdc           constraints/precoder_engine_fast_func.sdc

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Repair stops once setup is met, so the first two trials ended 14.6 and
# 2.0 ps above the clock, as the placement fell (run 020). The grade aims
# for 20 ps at placement, behind the tree and on the routed wires.
set setup_margin       20

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The tree's root on core_clk stood in the middle of the die, 83 um from the
# pin, in the first trials, and its wire gave 10.3 fF on top of the root's
# 2.3 fF at SS (run 020), so the root is fixed at the pin as well, with its
# own master, which gives 2.48 fF against release 1.0's 2.96 fF. The cell
# behind ctrl_clk takes the second revision's RVT buffer.
set clock_cells_at_pins   {core_clk ctrl_clk}
set clock_pin_cell_ports  {ctrl_clk}

# On the netlist of release 1.8 the root drove the tree's three branches,
# and after it moved to the pin ctrl_clk arrived 35.3 ps after core_clk at
# SS on the routed wires, over the 30 ps that the clock check allows (run
# 032). A trunk at the root's place takes the branches, and the root goes
# to its pin before the trees are balanced, as in the third revision. On
# the netlist of release 1.9 the root drove one load and took no trunk
# (run 034).
set clock_trunk_ports     {core_clk}
set clock_trunk_cell      BUFx16f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare grid and group content are the second revision's. The control
# units' regions are derived again for this layout, from the final
# placement of the grade's first trial (run 020) by scripts/unit_boxes.py,
# which gives release 1.0's regions within 1 um from its own final
# placement. The register file takes the box of all its cells.
#                          x0     y0     x1     y1
set spare_control_regions {
  register_file         {  1.0   79.0   15.0  103.0 }
  report_parser         {  1.0   62.0   43.0   84.0 }
  table_loader          { 52.0   89.0   85.0  162.0 }
  output_stage          {148.0   70.0  161.0  108.0 }
}
