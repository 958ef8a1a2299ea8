# ==============================================================================
# config.tcl  Layout settings of the engine by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_name    precoder_engine
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set func_sdc       constraints/precoder_engine_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

set vt_flavors     {R L SL}
set sram_cell      fakeram_256x64
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_lef       $platform_dir/lef/$sram_cell.lef
set sram_lib       $platform_dir/lib/NLDM/$sram_cell.lib

# Setup and hold at SS, hold at FF as well
set corners        {SS FF}

# As in synthesis: flops without a scan twin, latches and the weak xp cells.
# Scan flops stay free, so that repair can size them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site_name          asap7sc7p5t
set core_margin        1.08
set sram_area          5618

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set bank_halo          1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layers_side    {M4 M6}
set pin_layers_end     {M5}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set power_net          VDD
set ground_net         VSS

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains        8
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set async_inputs       {core_rst_n ctrl_rst_n}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Skew and sink slew in ps. Sign-off holds the clock pins to 60 ps of slew at
# TT, so the tree aims at 48 ps at SS.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     30
set clock_sink_slew    60
set clock_delay_cell   BUFx4_ASAP7_75t_L
set sram_clock_pin     clk
# Buffer levels by which each bank's clock leads its nearest register leaf
set bank_clock_lead    3

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set route_layers       {M2 M7}
set clock_route_layers {M4 M7}
# Share of each routing layer that global routing keeps free, as the
# platform's own setting
set route_adjustment   0.25
set route_rounds       100
# Routes drawn again with another net order where overflow is left
set route_redraws      3
# Setup slack in ps that timing repair aims for beyond the constraints. At
# zero the repair keeps its default. A level that runs close to its clock
# sets more, for the difference between the flow's timing and sign-off's.
set setup_margin       0
# Hold margin in ps, and the largest share of SLVT cells
set hold_margin        10
# The platform bars these delay cells with the other xp cells. Hold repair
# into the banks takes them, because plain buffers need about five an input.
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set slvt_limit         0.28
# Each threshold flavor has fillers of its own implant
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# Each level is one outline of the same netlist, and its own settings file
# holds the outline, the bank rows and the placement density
if {![info exists ::env(FLOW_LEVEL)] ||
    ![file exists [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]]} {
  error "FLOW_LEVEL names no level of flow/levels"
}
set level_name $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] levels $level_name.tcl]
