# ==============================================================================
# precoder_engine.toml  Sign-off configuration of the precoder engine
# ==============================================================================

include = ["signoff/precoder_engine.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml", "signoff/modes.toml"]
design  = "design.json"

[files]
synth = "build/precoder_engine/1_synth.v"
def   = "build/precoder_engine/final.def"
gds   = "build/precoder_engine/final.gds"
