# Floorplan and scan check

set passed 0
set failed 0

proc verdict {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $what"
  } else {
    incr failed
    puts "FAIL  $what"
  }
}

proc finish {} {
  global passed failed
  puts "floorplan check: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# Stop on anything that can't be read, since a check that can't run fails
proc unreadable {what} {
  global failed
  incr failed
  puts "FAIL  $what"
  finish
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc figure {value} {
  return [format %.2f $value]
}

# Read the settings and the database
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {rx_lane cxl_rx_wcb}} {
  unreadable "LEVEL is rx_lane or cxl_rx_wcb"
}
set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/3_place.odb"}]
set synth_file [expr {[info exists ::env(SYNTH)] ? $::env(SYNTH) : "build/$level/1_synth.v"}]
foreach file [list flow/lib/budget.tcl flow/$level/setup.tcl $odb_file $synth_file] {
  if {![file readable $file]} {
    unreadable "$file is missing"
  }
}
if {[catch {source flow/lib/budget.tcl} message] || [catch {source flow/$level/setup.tcl} message]} {
  unreadable "flow settings: $message"
}
foreach name {lane_utilization top_utilization die_aspect lane_channel_max max_layer scan_chains scan_chain_limit} {
  if {![info exists $name]} {
    unreadable "flow setting $name is not set"
  }
}
if {[catch {read_db $odb_file} message]} {
  unreadable "$odb_file: $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "level $level, database $odb_file"

# Set the targets of the requirements and the plan
# Only the top's chains have a length limit, since each lane has exactly one
# chain per domain.
set utilization_tolerance 2.0
set channel_limit 12.0
set bank_channel {10.0 20.0}
if {$level eq "rx_lane"} {
  set target [dict create utilization 58.0 top_layer M5 supply_layer M5 chain_limit 0 chains {0 rx_clk 1 core_clk}]
} else {
  set target [dict create utilization 52.0 top_layer M7 supply_layer M7 chain_limit 1000 chains {}]
  for {set chain 16} {$chain < 31} {incr chain} {
    dict lappend target chains $chain core_clk
  }
  dict lappend target chains 31 hclk
}
set chain_limit [dict get $target chain_limit]

# Sort instances
set cells {}
set banks {}
set buffers {}
set lanes {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    if {[$master getName] eq "rx_lane"} {
      lappend lanes $inst
    } elseif {[$master getName] eq "fakeram7_256x256"} {
      lappend banks $inst
    } else {
      lappend buffers $inst
    }
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || $type eq "CORE_SPACER"} {
    incr taps
  } else {
    lappend cells $inst
  }
}
set macros [concat $lanes $banks $buffers]
puts "instances: [llength $cells] cells, $taps taps, [llength $banks] banks, [llength $buffers] store-buffer macros, [llength $lanes] lanes"

# Check the flow's settings
verdict [expr {abs($lane_utilization * 100 - 58.0) < 0.01}] "flow lane utilization [figure [expr {$lane_utilization * 100}]]% (58%)"
verdict [expr {abs($top_utilization * 100 - 52.0) < 0.01}] "flow top utilization [figure [expr {$top_utilization * 100}]]% (52%)"
verdict [expr {abs($die_aspect - 1.2) < 0.001}] "flow die aspect $die_aspect (1.2)"
verdict [expr {$lane_channel_max <= $channel_limit}] "flow lane channel at most $lane_channel_max um (at most $channel_limit)"
verdict [expr {$max_layer eq [dict get $target top_layer]}] "flow top routing layer $max_layer ([dict get $target top_layer])"
if {$chain_limit > 0} {
  verdict [expr {$scan_chain_limit > 0 && $scan_chain_limit <= $chain_limit}] "flow scan chain limit $scan_chain_limit (at most $chain_limit)"
}

# Check the database's routing layers
set top_level [$block getMaxRoutingLayer]
set top_name [[[[ord::get_db] getTech] findRoutingLayer $top_level] getName]
verdict [expr {$top_name eq [dict get $target top_layer]}] "database top routing layer $top_name ([dict get $target top_layer])"

set supply_layers {}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins above $top_name: [llength $high_pins] [lrange $high_pins 0 4]"
verdict [expr {[dict keys $supply_layers] eq [list [dict get $target supply_layer]]}] "supply pin layers [dict keys $supply_layers] ([dict get $target supply_layer])"

# Read the synthesized instances
set synth_masters {}
set stream [open $synth_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master name]} {
    dict set synth_masters [string trimleft $name \\] $master
  }
}
close $stream
if {[dict size $synth_masters] == 0} {
  unreadable "no instances in $synth_file"
}

