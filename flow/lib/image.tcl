# Placement picture

set build_dir $::env(BUILD_DIR)

# Show cells, macros and pins without wires
# The image is saved by area, since the window has no size under a virtual display.
if {[catch {
  read_db $build_dir/3_place.odb
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 2000 [file normalize $build_dir/reports/3_place.png]
} message]} {
  puts "image: $message"
  exit 1
}
exit
