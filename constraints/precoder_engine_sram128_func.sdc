# ==============================================================================
# precoder_engine_sram128_func.sdc  Functional-mode constraints of the 128-word bank derivative
# ==============================================================================

# Units are those of the ASAP7 libraries (ps, fF)

set core_period 904.225
set ctrl_period 1808.45

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks come from one source with aligned rising edges, so they are timed
# together and every path between them is a single-cycle core_clk path.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may be 10 ps apart at the SoC, which is added to the
# uncertainty of every path between the domains.
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 40 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold  18 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  18 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: clock gates obey their enables, the reset synchronizers are
# in use and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Report stream
set rpt_in  [get_ports {s_axis_rpt_tdata[*] s_axis_rpt_tuser s_axis_rpt_tlast s_axis_rpt_tvalid}]
set rpt_out [get_ports s_axis_rpt_tready]
set_input_delay  {*}$core_outside -min 0   $rpt_in
set_input_delay  {*}$core_outside -max 407 $rpt_in
set_output_delay {*}$core_outside -min 0   $rpt_out
set_output_delay {*}$core_outside -max 407 $rpt_out

# Table-load stream
set tbl_in  [get_ports {s_axis_tbl_tdata[*] s_axis_tbl_tuser s_axis_tbl_tlast s_axis_tbl_tvalid}]
set tbl_out [get_ports s_axis_tbl_tready]
set_input_delay  {*}$core_outside -min 0   $tbl_in
set_input_delay  {*}$core_outside -max 362 $tbl_in
set_output_delay {*}$core_outside -min 0   $tbl_out
set_output_delay {*}$core_outside -max 362 $tbl_out

# Weight stream
set wgt_in  [get_ports m_axis_wgt_tready]
set wgt_out [get_ports {m_axis_wgt_tdata[*] m_axis_wgt_tuser[*] m_axis_wgt_tlast m_axis_wgt_tvalid}]
set_input_delay  {*}$core_outside -min 0   $wgt_in
set_input_delay  {*}$core_outside -max 316 $wgt_in
set_output_delay {*}$core_outside -min 0   $wgt_out
set_output_delay {*}$core_outside -max 316 $wgt_out

# Register file
set axil_in  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                         s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                         s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                         s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay  {*}$ctrl_outside -min 0   $axil_in
set_input_delay  {*}$ctrl_outside -max 904 $axil_in
set_output_delay {*}$ctrl_outside -min 0   $axil_out
set_output_delay {*}$ctrl_outside -max 904 $axil_out

# Scan ports never shift in this mode. Half a core_clk period keeps the chain
# ends constrained.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -min 0   $scan_in
set_input_delay  {*}$core_outside -max 452 $scan_in
set_output_delay {*}$core_outside -min 0   $scan_out
set_output_delay {*}$core_outside -max 452 $scan_out

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous and reach only the first stage of their
# reset_sync. The zero input delay names the clock that the bound of each is
# timed against.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside 0 [get_ports ctrl_rst_n]

# The core reset is bounded by one core_clk period to its first stage
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset has no hold check, because the synchronizer resolves it
set_false_path -hold -from [get_ports core_rst_n]

# The control reset is bounded by one ctrl_clk period to its first stage
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
# The control reset has no hold check, because the synchronizer resolves it
set_false_path -hold -from [get_ports ctrl_rst_n]
