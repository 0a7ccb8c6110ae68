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
# The batch viewer has no display controls, and the power grid would hide
# the cells, so the picture is drawn from a copy of the DEF without it.
set handle [open $def_file]
set text [read $handle]
close $handle
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS} $text "" text
set bare_def [file rootname $image_file].nogrid.def
set handle [open $bare_def w]
puts -nonewline $handle $text
close $handle
read_def $bare_def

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
