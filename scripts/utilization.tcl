# Utilization of each level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc figure {value} {
  return [format %.1f $value]
}

# Read the flow's reader of synthesis reports
# It counts every flop as its scan twin, from the kit's cell LEFs.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/lib/budget.tcl

# Set the plan's starting targets
# The outline is sized from the synthesized cells with every flop counted as
# its scan twin, so the starting figure is
# held to the target with the floorplan check's tolerance. Placement, the
# clock trees and repair add cells later, so the final figure is only shown.
set tolerance 2.0
set case_file [setting CASE ""]
set levels [list \
  rx_lane [dict create target 58.0 odb [setting LANE_ODB build/rx_lane/6_final.odb] \
    stat [setting LANE_STAT build/rx_lane/reports/synth_stat.txt]] \
  cxl_rx_wcb [dict create target 52.0 odb [setting TOP_ODB build/cxl_rx_wcb/6_final.odb] \
    stat [setting TOP_STAT build/cxl_rx_wcb/reports/synth_stat.txt]]]
puts "lane: cell area over the lane core; top: cell and SRAM area over the core less the lane outlines"
puts "starting targets: rx_lane 58%, cxl_rx_wcb 52%, each within $tolerance points"

set failed 0
foreach {level settings} $levels {
  set file [dict get $settings odb]
  set stat [dict get $settings stat]
  set target [dict get $settings target]

  # Read the database and the synthesis report
  set missing 0
  foreach input [list $file $stat] {
    if {![file readable $input]} {
      puts "$level: $input is missing"
      set missing 1
    }
  }
  if {$missing} {
    set failed 1
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    puts "$level: $file can't be read: $message"
    set failed 1
    continue
  }
  if {[catch {synth_cells $stat} synthesized]} {
    puts "$level: $stat: $synthesized"
    set failed 1
    continue
  }
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDefUnits])}]

  # Apply a bad input's edit
  if {$case_file ne ""} {
    source $case_file
  }

  # Sum the areas of the placed instances
  # Taps, fill and decap take no part, and lanes are taken off the region.
  set cell_area 0.0
  set sram_area 0.0
  set lane_area 0.0
  set lane_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      if {[$master getName] eq "rx_lane"} {
        set lane_area [expr {$lane_area + $area}]
        incr lane_count
      } else {
        set sram_area [expr {$sram_area + $area}]
      }
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set region [expr {$core_area - $lane_area}]
  if {$region <= 0} {
    puts "$level: no core area left in $file"
    set failed 1
    continue
  }
  if {$level eq "cxl_rx_wcb" && $lane_count != 8} {
    puts "$level: $lane_count lanes, not 8"
    set failed 1
  }

  # Compare the starting and final figures
  set start [expr {100.0 * ([dict get $synthesized area] + $sram_area) / $region}]
  set final [expr {100.0 * ($cell_area + $sram_area) / $region}]
  puts "$level: $file, core [figure $core_area] um2, lanes [figure $lane_area] um2, region [figure $region] um2"
  puts "  synthesized cells [figure [dict get $synthesized area]] um2, placed cells [figure $cell_area] um2, SRAMs [figure $sram_area] um2"
  puts "  starting [figure $start]% (target [figure $target]%), final [figure $final]%"
  puts "FIGURE utilization_start_${level}_pct [figure $start]"
  puts "FIGURE utilization_final_${level}_pct [figure $final]"
  if {abs($start - $target) > $tolerance} {
    puts "  $level: starting utilization [figure $start]% is more than $tolerance points from [figure $target]%"
    set failed 1
  }
  odb::dbDatabase_destroy $db
}

if {$failed} {
  puts "FAIL utilization"
  exit 1
}
puts "PASS utilization: both levels start within $tolerance points of the plan"
exit 0
