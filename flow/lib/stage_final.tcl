# Final stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# Read the routed level with both sign-off corners
load_corners {SS FF}
read_db $build_dir/5_3_eco.odb
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill the empty sites with fillers of every flavour
# Each gap takes fillers of its neighbours' threshold implant. Decap cells
# are left out, since placed after routing they can break the spacing to the
# wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Save the database, the DEF and the netlist without physical cells
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# Extract the final wires and read them into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report
report_stage 6_final
report_hold 6_final
report_clock_trees 6_final
