# ECO stage on the routed database
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl
source flow/lib/routes.tcl
source flow/lib/clock_routes.tcl

# Read the routed level with both sign-off corners
load_corners {SS FF}
read_db $build_dir/5_2_route.odb
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Extract the routed wires and read them into each corner
# The extractor rewrites each wire in path order and drops the detailed
# router's patch rectangles on the way. A level that keeps wires (set by
# ECO_KEEP_WIRES) therefore extracts copies, and the router's own wires go
# back for the nets that the ECO keeps. A level that routes every net again
# extracts its own wires. The kit has one set of extraction rules, so both
# corners read one SPEF.
set keep_routed_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES)}]
set routed_wires {}
if {$keep_routed_wires} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend routed_wires $net $wire
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach {net wire} $routed_wires {
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net setWireOrdered 0
}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
report_stage 5_3_eco_before

# Give the global router the routing stage's layers and track shares
# Without them the incremental router starts from its own defaults, and the
# changed nets are routed against capacities that the global-route stage
# never used.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer

# Apply the level's edits, with the global router following them
# A level routed globally again in full needs no incremental session. Its
# incremental router, ended after the top's 3,700 new cells, was still
# routing them 45 minutes later, for routes that the full route replaces.
set full_global_route [expr {[info exists ::env(ECO_GLOBAL_ROUTE)] && $::env(ECO_GLOBAL_ROUTE) eq "full"}]
set edits 0
set clock_routes [save_clock_routes]
set signal_routes [dict create]
set routed_pins [dict create]
if {$full_global_route} {
  set signal_routes [save_clock_routes 0]
  puts "routes kept: [dict size $signal_routes] nets saved"
} else {
  if {$keep_routed_wires} {
    set routed_pins [clock_net_pins 0]
  }
  global_route -start_incremental -allow_congestion
}
source flow/$level/eco.tcl

# Further edits from a file named by ECO_EXTRA_TCL, sourced after the level's
# own. scripts/eco_pin_access.sh uses it to load a routed lane with hold
# buffers, so that the detailed route below meets DRT-1231.
if {[info exists ::env(ECO_EXTRA_TCL)] && $::env(ECO_EXTRA_TCL) ne ""} {
  source $::env(ECO_EXTRA_TCL)
}

# Route the level again, globally and in detail
# A level built with ECO_GLOBAL_ROUTE=full has every net routed globally
# again, with the global-route stage's settings. An earlier full global
# route, before the ECO set those settings, took the top from -64.6 ps after
# its sizing to -203.7 ps and the lane from +8.5 to -6.7 ps, so the lane
# keeps the incremental route.
if {$edits > 0} {
  # Keep the wires of the nets whose pins kept their places, where asked
  # Each net is judged by its pins and their cells' masters and places, so
  # the detailed router routes only the changed nets and the rest keep the
  # extracted wires that the ECO repaired against. Under a full global route
  # the kept wires are set aside while every net is routed: left in place,
  # the global router counted them on top of their nets' own routes, and the
  # ECO of the top of 5997ace read 844 congested cells and -713.8 ps. A full
  # global route keeps wires only with the saved global routes, which the
  # kept wires follow.
  set keep_wires [expr {$keep_routed_wires
    && (!$full_global_route || ([info exists keep_global_routes] && $keep_global_routes))}]
  set current_pins [expr {$keep_wires ? [clock_net_pins 0] : [dict create]}]
  set destroyed 0
  set kept 0
  set kept_wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {$keep_wires && [dict exists $current_pins $name]} {
      if {$full_global_route && [dict exists $signal_routes $name]} {
        lassign [dict get $signal_routes $name] joined guides
        if {$joined eq [dict get $current_pins $name] && [llength $guides] > 0} {
          $wire detach
          lappend kept_wires $net $wire
          incr kept
          continue
        }
      } elseif {!$full_global_route && [dict exists $routed_pins $name]
          && [dict get $routed_pins $name] eq [dict get $current_pins $name]} {
        incr kept
        continue
      }
    }
    odb::dbWire_destroy $wire
    incr destroyed
  }
  puts "eco: $destroyed nets' wires removed, $kept kept"
  file delete -force $report_dir/5_3_eco_congestion.rpt
  if {$full_global_route} {
    global_route -congestion_iterations 15 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt
    if {[info exists keep_global_routes] && $keep_global_routes} {
      restore_clock_routes $signal_routes 0
      foreach {net wire} $kept_wires {
        $wire attach $net
      }
    } elseif {[info exists keep_clock_routes] && $keep_clock_routes} {
      restore_clock_routes $clock_routes
    }
  } else {
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  }
  set overflow 0
  if {[file exists $report_dir/5_3_eco_congestion.rpt]} {
    set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/5_3_eco_congestion.rpt]]]
  }
  puts "eco: $overflow congested cells"
  count_stray_routes eco
  count_stray_routes eco 20.0

  # Report the edited level on its global routes ahead of the detailed route
  estimate_parasitics -global_routing
  report_stage 5_3_eco_global

  # Route the changed nets in detail
  # The router can stop with a pin that has no access point (DRT-1231) on a
  # cell whose nets the ECO left alone, beside a new or resized one. The
  # edited database is written first. After such a stop, flow/lib/eco_route.tcl
  # routes it again in a session of its own, with the wires of every net on
  # the named cells removed, adding the cells of each further stop, up to
  # ECO_ROUTE_RETRIES times (10 unless set).
  set route_retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 10}]
  write_db $build_dir/5_3_eco_global.odb
  file delete -force $report_dir/5_3_eco_cleared_cells.txt $report_dir/5_3_eco_blocked_cells.txt
  set cleared_cells [route_detail_or_blocked_cells $report_dir/5_3_eco_drc.rpt]
  if {[llength $cleared_cells] > 0} {
    set attempt 1
    while {1} {
      if {[incr attempt] > $route_retries + 1} {
        error "detailed route of the ECO failed: DRT-1231 after $route_retries routes again"
      }
      set cells_file [open $report_dir/5_3_eco_cleared_cells.txt w]
      puts $cells_file [join $cleared_cells \n]
      close $cells_file
      puts "eco: no access point on pins of [llength $cleared_cells] cells, route attempt $attempt in a session of its own"
      file delete -force $build_dir/5_3_eco.odb $report_dir/5_3_eco_blocked_cells.txt
      set child_failed [catch {
        exec [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/eco_route.tcl >@ stdout 2>@ stderr
      } child_error child_options]
      if {!$child_failed} {
        break
      }
      set code [dict get $child_options -errorcode]
      if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3
          || ![file exists $report_dir/5_3_eco_blocked_cells.txt]} {
        error "detailed route of the ECO failed in its own session: $child_error"
      }
      set blocked_file [open $report_dir/5_3_eco_blocked_cells.txt r]
      set blocked [split [string trim [read $blocked_file]] \n]
      close $blocked_file
      set added 0
      foreach cell $blocked {
        if {$cell ni $cleared_cells} {
          lappend cleared_cells $cell
          incr added
        }
      }
      if {$added == 0} {
        error "detailed route of the ECO failed: DRT-1231 again on cells whose nets had no wires left"
      }
    }
    if {![file exists $build_dir/5_3_eco.odb]} {
      error "the ECO's own route session wrote no 5_3_eco.odb"
    }
    puts "eco: $edits edits, every net routed again in route attempt $attempt"
    exit 0
  }
  if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
  puts "eco: $edits edits, every net routed again"
} else {
  if {!$full_global_route} {
    global_route -end_incremental -allow_congestion
  }
  puts "eco: no edits"
}

write_db $build_dir/5_3_eco.odb
