# Detailed routing stage in chunks of passes
source flow/lib/platform.tcl

# Save the wires after each chunk, and go on from them when the stage runs again
# The top's route takes longer than a working session, and a route stopped
# before its end leaves nothing. Each chunk runs in a session of its own, since
# a second detailed_route in one session does not start clean. A saved chunk is
# taken only when it grew from the same global routes. ROUTE_CHUNK_PASSES lists
# the passes of each chunk, and its last entry repeats. Each chunk starts the
# router's own order of passes again, so chunks that are too short never reach
# its later passes: on the lane, a route taken up after 4 passes (7 violations)
# ended clean 4 passes later, but one taken up after 2 passes (518) still had
# 343 after 2 more, where an unbroken route had 7.
set global_db $build_dir/5_1_grt.odb
set partial_db $build_dir/5_2_route_partial.odb
set progress_file $build_dir/5_2_route_partial.txt
set chunk_db $build_dir/5_2_route_chunk.odb
set status_file $report_dir/5_2_route_chunk.txt
set max_passes 65
set chunk_plan $max_passes
if {[info exists ::env(ROUTE_CHUNK_PASSES)]} {
  set chunk_plan $::env(ROUTE_CHUNK_PASSES)
}
set global_key [lindex [exec sha256sum $global_db] 0]
set openroad [expr {[info exists ::env(OPENROAD)] && $::env(OPENROAD) ne "" ? $::env(OPENROAD) : "openroad"}]

# Pick up a saved chunk of the same global routes
set passes_done 0
set route_from $global_db
if {[file exists $partial_db] && [file exists $progress_file]} {
  set file [open $progress_file r]
  lassign [string trim [read $file]] saved_key saved_passes
  close $file
  if {$saved_key eq $global_key} {
    set route_from $partial_db
    set passes_done $saved_passes
    puts "route: going on from the saved wires after $passes_done passes"
  } else {
    puts "route: the saved wires grew from other global routes, starting again"
  }
}

# Route chunk by chunk until no marker is left
# The plan's chunks are counted from the first pass, also after a stop.
while {1} {
  set planned 0
  foreach chunk $chunk_plan {
    incr planned $chunk
    if {$planned > $passes_done} {
      break
    }
  }
  while {$planned <= $passes_done} {
    incr planned [lindex $chunk_plan end]
  }
  set passes [expr {min($planned, $max_passes) - $passes_done}]
  puts "route: passes [expr {$passes_done + 1}] to [expr {$passes_done + $passes}]"
  file delete -force $status_file
  exec env ROUTE_FROM=$route_from ROUTE_TO=$chunk_db ROUTE_PASSES=$passes ROUTE_STATUS=$status_file \
    $openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/route_chunk.tcl >@ stdout 2>@ stderr
  incr passes_done $passes
  set file [open $status_file r]
  set status [string trim [read $file]]
  close $file
  if {![regexp {^routed (\d) markers (\d+)$} $status -> routed markers]} {
    error "unreadable chunk status: $status"
  }
  puts "route: $markers markers at the end of the chunk, which stops early once clean"
  if {$markers == 0 || $passes_done >= $max_passes} {
    break
  }
  file rename -force $chunk_db $partial_db
  set file [open $progress_file w]
  puts $file "$global_key $passes_done"
  close $file
  set route_from $partial_db
}

# Stop on an open net
if {!$routed} {
  error "some nets are not routed"
}
set file [open $report_dir/5_2_route_summary.txt w]
puts $file "router_markers $markers"
close $file
file rename -force $chunk_db $build_dir/5_2_route.odb
file delete -force $partial_db $progress_file
