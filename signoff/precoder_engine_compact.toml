# ==============================================================================
# precoder_engine_compact.toml  Sign-off configuration of the compact derivative
# ==============================================================================

include = ["signoff/precoder_engine_compact.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml", "signoff/modes.toml"]
design  = "design.json"

[files]
synth = "build/precoder_engine_compact/1_synth.v"
def   = "build/precoder_engine_compact/final.def"
gds   = "build/precoder_engine_compact/final.gds"