# Measure utilization as the plan defines it
set synth_area 0.0
set placed_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict for {name master_name} $synth_masters {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    unreadable "synthesized cell $master_name is in no library of the database"
  }
  if {![$master isBlock]} {
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  # Count each flop as its scan twin, as the outline budget does
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      unreadable "no scan twin SDFHx${drive}_ASAP7_75t_$flavour in the database"
    }
    set increase [expr {[microns [$twin getWidth]] - [microns [$master getWidth]]}]
    set synth_area [expr {$synth_area + $increase * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set region_area $core_area
set macro_area 0.0
foreach inst $lanes {
  set box [$inst getBBox]
  set region_area [expr {$region_area - [microns [$box getDX]] * [microns [$box getDY]]}]
}
foreach inst [concat $banks $buffers] {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set start [expr {100.0 * ($synth_area + $macro_area) / $region_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $region_area}]
set wanted [dict get $target utilization]
puts "core [figure [microns [$core dx]]] x [figure [microns [$core dy]]] um, region [figure $region_area] um2"
puts "synthesized cells [figure $synth_area] um2, placed cells [figure $placed_area] um2, macros [figure $macro_area] um2"
verdict [expr {abs($start - $wanted) <= $utilization_tolerance}] "starting utilization [figure $start]% ($wanted +- $utilization_tolerance)"
verdict [expr {$placed >= $start}] "placed utilization [figure $placed]% (not below the start)"

# Check the outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts "die [figure [microns [$die dx]]] x [figure [microns [$die dy]]] um"
if {$level eq "cxl_rx_wcb"} {
  verdict [expr {abs($aspect - 1.2) <= 0.02}] "die aspect [format %.3f $aspect] (1.2)"
}

# Check that every supply pin is connected
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $open_supplies] == 0}] "unconnected supply pins: [llength $open_supplies] [lrange $open_supplies 0 4]"

