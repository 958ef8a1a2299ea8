# ==============================================================================
# precoder_engine_scan.sdc  Scan-shift constraints of the engine
# ==============================================================================

# Units are those of the ASAP7 libraries (ps, fF)

set shift_period 10000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester drives both clocks at the shift rate with aligned edges
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ctrl_clk -period $shift_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may be 10 ps apart, which is added to the uncertainty
# of every path between the domains.
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 40 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  18 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  18 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: test_mode opens every clock gate and bypasses both reset
# synchronizers, and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical view only, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Ports of the core domain and the scan chains
set core_in  [get_ports {s_axis_rpt_tdata[*] s_axis_rpt_tuser s_axis_rpt_tlast s_axis_rpt_tvalid
                         s_axis_tbl_tdata[*] s_axis_tbl_tuser s_axis_tbl_tlast s_axis_tbl_tvalid
                         m_axis_wgt_tready core_rst_n scan_en test_mode scan_in[*]}]
set core_out [get_ports {s_axis_rpt_tready s_axis_tbl_tready m_axis_wgt_tdata[*]
                         m_axis_wgt_tuser[*] m_axis_wgt_tlast m_axis_wgt_tvalid scan_out[*]}]
set_input_delay  {*}$core_outside -min 0    $core_in
set_input_delay  {*}$core_outside -max 3000 $core_in
set_output_delay {*}$core_outside -min 0    $core_out
set_output_delay {*}$core_outside -max 3000 $core_out

# Ports of the control domain
set ctrl_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                         s_axil_rready ctrl_rst_n}]
set ctrl_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                         s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay  {*}$ctrl_outside -min 0    $ctrl_in
set_input_delay  {*}$ctrl_outside -max 3000 $ctrl_in
set_output_delay {*}$ctrl_outside -min 0    $ctrl_out
set_output_delay {*}$ctrl_outside -max 3000 $ctrl_out
