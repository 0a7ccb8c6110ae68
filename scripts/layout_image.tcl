# ------------------------------------------------------------------------------
# layout_image.tcl  Picture of a layout from its DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl

set def_file   [expr {[info exists ::env(IMAGE_DEF)]   ? $::env(IMAGE_DEF)   : "$build_dir/2_place.def"}]
set image_file [expr {[info exists ::env(IMAGE_FILE)]  ? $::env(IMAGE_FILE)  : "$build_dir/2_place.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $def_file

# Cells, macros and pins; the grid above M6 and the rails hide the rest
foreach layer {M1 M2 M6 M7 M8 M9 V1 V2 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The default resolution gives an image too large to write.
set block [[[ord::get_db] getChip] getBlock]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
file delete -force $image_file
save_image -resolution [expr {$die_width / $image_width}] $image_file
if {![file exists $image_file]} {
  puts "ERROR: no image written to $image_file"
  exit 1
}
puts "wrote $image_file"
