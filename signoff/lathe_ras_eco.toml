# ---------------------------------------------------------------
# lathe_ras_eco.toml
# Release 1.1 sign-off configuration, the ECO on release 1.0
# ---------------------------------------------------------------

include = ["signoff/lathe_ras.limits.toml", "signoff/lathe_ras.common.toml"]
design  = "eco/design.json"

# The patched RTL, synthesized on its own, and the ECO's final layout
[files]
synth = "build/eco/synth/lathe_ras.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# ---------------------------------------------------------------
# Frozen against the routed 1.0 layout
# ---------------------------------------------------------------

[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the signed-off 1.0 layout"

# ---------------------------------------------------------------
# Size of the ECO (specification, section 13.3)
# ---------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 2200

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 21

[[goal]]
figure = "nets_rerouted"
max    = 6000
