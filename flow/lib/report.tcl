# Stage reports

# Count standard cells, their area, the SLVT share and the macro areas
proc cell_summary {} {
  global blocks
  set summary [dict create cells 0 area 0.0 slvt 0 sram_area 0.0 block_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      if {[lsearch -exact $blocks [$master getName]] >= 0} {
        dict set summary block_area [expr {[dict get $summary block_area] + $size}]
      } else {
        dict set summary sram_area [expr {[dict get $summary sram_area] + $size}]
      }
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    dict incr summary cells
    dict set summary area [expr {[dict get $summary area] + $size}]
    if {[string match *_SL [$master getName]]} {
      dict incr summary slvt
    }
  }
  return $summary
}

# Sum the negative slack of one clock's endpoints
proc group_tns {clock_name} {
  set total 0.0
  foreach path [find_timing_paths -path_group $clock_name -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Count the cell stages of a path after its launching register
proc logic_depth {path} {
  set outputs 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path startpoint]
  if {[string first / [get_full_name $start]] >= 0} {
    incr outputs -1
  }
  return $outputs
}

# Count the endpoints that no constraint reaches
proc unconstrained_count {report_file} {
  check_setup -verbose -unconstrained_endpoints > $report_file
  set file [open $report_file r]
  set text [read $file]
  close $file
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  return 0
}

# Write the summary, the worst paths and the slack of every clock
proc report_stage {stage} {
  global report_dir
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set summary [cell_summary]
  set used [expr {[dict get $summary area] + [dict get $summary sram_area]}]
  set free [expr {$core_area - [dict get $summary block_area]}]

  set file [open $report_dir/${stage}_summary.txt w]
  puts $file "die_um [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]]"
  puts $file "core_um [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]]"
  puts $file "cells [dict get $summary cells]"
  puts $file "cell_area_um2 [format %.1f [dict get $summary area]]"
  puts $file "sram_area_um2 [format %.1f [dict get $summary sram_area]]"
  puts $file "block_area_um2 [format %.1f [dict get $summary block_area]]"
  puts $file "utilization_pct [format %.1f [expr {100.0 * $used / $free}]]"
  puts $file "slvt_share_pct [format %.1f [expr {100.0 * [dict get $summary slvt] / [dict get $summary cells]}]]"
  puts $file "unconstrained_endpoints [unconstrained_count $report_dir/${stage}_unconstrained.txt]"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    # Read the worst path before the next search releases it
    set worst [lindex $paths 0]
    set wns [get_property $worst slack]
    set route "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    set depth [logic_depth $worst]
    puts $file "wns_${name}_ps [format %.1f $wns]"
    puts $file "tns_${name}_ps [format %.1f [group_tns $name]]"
    puts $file "worst_${name} $route, $depth stages"
  }
  puts $file "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
  close $file

  report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
  puts [exec cat $report_dir/${stage}_summary.txt]
}

# Write the clock skew and latency of each clock
proc report_clock_trees {stage} {
  global report_dir
  report_clock_skew -setup -digits 1 > $report_dir/${stage}_clock_skew.txt
  report_clock_skew -hold -digits 1 >> $report_dir/${stage}_clock_skew.txt
  report_clock_latency -digits 1 > $report_dir/${stage}_clock_latency.txt
}

# Write the worst hold paths
proc report_hold {stage} {
  global report_dir
  report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold.txt
}
