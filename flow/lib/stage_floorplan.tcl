# Floorplan stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl

# Read the netlist and the constraints
load_corners SS estimate
read_verilog $build_dir/1_synth.v
link_design $design
load_parasitics
read_constraints

# Shape the level and build its grid
source flow/$level/floorplan.tcl

# Swap flip-flops for scan
source flow/scan_swap.tcl

# Stop on a supply net whose shapes are not all joined
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net grid is not connected"
  }
}

# Report and save
report_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
