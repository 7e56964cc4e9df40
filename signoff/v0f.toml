# ============================================================================
# v0f.toml : sign-off configuration of the V0 decay finder
# ============================================================================

include = ["signoff/v0f.limits.toml", "signoff/v0f_common.toml"]
design  = "design.json"

[files]
synth = "build/v0f/1_synth.v"
odb   = "build/v0f/8_final.odb"
gds   = "build/v0f/8_final.gds"
