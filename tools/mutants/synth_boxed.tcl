# ------------------------------------------------------------------------------
# synth_boxed.tcl  Project synthesis with some units as black boxes
# ------------------------------------------------------------------------------

# Boxed units by the list in BOXED
foreach module $::env(BOXED) {
    read_rtl -blackbox $module
}
read_rtl -boxes_by_parameters

# The count RAM's model holds 8192 bits, above the default memory limit.
if {$::env(RAM_MODEL)} {
    set_memory_limit 8192
}

source tools/synth.tcl
