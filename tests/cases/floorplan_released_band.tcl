# ==============================================================================
# floorplan_released_band.tcl  Release 1.0's utilization band, which must fail
# ==============================================================================

set utilization_band {0.46 0.48}
