# ==============================================================================
# precoder_engine_compact_rev3.limits.toml  Limits of the derivative's third revision
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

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

# Die of the compact derivative, a quarter below release 1.0 (Precoder
# Engine Specification, compact derivative)
[[goal]]
figure = "die_area_um2"
max    = 20000

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# At most 60.0 mW at the workload, the engine's third revision's goal, with
# the bank clocks gated; the derivative's second revision read 74.87 mW
# (Precoder Engine Specification, the derivative's third revision's power)
[[goal]]
figure = "power_mw"
max    = 60.0
