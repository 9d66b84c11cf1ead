# Port buffers through the lane boundary

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read both final databases
set case_file [setting CASE ""]
set files [dict create \
  rx_lane [setting LANE_ODB build/rx_lane/6_final.odb] \
  cxl_rx_wcb [setting TOP_ODB build/cxl_rx_wcb/6_final.odb]]
puts "target: every top input other than a clock that runs straight into a lane meets a buffer as the first cell inside it"
set blocks [dict create]
dict for {level file} $files {
  if {![file readable $file]} {
    puts "FAIL port_buffers: $file is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    puts "FAIL port_buffers: $file can't be read: $message"
    exit 1
  }
  dict set blocks $level [[$db getChip] getBlock]
}
set lane_block [dict get $blocks rx_lane]
set top_block [dict get $blocks cxl_rx_wcb]

# Apply a bad input's edit
if {$case_file ne ""} {
  source $case_file
}

# Find the lane inputs whose every load is a buffer
set buffered [dict create]
set lane_inputs 0
foreach bterm [$lane_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr lane_inputs
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set first_cells [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  set only_buffers [expr {[llength $first_cells] > 0}]
  foreach master $first_cells {
    if {![string match BUF* $master]} {
      set only_buffers 0
    }
  }
  dict set buffered [$bterm getName] [list $only_buffers $first_cells]
}
puts "rx_lane: $lane_inputs signal inputs, [llength [lsearch -all -index 0 [dict values $buffered] 1]] of them buffered as their first cell"

# Follow each top input that reaches a lane pin
set through_lanes 0
set misses {}
foreach bterm [$top_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set lane_pins {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "rx_lane"} {
      lappend lane_pins [$iterm getMTerm]
    } else {
      lappend other_loads [$master getName]
    }
  }
  if {[llength $lane_pins] == 0} {
    continue
  }
  incr through_lanes
  if {[llength $other_loads] > 0} {
    lappend misses "[$bterm getName] also drives top cells ($other_loads) without a buffer of its own"
    continue
  }
  foreach mterm $lane_pins {
    set pin [$mterm getName]
    if {![dict exists $buffered $pin]} {
      lappend misses "[$bterm getName] reaches lane pin $pin, which the lane's database lacks"
    } elseif {![lindex [dict get $buffered $pin] 0]} {
      lappend misses "[$bterm getName] reaches lane pin $pin, whose first cells are [lindex [dict get $buffered $pin] 1]"
    }
  }
}

# Report
puts "cxl_rx_wcb: $through_lanes top inputs run straight into lane pins"
puts "FIGURE port_buffers_through_lanes $through_lanes"
puts "FIGURE port_buffers_missing [llength $misses]"
foreach miss [lrange $misses 0 9] {
  puts "  $miss"
}
if {$through_lanes == 0} {
  puts "FAIL port_buffers: no top input reaches a lane"
  exit 1
}
if {[llength $misses] > 0} {
  puts "FAIL port_buffers: [llength $misses] top inputs reach a lane without a buffer"
  exit 1
}
puts "PASS port_buffers: each of the $through_lanes top inputs into the lanes meets a buffer as the first cell inside the lane"
exit 0
