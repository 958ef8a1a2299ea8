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
# Spare cells
# ------------------------------------------------------------------------------

# The spare grid and group content are the second revision's. The control
# units' regions are derived again for this layout, from the final
# placement of the revision's second trial (run 027) by scripts/unit_boxes.py.
# The register file takes the box of all its cells.
#                          x0     y0     x1     y1
set spare_control_regions {
  register_file         {  1.0   78.0   13.0  104.0 }
  report_parser         {  2.0   66.0   48.0   87.0 }
  table_loader          { 61.0   96.0   84.0  162.0 }
  output_stage          {148.0   70.0  161.0  108.0 }
}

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

# Fed four levels up, all eight gates hung on the net under the tree's
# root in the centre of the die, and each gate's clock input, at the end of
# 60 to 80 um of wire from its buffer there, reached 69 ps of slew at SS on
# the routed wires (run 027, trial 3). The buffer placed halfway moved that
# wire onto the feed net, whose loads then reached 86 to 107 ps. A BUFx12f
# repeater halfway between the buffer and the gate splits the wire in two.
set bank_gate_repeater_cell  BUFx12f_ASAP7_75t_L

# The tree left 43 clock pins over 60 ps at SS on the routed wires in trial
# 3, the worst at the leaf buffers behind the normalizer's input gate
# (70.6 ps), on the upper nets of the core_clk tree and at the output
# stage's gates. The driver of every clock net with a load pin over 50 ps on
# the placement estimate takes the next larger cell of its kind, which left
# the routed tree at 58.5 ps at SS (run 027, trial 7).
set clock_tree_slew_target   50

# The tree builder placed the core_clk root 7 um from its pin, and the
# port's wire loaded the pin with 3.08 fF at SS and 3.53 fF at FF, above
# release 1.0's 2.96 and 3.42 fF (run 027, trial 1). The cells behind both
# clock ports are fixed at their pins, core_clk's with its own master and
# ctrl_clk's as in the second revision.
set clock_cells_at_pins  {core_clk ctrl_clk}
set clock_pin_cell_ports {ctrl_clk}

# On the netlist of release 1.8 the tree's root drove its branches and the
# bank feeds itself, and at the pin its net ran across the die: 138.7 ps of
# slew at SS at the far branch and a core_clk insertion at FF 11.2 ps over
# release 1.0's (run 032). A trunk at the root's place takes those loads, as
# the tree of release 1.7 had one. The step acts only where the root drives
# more than one load, and on the netlist of release 1.9 it drove one, so no
# trunk was added (run 034).
set clock_trunk_ports    {core_clk}
set clock_trunk_cell     BUFx16f_ASAP7_75t_L

# With the trunk the routed core_clk arrived 17 to 27 ps earlier than the
# placement estimate that balances the two trees, and ctrl_clk arrived up
# to 34.3 ps after it at SS, so the balance holds ctrl_clk 15 ps early on
# the estimate (run 032)
set clock_balance_margin 15

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The global route left 7 tracks of overflow on 7 gcell edges beside the
# crossbar in the middle band at the released density of 0.60, and 3 to 4
# with 12% to 20% more track capacity; at 0.59 it leaves none (run 032)
set place_density        0.59

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------

# At 0.59 the test_mode tree reached 382 ps of slew at the clock gates'
# test inputs in the normalizer in sign-off's extraction at SS, against
# 320 ps, where the flow's timer, with the port under case analysis, saw
# none (run 032)
set repair_case_ports    {test_mode scan_en}

# The own clock check holds every clock tree pin, each macro clock pin and
# the output of its gate included, to the specification's clock-pin slew in
# every mode and corner
set clock_slew_limit   60
