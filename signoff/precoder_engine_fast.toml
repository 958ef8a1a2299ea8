# ==============================================================================
# precoder_engine_fast.toml  Sign-off of the engine's faster speed grade
# ==============================================================================

include = ["signoff/precoder_engine_fast.limits.toml", "signoff/levels.toml",
           "signoff/banks_256.toml"]
design  = "grades/fast/design.json"

[files]
synth = "build/precoder_engine_fast/1_synth.v"
def   = "build/precoder_engine_fast/final.def"
gds   = "build/precoder_engine_fast/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The functional mode runs at the grade's clocks. Scan shift runs at the
# tester's 100 MHz as in every level, so its constraints are the engine's.
[[mode]]
name = "func"
sdc  = ["constraints/precoder_engine_fast_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/precoder_engine_scan.sdc"]

# ------------------------------------------------------------------------------
# Drop-in outline of release 1.0
# ------------------------------------------------------------------------------

# The grade drops into the engine's slot, so its outline, ports, pins and
# pin order are those of release 1.0. The layout inside is new, so
# placement is not kept.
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
