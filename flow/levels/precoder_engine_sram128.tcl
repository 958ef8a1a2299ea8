# ==============================================================================
# precoder_engine_sram128.tcl  Settings of the 128-word bank derivative
# ==============================================================================

# The derivative is a new layout of the function of release 1.4 on sixteen
# 128-word macros, at the engine's clocks. It drops into the engine's slot,
# so it keeps the die, core, pins and grid of release 1.0 and the spare plan
# of the second revision, and its views carry a macro name of their own,
# because its memories, timing views and power differ from the engine's.
source [file join [file dirname [info script]] precoder_engine_rev2.tcl]

set view_name          precoder_engine_sram128
set footprint_level    precoder_engine

set func_sdc           constraints/precoder_engine_sram128_func.sdc

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

set sram_cell          fakeram7_128x64
set sram_lef           $platform_dir/lef/$sram_cell.lef
set sram_lib           $platform_dir/lib/NLDM/$sram_cell.lib
set sram_area          5778.4

# Macros of each bank wrapper, from the middle band outward. The lower
# macro holds tables 0 and 1, which the workload reads, so it takes the
# shorter wire to the center.
set bank_macros        {u_ram_lower u_ram_upper}

# The macros of a pair stand 2.16 um apart. Abutting, the upper macro's
# rd_out[0], 0.048 um from its edge, was routed at less than the M4 spacing
# from the lower macro in eight places. The gap holds no row, since both
# keep-outs cover it, so its M2 and M4 tracks carry the table-load bus and
# the write data across the inner banks, which global routing otherwise
# found only on M6 above the macros and overflowed at their pin edges
# (run 024).
set bank_stack_gap     2.16

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization_band   {0.485 0.510}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare grid and group content are the second revision's. The control
# units' regions are derived again for this layout, from the final
# placement of the derivative's trial (run 024) by scripts/unit_boxes.py.
# The register file takes the box of all its cells.
#                          x0     y0     x1     y1
set spare_control_regions {
  register_file         {  1.0   79.0   14.0  108.0 }
  report_parser         {  2.0   70.0   52.0   88.0 }
  table_loader          { 46.0   96.0   84.0  159.0 }
  output_stage          {149.0   62.0  161.0  107.0 }
}

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# The specification's case puts a bank's 4 mW on each of its two macros,
# which bounds every split of a pair's accesses, since static drop is linear
# in the currents
set drop_macro_mw      4.0

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each macro's gate stands at its clock pin in its LVT flavour, 7 ps faster
# at FF than the RVT cell of the RTL. Its clock comes from a BUFx12f at the
# driver of the net four buffer levels above the register leaf nearest to
# the macro, which drives the wire to the gate, so that the tree's nets see
# one small input each. Fed directly three levels up, the gates' inputs and
# the nets that they hung on reached 105 ps of slew at SS, and the lead at
# FF was 12 to 19 ps with the RVT cell (run 024). The bank's pin registers
# take their clock one BUFx8 later, one buffer for each leaf that they
# share, so that the macros lead them at FF by more than the engine's lead.
set bank_clock_lead          4
set bank_gate_cell           ICGx8DC_ASAP7_75t_L
set bank_gate_buffer_cell    BUFx12f_ASAP7_75t_L
set bank_gate_buffer_at_feed 1
set bank_register_delay_cell BUFx8_ASAP7_75t_L

# The core_clk port drove the wire to the root that the tree builder placed
# at 60.7 ps of slew at SS, so a BUFx12f at the pin drives it. The cells
# behind both clock ports are fixed at their pins, core_clk's with its own
# master and ctrl_clk's as in the second revision.
set clock_port_buffer_cell   BUFx12f_ASAP7_75t_L
set clock_port_buffer_ports  {core_clk}
set clock_cells_at_pins      {core_clk ctrl_clk}
set clock_pin_cell_ports     {ctrl_clk}

# The own clock check holds every clock tree pin, each macro clock pin and
# the output of its gate included, to the specification's clock-pin slew in
# every mode and corner
set clock_slew_limit   60

# On the netlist of release 1.8 the routed tree left 15 pins over 60 ps at
# SS, the worst 68.3 ps at the input of a leaf buffer (run 032). The driver
# of every clock pin over 50 ps on the placement estimate grows, as in the
# third revision.
set clock_tree_slew_target 50

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

# A hold cell that drives the address pins of both macros of a pair ended at
# 322.5 ps of slew at SS in sign-off's extraction against the 320 ps limit,
# while the flow's own extraction read it under the limit (run 024). The
# routed stage's design repair keeps 5% of each slew limit in hand.
set slew_margin        5


# On the netlist of release 1.9 the test_mode tree reached 355 ps of slew at
# the test inputs of the normalizer's output clock gates in sign-off's
# extraction at SS, against 320 ps, where the flow's timer saw none with the
# port under case analysis (run 034). The routed repair lifts the case of
# both test ports, as in the third revision.
set repair_case_ports  {test_mode scan_en}

# The routed tree of release 1.9 left the clock inputs of the upper macros'
# gates in banks 6 and 7 at 60.8 and 63.9 ps of slew at SS, and one load of
# the crossbar's capture gate at 60.5 ps, against 60 ps, with their drivers
# already at the largest cell (run 034). A repeater in the tree stage moved
# the placement enough that global routing kept overflow in four draws, so
# the routed repair splits every clock net with a load over 55 ps.
set clock_repeater_slew  55
set clock_repeater_cell  BUFx12f_ASAP7_75t_L
