# ---------------------------------------------------------------
# lathe_ras_eco.toml
# Release 1.1 sign-off configuration
# ---------------------------------------------------------------

include = ["signoff/lathe_ras.limits.toml", "signoff/lathe_ras.common.toml"]
design  = "eco/design.json"

# The 1.1 testbench compiles to one C++ file of about 18 MB, which took
# over 60 minutes of one core, against the 60 minutes that the default
# time-out gives a design of this size.
patience = 6

# The patched RTL, synthesized on its own, and its layout
[files]
synth = "build/eco/synth/lathe_ras.v"
def   = "build/eco/pnr/6_final.def"
gds   = "build/eco/pnr/6_final.gds"

# ---------------------------------------------------------------
# Outline and pins of release 1.0
# ---------------------------------------------------------------

[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 takes the place of 1.0 in the processor's floorplan, so its outline, pins and pin order are those of 1.0"
