# Global routing stage
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/vt.tcl
source flow/lib/routes.tcl

# Read the trees with both sign-off corners
load_corners {SS FF} estimate
read_db $build_dir/4_cts.odb
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Route every net with the default rule
# The tree builder gives the root of each gated branch double spacing. In the
# lane, 142 such nets left the detailed router 1,770 markers after three
# passes, and without them it routed clean in one.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Leave each layer's share of tracks, from the level's settings, to the
# detailed router
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_layer-$max_layer

# Route, and report what overflow is left to the detailed router
# Past a few dozen congestion passes the router only churns, so the rest is
# counted and left for detailed routing, which clears a small overflow.
# Timing-driven net ordering is off: it estimated the whole design's
# parasitics on every pass, and the lane's route had not ended after 10 minutes.
pin_access
global_route -congestion_iterations 15 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $report_dir/5_1_congestion.rpt
set overflow 0
if {[file exists $report_dir/5_1_congestion.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/5_1_congestion.rpt]]]
}
puts "global route: $overflow congested cells"
set file [open $report_dir/5_1_overflow.txt w]
puts $file "congested_cells $overflow"
close $file
count_stray_routes "global route"
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair slew, capacitance and setup on the global routes
# The repairs run outside the incremental router. Inside it, every estimate
# of the parasitics routed the changed nets again through the congested
# cells, and the top's repair had not ended after 72 minutes. The margin
# leaves room for sign-off's extraction, which read six pins of the lane built
# at e5c96f2 up to 6 ps over the 320 ps slew limit that this repair had met.
repair_design -slew_margin 10 -cap_margin 10
if {$global_route_setup_repair} {
  repair_timing -setup -setup_margin 0
  limit_slvt 0.25 20
}

# Repair hold on the global routes, at both corners, with the scan enable free
# Without it the top built from e5c96f2 reached its detailed route with hold
# at -78.0 ps (FF), and its ECO added 1,985 hold buffers on the routed
# database, most at the east fill ports. The incremental global route of that
# ECO then took nets round the congested east edge, up to 450 guides for two
# cells 17 um apart. Buffers added here are placed and routed with the rest.
# The wires are estimated from placement during this repair. On global-route
# parasitics the resizer routes every net that it changes again through the
# incremental router, and on the top of fbc3b7b, whose global route left three
# congested cells, each such route ran the router's congestion passes: the
# repair was still on its first pass after 30 minutes. Every net is routed
# again in full below.
if {[sta::worst_slack_cmd min] < 0} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 50
  set_case_analysis 0 [get_ports scan_en]
}
report_stage 5_1_grt_repaired

# Legalize the new cells, then route every net again
# The repairs run outside the incremental router, so the nets that they split
# or moved kept the routes of their old pins. Routed incrementally, the top
# of 1e0bcea went from -41.2 ps after its repairs to -165.8 ps (TNS -11.4 ns),
# with 1,065 nets straying over 20 um outside their pins' box, such as a
# dirty-mask register driving 38.8 fF through three loads.
detailed_placement
global_route -congestion_iterations 15 -critical_nets_percentage 0 -allow_congestion -congestion_report_file $report_dir/5_1_congestion_repair.rpt
set overflow 0
if {[file exists $report_dir/5_1_congestion_repair.rpt]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/5_1_congestion_repair.rpt]]]
}
puts "repaired global route: $overflow congested cells"
count_stray_routes "repaired global route"

# Repair slew, capacitance and setup again on the final global routes
# The full route above moves nets that the first repairs had met: the top
# of 6d8e9f6 went from -19.0 ps after them to -86.4 ps, through a dirty-mask
# register that drove 33.6 fF again. Here the resizer routes each net that
# it changes through the incremental router, which is quick once the full
# route has left no congested cell: on that top it took 109 s to -4.0 ps
# (scratch run from the saved global route). The cells that it adds are
# legalized inside an incremental session, so only their nets are routed
# again. Should the incremental router fail, every net is routed again in
# full and the level keeps the timing of that route. A level that does not
# ask for this round skips it.
if {[info exists final_global_route_repair] && $final_global_route_repair} {
  estimate_parasitics -global_routing
  report_stage 5_1_grt_rerouted
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0
  limit_slvt 0.25 20
  global_route -start_incremental -allow_congestion
  detailed_placement
  if {[catch {global_route -end_incremental -allow_congestion \
      -congestion_report_file $report_dir/5_1_congestion_final.rpt} message]} {
    puts "final global route: the incremental router failed ($message), every net routed again"
    detailed_placement
    global_route -congestion_iterations 15 -critical_nets_percentage 0 -allow_congestion \
      -congestion_report_file $report_dir/5_1_congestion_final.rpt
  }
  set overflow 0
  if {[file exists $report_dir/5_1_congestion_final.rpt]} {
    set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report_dir/5_1_congestion_final.rpt]]]
  }
  puts "final global route: $overflow congested cells"
  count_stray_routes "final global route"
  count_stray_routes "final global route" 20.0
}

# Stop on a net that the repairs left without a global route
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no global route, such as [lrange $unrouted 0 4]"
}
check_placement -verbose
global_connect

# Report and save
estimate_parasitics -global_routing
report_stage 5_1_grt
report_hold 5_1_grt
report_clock_trees 5_1_grt
write_db $build_dir/5_1_grt.odb
