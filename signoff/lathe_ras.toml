# ---------------------------------------------------------------
# lathe_ras.toml
# Lathe-RAS sign-off configuration
# ---------------------------------------------------------------

include = ["signoff/lathe_ras.limits.toml", "signoff/lathe_ras.common.toml"]
design  = "design.json"

# The last stage's layout; -D stage=2_place judges the placed design.
[vars]
stage = "6_final"

[files]
synth = "build/synth/lathe_ras.v"
def   = "build/pnr/$stage.def"
gds   = "build/pnr/$stage.gds"
