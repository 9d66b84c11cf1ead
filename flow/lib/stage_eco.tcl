# ECO stage on the routed database
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl

# Read the routed level with both sign-off corners
load_corners {SS FF}
read_db $build_dir/5_2_route.odb
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Extract the routed wires and read them into each corner
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_stage 5_3_eco_before

# Return the pins of every net, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Apply the level's edits, then route again only the nets they touched
set before [net_pins]
set edits 0
source flow/$level/eco.tcl
if {$edits > 0} {
  set after [net_pins]
  set touched 0
  dict for {name names} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $names} {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $edits edits, $touched nets to route again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
} else {
  puts "eco: no edits"
}

write_db $build_dir/5_3_eco.odb
