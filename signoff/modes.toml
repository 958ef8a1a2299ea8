# ==============================================================================
# modes.toml  Modes of the levels at the engine's clocks
# ==============================================================================

# Every level but the faster grade runs core_clk at 1105.92 MHz and
# ctrl_clk at 552.96 MHz. The faster grade names its modes in its own
# configuration.

[[mode]]
name = "func"
sdc  = ["constraints/precoder_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/precoder_engine_scan.sdc"]
