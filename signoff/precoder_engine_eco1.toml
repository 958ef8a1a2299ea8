# ==============================================================================
# precoder_engine_eco1.toml  Sign-off of the engine after ECO 1
# ==============================================================================

include = ["signoff/precoder_engine_eco1.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml", "signoff/modes.toml"]
design  = "eco/eco1/design.json"

[files]
synth = "build/precoder_engine_eco1/1_synth.v"
def   = "build/precoder_engine_eco1/final.def"
gds   = "build/precoder_engine_eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

# Sign-off's placement rule passes over fillers and counts a new flop as
# added, so neither the fillers removed under the new cells nor the new
# flops of ECO 1 is a change to except here, and an exception that matches
# no change fails the check
[frozen]
start = "build/precoder_engine/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# No released cell moves, changes its size or goes. The bounds on cells
# added and nets routed again lie about a tenth above the trial round of
# both levels (runs/011).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "nets_rerouted"
max    = 240
