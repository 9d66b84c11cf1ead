# Detailed route of an ECO again, in a session of its own
# The ECO stage runs this after its own detailed route stopped with DRT-1231
# (a pin without access point). It starts from the stage's edited and
# globally routed database, removes the wires of every net on the cells that
# 5_3_eco_cleared_cells.txt names, and routes. On another DRT-1231 it writes
# the cells of the named pins to 5_3_eco_blocked_cells.txt and exits with 3,
# so that the stage can add them and run it again. A second detailed_route in
# the stage's own session is not used: on the lane, with hold buffers added
# (tests/cases/eco_hold_flood.tcl), each one in the same session stopped
# again or ended with 606 markers that no pass removed, where a route of
# every net from the same global routes ended with none.
source flow/lib/platform.tcl
source flow/lib/routes.tcl

read_db $build_dir/5_3_eco_global.odb
set block [ord::get_db_block]

# Remove the wires of the named cells' nets
set cleared 0
set cells_file [open $report_dir/5_3_eco_cleared_cells.txt r]
set cells [split [string trim [read $cells_file]] \n]
close $cells_file
foreach cell $cells {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "eco route: no cell $cell in 5_3_eco_global.odb"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "eco route: $cleared wires removed on [llength $cells] cells"

# Route, and name the cells of any pin without access point
set blocked_cells [route_detail_or_blocked_cells $report_dir/5_3_eco_drc.rpt]
if {[llength $blocked_cells] > 0} {
  set blocked [open $report_dir/5_3_eco_blocked_cells.txt w]
  puts $blocked [join $blocked_cells \n]
  close $blocked
  puts "eco route: no access point on pins of [llength $blocked_cells] cells"
  exit 3
}
if {![design_is_routed]} {
  error "eco route: some nets are not routed"
}
write_db $build_dir/5_3_eco.odb
