# Lane ECO on the routed database

# Repair setup on the extracted wires by sizing and threshold swaps only
# A margin of 10 ps, to cover sign-off's extraction reading about 5 ps worse
# than the flow's, stopped the repair on a net whose global route reached 2
# of its 57 pins (RSZ-0074), so the sizing keeps no margin.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Return the capture registers' earliest and the other sinks' latest rx_clk arrival at SS
proc capture_window {} {
  set earliest 1.0
  set latest 0.0
  dict for {pin corners} [dict get [::clock_arrival::latencies] rx_clk] {
    set time [dict get $corners SS]
    if {[string match u_capture.raw_* [sta::get_full_name $pin]]} {
      set earliest [expr {min($earliest, $time)}]
    } else {
      set latest [expr {max($latest, $time)}]
    }
  }
  return [list [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
}

# Lengthen the PIPE capture branch on the extracted wires
# The tree stage sets the branch on placement estimates and leaves 40 ps for
# the routed tree to spread. Global routes took some elastic-buffer row trees
# round congestion (one row's gate net took 157 um of guides for 25 um of
# half-perimeter), and the lane's latest rx_clk sink then came 97 ps after
# the capture registers. A delay stage goes in beside the capture buffer, on
# its short feed net, so the extracted wires of the tree stay valid for the
# next measurement. The window is held to 70 ps, 10 ps inside the target,
# for the ECO's own detailed route.
set block [ord::get_db_block]
set capture_buffer [$block findInst rx_clk_capture_buffer]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set stage 0} {$stage < 4} {incr stage} {
  lassign [capture_window] earliest latest
  puts [format "eco: PIPE capture at %.1f ps, latest rx_clk sink at %.1f ps" $earliest $latest]
  if {$latest - $earliest <= 70.0} {
    break
  }
  set feed_net [odb::dbNet_create $block rx_clk_capture_feed_eco_$stage]
  $feed_net setSigType CLOCK
  set delay_buffer [odb::dbInst_create $block $delay_master rx_clk_capture_delay_eco_$stage]
  [$delay_buffer findITerm A] connect [[$capture_buffer findITerm A] getNet]
  [$delay_buffer findITerm Y] connect $feed_net
  [$capture_buffer findITerm A] disconnect
  [$capture_buffer findITerm A] connect $feed_net
  $delay_buffer setLocation {*}[$capture_buffer getLocation]
  $delay_buffer setPlacementStatus PLACED
  incr edits
}

# Give each scan input the tester's minimum delay against the earlier tree
# Shift mode times scan_in from the mean arrival over every scan_clk sink
# with no minimum delay, and the functional constraints bound the scan inputs
# like asynchronous pins with no hold check, so their hold is repaired here.
# The mean over both trees lies between the two trees' own means: taken at
# the rx_clk mean, scan_in[0] missed sign-off's shift hold by 5.5 ps at FF,
# measured from a core_clk register 20 ps ahead of it.
set reference_clock core_clk
foreach clock {core_clk rx_clk} {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  set mean($clock) [dict get $means SS]
}
if {$mean(rx_clk) < $mean(core_clk)} {
  set reference_clock rx_clk
}
puts [format "eco: scan inputs timed from the %s mean, %.1f ps (core_clk %.1f, rx_clk %.1f)" $reference_clock \
  [expr {$mean($reference_clock) * 1e12}] [expr {$mean(core_clk) * 1e12}] [expr {$mean(rx_clk) * 1e12}]]
# Shift mode also reaches the rx_clk tree from the scan_clk port on the east
# edge, a wire that functional timing does not see: with the rx_clk
# multiplexer at its pin on the west, scan_in[0] missed shift hold by 7.0 ps
# at FF against this reference, and with 20 ps more the lane built at
# e5c96f2 still missed it by 3.1 ps in the project's flat timing, so the
# scan inputs keep 30 ps more.
foreach port {scan_in[0] scan_in[1]} {
  unset_path_exceptions -hold -from [get_ports $port]
  set_input_delay {*}[at_mean_arrival $reference_clock] -min -30 [get_ports $port]
}

# Find the nets near the slew limit
# The detailed route lengthens a few nets after the global-route repair, and
# sign-off's extraction reads their slew a few picoseconds above the flow's,
# so every net above 90% of the limit is treated here.
set slew_floor [expr {0.9 * [sta::max_slew_check_limit]}]
set slow_drivers {}
set slow_ports {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] < $slew_floor || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    lappend slow_ports [get_full_name [get_ports -of_objects $net]]
  } else {
    lappend slow_drivers [get_full_name $driver]
  }
}
set slow_drivers [lsort -unique $slow_drivers]
set slow_ports [lsort -unique $slow_ports]
puts "eco: [llength $slow_drivers] drivers and [llength $slow_ports] ports above [format %.1f $slew_floor] ps of slew"

# Size up the scan flip-flops among them
# The repairs never size a flip-flop (SDF* is kept from them), so every one
# stays SDFHx1. The chain order sorts a branch on the position along a strip
# ahead of the strip, so a link can jump two strips, over 20 um, to a scan
# input away from the driver's read multiplexer input. Each such driver takes
# the weakest stronger SDFH of its flavour that brings its loads under the
# floor on the extracted wires, and the hold repair below covers the faster
# shift paths.
set sized_flops {}
foreach name $slow_drivers {
  set cell [get_cells -of_objects [get_pins $name]]
  set master [get_property $cell ref_name]
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  for {set stronger [expr {$drive + 1}]} {$stronger <= 4} {incr stronger} {
    replace_cell $cell [lindex [get_lib_cells */SDFHx${stronger}_ASAP7_75t_$flavour] 0]
    set worst 0.0
    foreach load $loads {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst < $slew_floor} {
      break
    }
  }
  puts [format "eco: %s sized from %s to %s, load slew now %.1f ps" $name $master [get_property $cell ref_name] $worst]
  lappend sized_flops $name
}
if {[llength $sized_flops] > 0} {
  incr edits
}

# Repair the hold misses that extraction shows, at both corners
# The scan enable is freed so the shift paths are repaired too.
if {[sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  set_case_analysis 0 [get_ports scan_en]
  incr edits
}
if {$edits > 0} {
  detailed_placement
}

# Swap their other cell drivers to SLVT
# The SLVT flavour has the same footprint and pins, so no wire moves. The
# hold repair has already run, so a driver with little hold slack is kept.
foreach name $slow_drivers {
  if {$name in $sized_flops} {
    continue
  }
  set cell [get_cells -of_objects [get_pins $name]]
  set master [get_property $cell ref_name]
  set hold_slack [get_property [get_pins $name] slack_min]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential] || ![regexp {^(.*)_(L|R)$} $master -> base]
      || ($hold_slack ne "INF" && $hold_slack < 20)} {
    puts "eco: slew driver $name ($master, hold slack $hold_slack ps) left as it is"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */${base}_SL] 0]
  puts "eco: $name swapped from $master to ${base}_SL"
}

# Buffer their ports at the pins
# buffer_ports skips an input under case analysis, which left scan_mode
# driving its loads across the whole lane. Every other cell is locked while
# the buffers are legalized, so no routed cell moves for them.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set core [$block getCoreArea]
foreach name $slow_ports {
  set bterm [$block findBTerm $name]
  set pin_box [$bterm getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_buffer
}
if {[llength $slow_ports] > 0} {
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  puts "eco: buffered the ports $slow_ports"
  incr edits
}
