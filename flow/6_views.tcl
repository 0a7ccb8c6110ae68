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

# The kit's extraction rules hold one model, so one extraction serves every
# corner and the three files are the same.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/lathe_ras_tt.spef
foreach corner {ss ff} {
  file copy -force $views_dir/lathe_ras_tt.spef $views_dir/lathe_ras_$corner.spef
}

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
