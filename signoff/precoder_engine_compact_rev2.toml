# ==============================================================================
# precoder_engine_compact_rev2.toml  Sign-off of the derivative's second revision
# ==============================================================================

include = ["signoff/precoder_engine_compact_rev2.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml", "signoff/modes.toml"]
design  = "eco/eco2/design.json"

[files]
synth = "build/precoder_engine_compact_rev2/1_synth.v"
def   = "build/precoder_engine_compact_rev2/final.def"
gds   = "build/precoder_engine_compact_rev2/final.gds"

# ------------------------------------------------------------------------------
# Drop-in outline of release 1.1
# ------------------------------------------------------------------------------

# The layout inside is new, so placement is not kept
[frozen]
start = "build/precoder_engine_compact/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every input of a spare gate and clock gate is tied low and every output is
# left open, so no spare drives a net, and the structure check finds no
# constant output among them (run 014). An [[allow]] entry for the spare_
# prefix would match nothing, which fails that check, so none is listed.