# Check the macros' placement and keep-outs
# A keep-out is the instance's halo or a placement blockage that holds the
# macro with a margin on every side. Lanes need none, since they abut their
# channels.
proc keep_out {inst} {
  global block
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    return [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set margins [list [expr {[$box xMin] - [$area xMin]}] [expr {[$box yMin] - [$area yMin]}] \
      [expr {[$area xMax] - [$box xMax]}] [expr {[$area yMax] - [$box yMax]}]]
    if {[tcl::mathfunc::min {*}$margins] > 0} {
      return $margins
    }
  }
  return {}
}

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set intruders {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set legal [expr {$inside && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach other $macros {
    set area [$other getBBox]
    if {$other ne $inst && [$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
      lappend overlaps [$inst getName]
    }
  }
  set margins [keep_out $inst]
  if {[llength $margins] == 4} {
    lassign $margins left bottom right top
    set left [expr {[$box xMin] - $left}]
    set bottom [expr {[$box yMin] - $bottom}]
    set right [expr {[$box xMax] + $right}]
    set top [expr {[$box yMax] + $top}]
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
        lappend intruders "[$cell getName] near [$inst getName]"
      }
    }
  }
  set shown [lmap margin $margins {figure [microns $margin]}]
  verdict [expr {$legal && $fixed && ($inst in $lanes || [llength $margins] == 4)}] \
    "macro [$inst getName] [[$inst getMaster] getName] at [figure [microns [$box xMin]]] [figure [microns [$box yMin]]] [$inst getOrient] [$inst getPlacementStatus], keep-out {$shown} um"
}
if {[llength $macros] > 0} {
  verdict [expr {[llength $overlaps] == 0}] "overlapping macros: [llength $overlaps] [lrange $overlaps 0 2]"
  verdict [expr {[llength $intruders] == 0}] "cells inside macro keep-outs: [llength $intruders] [lrange $intruders 0 2]"
}

# Check the banks as mirrored pairs facing a channel
if {$level eq "cxl_rx_wcb"} {
  set rows {}
  foreach inst $banks {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  verdict [expr {[llength $banks] == 8 && [dict size $rows] == 2}] "banks: [llength $banks] in [dict size $rows] rows (8 in 2)"
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set orients [lmap inst $row {$inst getOrient}]
    set channels {}
    set paired [expr {[llength $row] == 4 && $orients eq {MY R0 MY R0}}]
    foreach {left right} $row {
      if {$right ne ""} {
        set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        lappend channels [figure $channel]
        if {$channel < [lindex $bank_channel 0] || $channel > [lindex $bank_channel 1]} {
          set paired 0
        }
      }
    }
    verdict $paired "bank row at [figure [microns $y]] um: $orients, channels $channels um (MY R0 MY R0, $bank_channel um)"
  }
}

# Check the lane column
if {$level eq "cxl_rx_wcb"} {
  set column [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $lanes]
  set order [lmap inst $column {regexp -inline {\d+} [$inst getName]}]
  set lefts [lsort -unique [lmap inst $column {[$inst getBBox] xMin}]]
  set orients [lsort -unique [lmap inst $column {$inst getOrient}]]
  set channels {}
  set widest 0.0
  foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lappend channels [figure $channel]
    set widest [expr {max($widest, $channel)}]
  }
  verdict [expr {[llength $lanes] == 8 && [join $order] eq "0 1 2 3 4 5 6 7"}] "lanes north to south: [join $order]"
  verdict [expr {[llength $lefts] == 1 && $orients eq "R0" && $widest <= $channel_limit}] "lane column: one left edge, $orients, channels $channels um (at most $channel_limit)"
}

# Check the pin sides
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

if {$level eq "rx_lane"} {
  set sides {pipe_* west rx_clk west rx_rst_n west core_clk east core_rst_n east deskew_* east cfg_* east stat_* east}
} else {
  set sides {pipe_* west rx_clk* west rx_rst_n* west fill_* east evict_* east req_* east ahb_* north hclk north hrst_n north link_* north core_clk north core_rst_n north scan_* north}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern [$bterm getName]]} {
      incr counted
      if {[side_of $bterm] ne $side} {
        lappend misplaced "[$bterm getName] [side_of $bterm]"
      }
      break
    }
  }
}
verdict [expr {$counted > 0 && [llength $misplaced] == 0}] "pin sides: $counted pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# Check each lane's PIPE pins and clock beside it, and core_clk mid-north
if {$level eq "cxl_rx_wcb"} {
  set astray {}
  foreach inst $lanes {
    set lane [regexp -inline {\d+} [$inst getName]]
    set box [$inst getBBox]
    set names [list "rx_clk\[$lane\]" "rx_rst_n\[$lane\]" "pipe_rx_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
      lappend names "pipe_rx_data\[$bit\]"
    }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        unreadable "no port $name"
      }
      set pin [$bterm getBBox]
      if {[$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} {
        lappend astray $name
      }
    }
  }
  verdict [expr {[llength $astray] == 0}] "PIPE pins outside their lane's height: [llength $astray] [lrange $astray 0 4]"
  set clock_pin [[$block findBTerm core_clk] getBBox]
  set offset [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  verdict [expr {abs($offset) <= 0.1 * [microns [$die dx]]}] "core_clk pin [figure $offset] um from the middle of the north edge"
}

