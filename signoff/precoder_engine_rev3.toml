# ==============================================================================
# precoder_engine_rev3.toml  Sign-off of the engine's third revision
# ==============================================================================

include = ["signoff/precoder_engine_rev3.limits.toml", "signoff/levels.toml",
           "signoff/modes.toml"]
design  = "revisions/rev3/design.json"

[files]
synth = "build/precoder_engine_rev3/1_synth.v"
def   = "build/precoder_engine_rev3/final.def"
gds   = "build/precoder_engine_rev3/final.gds"

# ------------------------------------------------------------------------------
# Bank macro
# ------------------------------------------------------------------------------

# Each macro sits behind a clock gate, so the revision declares the macro
# with the bench's checking model, which flags a clock edge with ce_in low in
# functional mode and makes the held read data unknown a quarter period
# after the edge that follows each read edge. The shared 256-word entry,
# which names no model, is not included.
[[macro]]
name  = "fakeram_256x64"
model = "build/rev3/tb/models/fakeram_256x64.sv"

# ------------------------------------------------------------------------------
# Drop-in outline of release 1.0
# ------------------------------------------------------------------------------

# The layout inside is new, so placement is not kept
[frozen]
start = "build/precoder_engine/final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# As in the second revision, every input of a spare gate and clock gate is
# tied low and every output is left open, so no spare drives a net and the
# structure check finds no constant output among them. An [[allow]] entry
# for the spare_ prefix would match nothing, which fails that check, so
# none is listed.
