# ==============================================================================
# precoder_engine_compact_rev2_eco2.toml  Sign-off of the derivative's metal-only ECO 2
# ==============================================================================

include = ["signoff/precoder_engine_compact_rev2_eco2.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml", "signoff/modes.toml"]
design  = "eco/eco2/design.json"

[files]
synth = "build/precoder_engine_compact_rev2_eco2/1_synth.v"
def   = "build/precoder_engine_compact_rev2_eco2/final.def"
gds   = "build/precoder_engine_compact_rev2_eco2/final.gds"

# ------------------------------------------------------------------------------
# Frozen base layers of release 1.3
# ------------------------------------------------------------------------------

# Base wafers of release 1.3 are finished as 1.4, so every cell, fill
# included, stays as placed, and M5 to M9 with V4 to V8 stay as drawn
[frozen]
start  = "build/precoder_engine_compact_rev2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The trial routed 26 nets in the engine and 25 in the derivative (10 new
# nets, 13 whose pins changed and the tie nets of the three or two groups
# used), so the bound leaves room for one more gate's nets and no more
[[goal]]
figure = "nets_rerouted"
max    = 30
