# Top layout picture
source flow/common.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_detail_place"}]
read_db $build_dir/$stage.odb

# Show cells, macros, pins and blockages with the supply grid dimmed out of the way
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole die, 800 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set image [file normalize $reports_dir/[expr {$stage eq "6_detail_place" ? "placed" : $stage}].png]
save_image -area $area -width 800 $image
puts "image: $image"
exit
