# ==============================================================================
# precoder_engine_compact.tcl  Outline and settings of the compact derivative
# ==============================================================================

# Name of the macro in the views, and the row of the specification's outline
# table that gives its die
set view_name          precoder_engine_compact
set plan_die_row       {compact die}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set target_utilization 0.645
set utilization_band   {0.64 0.66}
set aspect_ratio       1.0

# Core of 139.05 um square (2,575 sites by 515 rows) in a die of 141.21 um
# square, 19,940 um2. The first placement's 6,869 um2 of cells and 5,618 um2
# of SRAM fill 64.6% of it.
set core_size          {139.05 139.05}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each pin channel is 5 um of rows between the two keep-outs, and the gap
# between the pairs holds the table-load pins on the north edge and the
# clock and test pins on the south edge
set bank_channel       7.2
set bank_center_gap    14.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The first placement holds 6,510 um2 of movable cells in 12,680 um2 of rows,
# 0.51 on average, so the target leaves 0.09 of headroom. At 0.65 the MAC
# lanes packed to 0.81 in their densest bins and global routing kept one M2
# edge over capacity.
set place_density      0.60
