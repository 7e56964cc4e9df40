# ============================================================================
# v0f_eco.toml : metal-only ECO sign-off of the V0 decay finder
# ============================================================================

# The level keeps its name, so that the locked limits of v0f apply. That
# name's default output folder is the main sign-off's, so every run takes
# its own --out (make metal-eco-signoff gives build/eco/PATCH/signoff).
include = ["signoff/v0f.limits.toml", "signoff/v0f_common.toml"]
name    = "v0f"
design  = "design.json"

# make metal-eco-signoff sets all three from ECO_PATCH, ECO_ROOT and
# ECO_BASE_DB.
[vars]
patch    = "trial_spare_buffer"
eco_root = "build/eco"
base     = "build/v0f/8_final.odb"

# The function is that of the frozen design, so its synthesized netlist
# stands.
[files]
synth = "build/v0f/1_synth.v"
odb   = "$eco_root/$patch/9_metal_eco.odb"
gds   = "$eco_root/$patch/9_metal_eco.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start = "$base"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# Metal only: every cell of the base stays, in its place and at its size.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
