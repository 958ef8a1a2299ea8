# ==============================================================================
# banks_256.toml  Bank macro of the levels on 256-word SRAMs
# ==============================================================================

# Every level but the 128-word bank derivative builds its banks from one
# fakeram_256x64 each. The derivative declares its own macro and model.

[[macro]]
name = "fakeram_256x64"
