# ==============================================================================
# pins.tcl  Block pins at the edges of the pin plan
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Edges of the pin plan
# ------------------------------------------------------------------------------

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set die      [$block getDieArea]
set die_x1   [ord::dbu_to_microns [$die xMax]]
set die_y1   [ord::dbu_to_microns [$die yMax]]

# The middle band lies between the two rows of banks, and the table-load
# ingress and the test pins sit in the gap between the bank pairs.
set sram     [[ord::get_db] findMaster $sram_cell]
set band_y0  [expr {$core_margin + [ord::dbu_to_microns [$sram getHeight]] + $bank_halo}]
set band_y1  [expr {$die_y1 - $band_y0}]
set gap_x0   [expr {($die_x1 - $bank_center_gap) / 2}]
set gap_x1   [expr {($die_x1 + $bank_center_gap) / 2}]

set west_report  [port_names {s_axis_rpt_*}]
set west_control [port_names {s_axil_* irq ctrl_clk ctrl_rst_n}]
set north_table  [port_names {s_axis_tbl_*}]
set east_weight  [port_names {m_axis_wgt_*}]
set south_test   [port_names {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}]

set_io_pin_constraint -pin_names $west_report  -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $west_control -region left:*
set_io_pin_constraint -pin_names $north_table  -region top:$gap_x0-$gap_x1
set_io_pin_constraint -pin_names $east_weight  -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south_test   -region bottom:$gap_x0-$gap_x1

set placed [llength [concat $west_report $west_control $north_table $east_weight $south_test]]
set ports  [llength [get_ports *]]
if {$placed != $ports} {
  error "the pin plan holds $placed of $ports ports"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_end

save_stage
