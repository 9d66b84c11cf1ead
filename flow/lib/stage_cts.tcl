# Clock tree stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# Read the placement with both sign-off corners
# Setup is repaired at SS and hold at SS and FF, so both stay loaded.
# Hardened blocks are read by their timing estimates until the ECO stage.
load_corners {SS FF} estimate
read_db $build_dir/3_place.odb
load_parasitics
read_constraints
set_dont_use $dont_use_cells

# Build the level's trees
source flow/$level/clock_tree.tcl

# Read the constraints again with propagated clocks
# Port budgets taken at the mean clock arrival follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement

# Repair setup, then hold with the scan enable free
# Functional constraints hold scan_en low, which would leave the shift paths
# from one scan cell to the next without a hold repair.
repair_timing -setup -setup_margin 0
set hold_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Hold SLVT to a quarter of the cells
limit_slvt 0.25 20

# Join the supply pins of the new cells
global_connect

# Report and save
estimate_parasitics -placement
report_stage 4_cts
report_clock_trees 4_cts
write_db $build_dir/4_cts.odb
