# ==============================================================================
# levels.toml  Sign-off settings shared by every level
# ==============================================================================

# The modes stand in modes.toml, which every level of the engine's clocks
# includes, so that the faster grade can time its functional mode with its
# own constraints. The bank macro stands in banks_256.toml, which every level
# on 256-word banks includes.

related_clocks = [["core_clk", "ctrl_clk"]]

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
# Unread inputs
# ------------------------------------------------------------------------------

# Precoder Engine Interface, section 7.1: registers are 32 bits wide at
# 4-byte steps, wstrb is ignored, and no writable field lies above bit 7.
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wstrb"]
reason = "registers sit at 4-byte steps and every write writes the whole register"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]",
          "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the writable fields (EVENTS, IRQ_ENABLE, COUNT_CLEAR) lie in bits 7 to 0"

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
