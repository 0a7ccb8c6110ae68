# ------------------------------------------------------------------------------
# 6_views.tcl  Parasitics, abstract and netlist of the final layout
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source scripts/views_parasitics.tcl

set_thread_count $thread_count
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# ==============================================================================
# Design
# ==============================================================================

read_kit 0
read_corners {TT}
read_db $build_dir/6_final.odb
rename_port_shadows

set block [current_block]

# ==============================================================================
# Parasitics
# ==============================================================================

# One SPEF serves SS, TT and FF, because the kit's extraction rules hold a
# single process model and every corner gets the same parasitics. Rules with
# more models would need one extraction a corner, so the count is checked
# first.
set models [extraction_models $extraction_rules]
if {$models != 1} {
  fail "extraction rules $extraction_rules hold $models models, not one for every corner"
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/lathe_ras.spef

# ==============================================================================
# Abstract
# ==============================================================================

# Each layer in use, M9 included, is blocked over the whole die but at the
# pins, so the top routes around the block.
write_abstract_lef -bloat_occupied_layers $views_dir/lathe_ras.lef

# ==============================================================================
# Netlist
# ==============================================================================

set fill [concat $tap_master [fill_masters]]
set physical_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill && $master ni $physical_masters} {
    lappend physical_masters $master
  }
}
write_verilog -remove_cells $physical_masters $views_dir/lathe_ras.v
puts "netlist without [join $physical_masters {, }]"
