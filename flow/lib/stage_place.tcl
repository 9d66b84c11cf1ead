# Placement stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# Read the floorplan and the constraints
load_corners SS estimate
read_db $build_dir/2_floorplan.odb
load_parasitics
read_constraints
set_dont_use $dont_use_cells

# Drop synthesis buffers, then place globally, driven by timing
remove_buffers
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$place_routability_driven} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# Stitch scan chains along the placed flops
source flow/scan_stitch.tcl

# Buffer the ports once the scan outputs have moved to their chain ends
# Ports wired straight to a block's pins keep their nets untouched.
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pattern $direct_ports {
    if {[string match $pattern [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}
buffer_ports

# Give each tied input a tie cell of its own nearby
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2.0 [get_lib_pins */$tie_pin]
}

# Repair slew, capacitance and fanout, then legalize
# The test controls are freed for the repair, since the functional
# constraints hold them constant and so hide their fanout.
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
detailed_placement
optimize_mirroring
check_placement -verbose

# Apply the level's timing repairs
source flow/$level/place_repair.tcl

# Join the supply pins of the cells added since the floorplan
global_connect

# Report and save
estimate_parasitics -placement
report_stage 3_place
write_db $build_dir/3_place.odb
