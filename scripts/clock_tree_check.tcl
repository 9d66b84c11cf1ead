# Clock skew and insertion across both levels

# Set the targets of the requirements
set core_skew_limit 100.0
set core_insertion_limit 600.0
set rx_skew_limit 80.0
set rx_insertion_limit 350.0
puts "targets: core_clk skew $core_skew_limit ps, insertion $core_insertion_limit ps; rx_clk skew $rx_skew_limit ps, insertion $rx_insertion_limit ps in each lane"
puts "a sink's arrival is the midpoint of its early and late arrival; insertion is the late arrival"

# Collect the clock's sinks: edge-triggered registers and SRAM clock pins
# Clock gates are nodes of the tree, not sinks. An SRAM's read clock is a
# register clock in its view and its write clock is not, so every SRAM input
# that the clock reaches is taken instead.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock $clock -clock_pins] {
    if {![regexp {^(ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [clock_arrival $pin $clock]] == 2} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Summarize the arrivals of a group of sinks
proc sink_group {pins clock} {
  set late {}
  set middles {}
  set missing {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock]
    if {[llength $arrival] != 2} {
      lappend missing [get_full_name $pin]
      continue
    }
    lassign $arrival min max
    lappend middles [list [expr {($min + $max) / 2.0}] [get_full_name $pin]]
    lappend late $max
  }
  if {[llength $middles] == 0} {
    return [dict create count 0 missing $missing]
  }
  set middles [lsort -real -index 0 $middles]
  lassign [lindex $middles 0] first first_pin
  lassign [lindex $middles end] last last_pin
  return [dict create count [llength $middles] missing $missing first $first first_pin $first_pin \
    last $last last_pin $last_pin skew [expr {$last - $first}] insertion [tcl::mathfunc::max {*}$late]]
}

proc group_line {label group} {
  if {[dict get $group count] == 0} {
    return [format "  %-16s %6d sinks" $label 0]
  }
  return [format "  %-16s %6d sinks, earliest %6.1f, latest %6.1f, skew %6.1f, insertion %6.1f ps" $label \
    [dict get $group count] [dict get $group first] [dict get $group last] [dict get $group skew] [dict get $group insertion]]
}

# Split core_clk's sinks by level
sta::worst_slack_cmd max
set failed 0
set core_pins [clock_sinks core_clk]
set groups {}
set top_registers {}
set top_srams {}
dict for {lane settings} $lanes {
  dict set groups $lane {}
}
foreach pin $core_pins {
  set name [get_full_name $pin]
  set owner ""
  dict for {lane settings} $lanes {
    if {[string match "[dict get $settings prefix]*" $name]} {
      set owner $lane
      break
    }
  }
  if {$owner ne ""} {
    dict lappend groups $owner $pin
  } elseif {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend top_srams $pin
  } else {
    lappend top_registers $pin
  }
}

# Measure core_clk over both levels
puts "core_clk sinks by level"
set missing {}
if {$level eq "flat"} {
  foreach {label pins} [list "top registers" $top_registers "top SRAM pins" $top_srams] {
    set group [sink_group $pins core_clk]
    lappend missing {*}[dict get $group missing]
    puts [group_line $label $group]
    if {[dict get $group count] == 0} {
      puts "  no $label on core_clk"
      set failed 1
    }
  }
}
dict for {lane pins} $groups {
  set group [sink_group $pins core_clk]
  lappend missing {*}[dict get $group missing]
  puts [group_line $lane $group]
  if {[dict get $group count] == 0} {
    puts "  no $lane registers on core_clk"
    set failed 1
  }
}
set core [sink_group $core_pins core_clk]
lappend missing {*}[dict get $core missing]
if {[dict get $core count] == 0} {
  give_up "core_clk reaches no sink"
}
puts [group_line "all" $core]
puts "  earliest [dict get $core first_pin]"
puts "  latest   [dict get $core last_pin]"
if {[llength $missing] > 0} {
  puts "sinks without a rising core_clk arrival: [llength $missing] [lrange $missing 0 4]"
  set failed 1
}
set core_skew [dict get $core skew]
set core_insertion [dict get $core insertion]

# Measure each lane's rx_clk within the lane
puts "rx_clk sinks by lane"
set rx_skew 0.0
set rx_insertion 0.0
dict for {lane settings} $lanes {
  set clock [dict get $settings rx_clock]
  set group [sink_group [clock_sinks $clock] $clock]
  puts [group_line "$lane $clock" $group]
  if {[dict get $group count] == 0 || [llength [dict get $group missing]] > 0} {
    puts "  $clock: [dict get $group count] sinks measured, [llength [dict get $group missing]] without an arrival"
    set failed 1
    continue
  }
  if {[dict get $group skew] > $rx_skew} {
    set rx_skew [dict get $group skew]
    set rx_pins [list [dict get $group first_pin] [dict get $group last_pin]]
  }
  set rx_insertion [expr {max($rx_insertion, [dict get $group insertion])}]
}

if {[info exists rx_pins]} {
  puts "  earliest [lindex $rx_pins 0]"
  puts "  latest   [lindex $rx_pins 1]"
}

# Judge the worst figures
puts "FIGURE core_clk_skew_ps [format %.1f $core_skew]"
puts "FIGURE core_clk_insertion_ps [format %.1f $core_insertion]"
puts "FIGURE rx_clk_skew_ps [format %.1f $rx_skew]"
puts "FIGURE rx_clk_insertion_ps [format %.1f $rx_insertion]"
foreach {name value limit} [list "core_clk skew" $core_skew $core_skew_limit "core_clk insertion" $core_insertion $core_insertion_limit \
    "rx_clk skew" $rx_skew $rx_skew_limit "rx_clk insertion" $rx_insertion $rx_insertion_limit] {
  if {$value > $limit} {
    puts "  $name [format %.1f $value] ps is over $limit ps"
    set failed 1
  }
}
if {$failed} {
  puts "FAIL $check: clock trees miss their targets at $corner"
  exit 1
}
puts "PASS $check: core_clk skew [format %.1f $core_skew] ps, insertion [format %.1f $core_insertion] ps; rx_clk skew [format %.1f $rx_skew] ps, insertion [format %.1f $rx_insertion] ps"
exit 0
