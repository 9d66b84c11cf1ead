# Lane floorplan

# Size the outline from both levels' synthesis
set budget [outline_budget build/rx_lane/reports/synth_stat.txt build/cxl_rx_wcb/reports/synth_stat.txt]
set width [dict get $budget lane_width]
set height [dict get $budget lane_height]
set margin [dict get $budget lane_margin]
puts "lane outline $width x $height um"

# Keep the edge rails and the pins inside the outline
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Insert well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Put the PIPE side on the west edge and the core side on the east edge
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match pipe_* $name] || $name in {rx_clk rx_rst_n}} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Build M1 and M2 rails under M5 straps, which are the lane's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name lane -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen
