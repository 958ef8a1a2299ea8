# ==============================================================================
# precoder_engine_sram128.limits.toml  Limits of the 128-word bank derivative
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# A pair of macros makes one access a cycle at most, so it draws the 4 mW
# of an active bank, spread here over its two macros. The specification's
# drop case bounds every split with 4 mW on each macro.
macro_mw = { fakeram7_128x64 = 2.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.904225
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 1.80845
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_rpt_*"
modes     = ["func"]
input_ns  = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name      = "s_axis_tbl_*"
modes     = ["func"]
input_ns  = [0.0, 0.362]
output_ns = [0.0, 0.362]

[[timing.port]]
name      = "m_axis_wgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.316]
output_ns = [0.0, 0.316]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.904]
output_ns = [0.0, 0.904]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.904]

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_report_cycles"
max    = 9728

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The engine's die of 163.62 um square, frozen at RTL freeze (Precoder
# Engine Specification, section 8)
[[goal]]
figure = "die_area_um2"
max    = 26772

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# At most the engine's power at the workload in release 1.4 (75.26 mW), the
# budget of the engine's slot
[[goal]]
figure = "power_mw"
max    = 75.26
