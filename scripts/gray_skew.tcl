# Gray pointer delay and bit-to-bit skew

# Set the targets of the requirements
set delay_limit 800.0
set spread_limit 150.0
puts "targets: data path at most $delay_limit ps, spread between the bits of one pointer at most $spread_limit ps"
puts "a bit's arrival is its late arrival at the synchronizer, launch clock included"

# Pointers by their synchronizer pins, as the lane's constraints name them
set pointers {
  write {u_elastic_buffer.pointer_sync[*].u_write_gray_sync.stage[0]_sync_reg/D} rx
  read {u_elastic_buffer.pointer_sync[*].u_read_gray_sync.stage[0]_sync_reg/D} core
}

# Measure one bit: its launch register, launch clock arrival and arrival at the synchronizer
proc gray_bit {pin clock} {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set register [get_cells -of_objects [get_property $path startpoint]]
  set launch [clock_arrival [get_pins [get_full_name $register]/CLK] $clock]
  if {[llength $launch] != 2} {
    return {}
  }
  return [dict create register [get_full_name $register] launch [lindex $launch 1] arrival $arrival \
    delay [expr {$arrival - [lindex $launch 1]}]]
}

# Measure every pointer of every lane
# Synthesis may merge a Gray bit with an equal binary bit, such as the top
# bit, so the launch register is listed but not judged by its name.
sta::worst_slack_cmd max
set detail [open $stem.bits.txt w]
set failed 0
set worst_delay 0.0
set worst_spread 0.0
set bit_count {}
dict for {lane settings} $lanes {
  set prefix [dict get $settings prefix]
  foreach {pointer pattern domain} $pointers {
    set clock [expr {$domain eq "rx" ? [dict get $settings rx_clock] : "core_clk"}]
    set pins [get_pins -quiet $prefix$pattern]
    if {[llength $pins] == 0} {
      puts "  $lane $pointer pointer: no synchronizer pins $prefix$pattern"
      set failed 1
      continue
    }
    set bits {}
    foreach pin $pins {
      set bit [gray_bit $pin $clock]
      if {[llength $bit] == 0} {
        puts "  $lane $pointer pointer: [get_full_name $pin] has no path from $clock"
        set failed 1
        continue
      }
      puts $detail [format "%s %s %s <- %s: launch %.1f, arrival %.1f, data path %.1f ps" $lane $pointer \
        [get_full_name $pin] [dict get $bit register] [dict get $bit launch] [dict get $bit arrival] [dict get $bit delay]]
      lappend bits $bit
    }
    if {[llength $bits] == 0} {
      continue
    }
    dict set bit_count $pointer [llength $bits]
    set arrivals [lmap bit $bits {dict get $bit arrival}]
    set delays [lmap bit $bits {dict get $bit delay}]
    set launches [lmap bit $bits {dict get $bit launch}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set delay [tcl::mathfunc::max {*}$delays]
    set launch_skew [expr {[tcl::mathfunc::max {*}$launches] - [tcl::mathfunc::min {*}$launches]}]
    set worst_delay [expr {max($worst_delay, $delay)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts [format "  %-8s %-5s pointer, %d bits on %-9s longest data path %6.1f ps, spread %6.1f ps (launch clock skew %5.1f ps)" \
      $lane $pointer [llength $bits] $clock $delay $spread $launch_skew]
  }
}

close $detail
puts "bits and their launch registers in $stem.bits.txt"

# Judge the worst pointer
if {[dict size $bit_count] != 2} {
  give_up "the write and read pointers were not both found"
}
puts "FIGURE gray_delay_ps [format %.1f $worst_delay]"
puts "FIGURE gray_spread_ps [format %.1f $worst_spread]"
if {$worst_delay > $delay_limit} {
  puts "  data path [format %.1f $worst_delay] ps is over $delay_limit ps"
  set failed 1
}
if {$worst_spread > $spread_limit} {
  puts "  spread [format %.1f $worst_spread] ps is over $spread_limit ps"
  set failed 1
}
if {$failed} {
  puts "FAIL $check: Gray pointers miss their targets at $corner"
  exit 1
}
puts "PASS $check: longest data path [format %.1f $worst_delay] ps, widest spread [format %.1f $worst_spread] ps"
exit 0
