# ==============================================================================
# precoder_engine_sram128.toml  Sign-off of the 128-word bank derivative
# ==============================================================================

include = ["signoff/precoder_engine_sram128.limits.toml", "signoff/levels.toml"]
design  = "derivatives/sram128/design.json"

[files]
synth = "build/precoder_engine_sram128/1_synth.v"
def   = "build/precoder_engine_sram128/final.def"
gds   = "build/precoder_engine_sram128/final.gds"

# ------------------------------------------------------------------------------
# Bank macro
# ------------------------------------------------------------------------------

# The kit's model of the 128-word macro is an empty black box, so the bench's
# checking model stands in for it in every simulation
[[macro]]
name  = "fakeram7_128x64"
model = "build/sram128/tb/models/fakeram7_128x64.sv"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The derivative's constraints carry the engine's values, with the SRAM
# derate on its own macro
[[mode]]
name = "func"
sdc  = ["constraints/precoder_engine_sram128_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/precoder_engine_sram128_scan.sdc"]

# ------------------------------------------------------------------------------
# Drop-in outline of release 1.0
# ------------------------------------------------------------------------------

# The derivative drops into the engine's slot, so its outline, ports, pins
# and pin order are those of release 1.0. The layout inside is new, so
# placement is not kept. The start is release 1.0's final DEF without its
# eight fakeram_256x64 and their pins in the nets (make signoff writes it),
# since this configuration reads no view of that macro.
[frozen]
start = "build/precoder_engine_sram128/released_start.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# As in the second revision, every input of a spare gate and clock gate is
# tied low and every output is left open, so no spare drives a net and the
# structure check finds no constant output among them. An [[allow]] entry
# for the spare_ prefix would match nothing, which fails that check, so
# none is listed.