# Trace scan chains
# A chain runs from scan_in through buffers and inverters to the SI pin of a
# scan cell, and from its output on to the next SI pin or to scan_out.
proc is_scan_cell {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next element after a net: {cell INST}, {port NAME}, {macro INST/PIN} or {end REASON}
proc follow {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0 && [dict size $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_scan_cell $inst] && $pin eq "SI"} {
        lappend found [list cell $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list macro "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    return [list end "[llength $found] scan loads"]
  }
  return [lindex $found 0]
}

# The functional clock ports ahead of a clock pin
proc clock_roots {iterm} {
  set roots {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne "scan_clk"} {
        dict set roots [regsub {\[\d+\]$} [$bterm getName] ""] 1
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A A1 B1 CLK}} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict keys $roots]
}

set chained {}
set chain_items {}
set wanted_chains [dict get $target chains]
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set scan_inputs $chain $bterm
  }
}
foreach chain [lsort -integer [dict keys $scan_inputs]] {
  set bterm [dict get $scan_inputs $chain]
  set length 0
  set domains {}
  set synchronizers {}
  set step [follow [$bterm getNet]]
  while {[lindex $step 0] eq "cell"} {
    set inst [lindex $step 1]
    if {[dict exists $chained [$inst getName]]} {
      set step {end "a cell met twice"}
      break
    }
    dict set chained [$inst getName] $chain
    incr length
    foreach root [clock_roots [$inst findITerm CLK]] {
      dict set domains $root 1
    }
    if {[string match *_sync_reg [$inst getName]]} {
      lappend synchronizers [$inst getName]
    }
    set step [follow [output_net $inst]]
  }
  lassign $step kind item
  if {$level eq "cxl_rx_wcb" && $chain < 16} {
    set lane [expr {$chain / 2}]
    lassign [split $item /] instance pin
    set ok [expr {$kind eq "macro" && [regexp -inline {\d+} $instance] == $lane && $pin eq "scan_in\[[expr {$chain % 2}]\]" && $length == 0}]
    verdict $ok "chain $chain: straight to $item"
    continue
  }
  if {![dict exists $wanted_chains $chain]} {
    verdict 0 "chain $chain: not planned"
    continue
  }
  set domain [dict get $wanted_chains $chain]
  set ok [expr {$kind eq "port" && $item eq "scan_out\[$chain\]" && $length > 0 && ($chain_limit == 0 || $length <= $chain_limit)}]
  set ok [expr {$ok && [dict keys $domains] eq [list $domain] && [llength $synchronizers] == 0}]
  verdict $ok "chain $chain: $length cells on [dict keys $domains] to $item, [llength $synchronizers] synchronizer stages ($domain, none)"
  dict unset wanted_chains $chain
}
set missing [expr {[dict size $wanted_chains] > 0 ? [dict keys $wanted_chains] : "none"}]
verdict [expr {[dict size $wanted_chains] == 0}] "planned chains missing: $missing"

# Check lane chain outputs at the top
if {$level eq "cxl_rx_wcb"} {
  set straight 0
  foreach inst $lanes {
    set lane [regexp -inline {\d+} [$inst getName]]
    foreach port {0 1} {
      set iterm [$inst findITerm "scan_out\[$port\]"]
      set step [follow [$iterm getNet]]
      if {$step eq [list port "scan_out\[[expr {2 * $lane + $port}]\]"]} {
        incr straight
      }
    }
  }
  verdict [expr {$straight == 16}] "lane chain outputs straight to their ports: $straight (16)"
}

# Check that every flip-flop but a synchronizer is scanned
set unscanned {}
set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_scan_cell $inst] || ([string match DFF* $master] && ![string match *_sync_reg [$inst getName]])} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unscanned [$inst getName]
    }
  }
}
verdict [expr {$flops > 0 && [llength $unscanned] == 0}] "flip-flops outside the chains, synchronizers aside: [llength $unscanned] of $flops [lrange $unscanned 0 2]"

finish
