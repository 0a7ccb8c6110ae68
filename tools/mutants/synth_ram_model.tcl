# ------------------------------------------------------------------------------
# synth_ram_model.tcl  Project synthesis with the count RAM as registers
# ------------------------------------------------------------------------------

# The 256x32 model holds 8192 bits, above the default memory limit.
set_memory_limit 8192

source tools/synth.tcl
