# ==============================================================================
# precoder_engine.toml  Sign-off configuration of the precoder engine
# ==============================================================================

include = "signoff/precoder_engine.limits.toml"
design  = "design.json"

related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/precoder_engine/1_synth.v"
def   = "build/precoder_engine/final.def"
gds   = "build/precoder_engine/final.gds"

[[macro]]
name = "fakeram_256x64"

# The scan ports never shift in functional mode. Their budget keeps the chain
# ends constrained there.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.452]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.452]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/precoder_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/precoder_engine_scan.sdc"]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets as data"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "each reset port enters its domain through the two-stage reset_sync"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first placement"
