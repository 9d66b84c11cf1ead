# Layout picture

set build_dir $::env(BUILD_DIR)
set stage $::env(IMAGE_STAGE)

# Show cells, macros and pins, and the wires once routed
# The image is saved by area, since the window has no size under a virtual display.
if {[catch {
  read_db $build_dir/$stage.odb
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  if {$stage eq "3_place"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  } else {
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 2000 [file normalize $build_dir/reports/$stage.png]
} message]} {
  puts "image: $message"
  exit 1
}
exit
