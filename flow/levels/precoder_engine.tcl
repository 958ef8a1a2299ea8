# ==============================================================================
# precoder_engine.tcl  Outline and settings of release 1.0
# ==============================================================================

# Name of the macro in the views, and the row of the specification's outline
# table that gives its die
set view_name          precoder_engine
set plan_die_row       {die}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization at the first placement with scan flops, and the band that the
# floorplan check allows around it. Release 1.0 took 47.9%, and the base
# sources of release 1.8 take 48.1% in the same die, so the band reaches
# 48.5%.
set target_utilization 0.48
set utilization_band   {0.46 0.485}
set aspect_ratio       1.0

# Frozen core in um (width height), from the first placement with scan
# flops: (6,897 um2 of cells + 5,618 um2 of SRAM) / 0.48 = 26,072 um2, taken
# as 161.46 um square (2,990 sites by 598 rows). Empty derives the core from
# the netlist instead (floorplan.tcl).
set core_size          {161.46 161.46}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set bank_channel       16.0
set bank_center_gap    24.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The base sources of release 1.8 left 9 tracks of overflow in the global
# route beside the crossbar at release 1.0's density of 0.60, and none at
# 0.59 (run 032)
set place_density      0.59
