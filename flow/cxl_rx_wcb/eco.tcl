# Top ECO on the routed database

# Keep the global routes of every net whose pins kept their places
# With only the clock nets' routes kept (c54ecde), the full global route
# moved the signal nets that the ECO did not touch, and the worst path went
# from -23.2 ps on the ECO's estimate to -98.4 ps, through wires rerouted
# round busy cells. Cells that the ECO did not add or resize are held in
# place while the new ones are legalized, so that their nets keep their pins.
set keep_global_routes 1

# Keep the clock nets' global routes through the new global route
# Routed again with the rest, the top of a2a7815 went from 89.5 ps of
# core_clk skew across both levels to 126.1 ps, and its worst path was
# launched 85 ps after its capture.
set keep_clock_routes 1

# Delay the clocks of registers that miss setup with time to spare after them
# Their leaf buffers reach them early, such as u_request_arbiter.credits_owed,
# which the req_ready budget from the mean arrival reached 81 ps after its
# clock on the top of a2a7815. Each leaf's late registers get buffers ahead
# of their clock pins, one at a time while the paths that they start keep
# 100 ps more than the delay and they stay ahead of the latest register.
# Registers on port paths must stay within 50 ps of the mean arrival, so
# they end at most 35 ps after it: without that bound the ECO of 845d00a
# clocked u_request_arbiter.credits_owed 75.6 ps after the mean at SS.
proc on_port_path {register} {
  set data [get_pins -of_objects $register -filter "name == D"]
  if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $data]] > 0} {
    return 1
  }
  return [expr {[llength [find_timing_paths -from $register -to [all_outputs]]] > 0}]
}

proc delay_early_captures {cell max_delay port_offset} {
  set port_bound [expr {[mean_clock_arrival core_clk SS] + $port_offset}]
  set latest 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} {
      set latest $arrival
    }
  }

  set groups [dict create]
  foreach data_pin [get_pins -hierarchical */D] {
    set slack [get_property $data_pin slack_max]
    if {$slack eq "INF" || $slack >= -5.0} {
      continue
    }
    set register [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    if {[llength $clock_pin] != 1 || [llength $outputs] == 0} {
      continue
    }
    set spare 1e9
    foreach output $outputs {
      set output_slack [get_property $output slack_max]
      if {$output_slack ne "INF"} {
        set spare [expr {min($spare, $output_slack)}]
      }
    }
    set room [expr {min($spare - 100.0, $latest - [get_property $clock_pin arrival_max_rise])}]
    if {$room < 10.0} {
      continue
    }
    if {[on_port_path $register]} {
      set room [expr {min($room, $port_bound - [get_property $clock_pin arrival_max_rise])}]
      if {$room < 10.0} {
        continue
      }
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin [expr {-$slack}] $room]
  }

  set inserted 0
  dict for {leaf members} $groups {
    set pins [lmap member $members {lindex $member 0}]
    set need [expr {min($max_delay, 15.0 + [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]])}]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set start [get_property [lindex $pins 0] arrival_max_rise]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [ord::dbu_to_microns [lindex $location 0]] / [llength $pins]}]
      set y [expr {$y + [ord::dbu_to_microns [lindex $location 1]] / [llength $pins]}]
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    set added 0.0
    set step_delay 40.0
    while {$added < $need && $added + $step_delay <= $room && $added < $max_delay} {
      set name "useful_skew_$inserted"
      insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name $name
      set net [get_nets -of_objects [lindex $pins 0]]
      [sta::sta_to_db_net $net] setSigType CLOCK
      incr inserted
      set step_delay [expr {[get_property [lindex $pins 0] arrival_max_rise] - $start - $added}]
      set added [expr {$added + $step_delay}]
    }
    puts [format "useful skew: %s, %d registers %.1f ps later (%.1f ps wanted)" $leaf [llength $pins] \
      [expr {[get_property [lindex $pins 0] arrival_max_rise] - $start}] $need]
  }
  puts "useful skew: $inserted buffers on [dict size $groups] leaf nets"
  return $inserted
}
if {[delay_early_captures BUFx2_ASAP7_75t_L 70.0 35.0] > 0} {
  incr edits
}

# Repair slew and capacitance on the extracted wires, with a margin
# The margin covers the new global route that follows. On the top of
# a2a7815 the nets repaired at 10% came back with 192 slews over the limit,
# at a median of 366 ps and up to 640 ps: a BUFx2 driving four OAI22 gates of
# the banks' write-data selection along 86 um of one row had 49.3 fF of wire
# once routed again. The cap margin covers sign-off's own extraction.
repair_design -slew_margin 40 -cap_margin 10
incr edits

# Split the long nets whose far loads still miss the slew limit
# repair_design judges each net at its driver. On the top of c54ecde it left
# 106 pins over sign-off's 320 ps limit at SS, up to 0.646 ns, nearly all
# OAI22 gates of the banks' write-data selection whose BUFx2 driver met the
# limit while its wire ran 86 um across two bank columns. Buffering every net
# over 60 um instead added 8,238 buffers and cost 140 ps (run record 09), so
# only the nets that miss are split.
# The loads that read over 250 ps are grouped by place, and each group more
# than 20 um from the driver gets a buffer halfway between the driver and the
# group, so that each half carries about a quarter of the wire's delay. With
# one buffer for all of a net's missing loads (08dcac3), a net whose loads
# all missed got its buffer beside the near ones, and it still drove the far
# bank column 85 um away; scan_mode's buffer drove lanes 5 to 7, 171 um away.
proc load_groups {pins reach} {
  set groups {}
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lset groups $index 2 [concat $members [list [list $pin $x $y]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $pin $x $y]]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

proc buffer_far_loads {cell target} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  set inserted 0
  set worst 0.0
  dict for {name pins} $nets {
    set net [get_nets $name]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      puts "far loads: $name has no single cell driver, left to sign-off"
      continue
    }
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set driver_location [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation]
    set driver_x [ord::dbu_to_microns [lindex $driver_location 0]]
    set driver_y [ord::dbu_to_microns [lindex $driver_location 1]]

    # Find the groups of loads away from the driver
    set far_groups {}
    set all_x 0.0
    set all_y 0.0
    foreach members [load_groups $pins 15.0] {
      set group_x [lmap member $members {lindex $member 1}]
      set group_y [lmap member $members {lindex $member 2}]
      set all_x [expr {$all_x + [tcl::mathop::+ {*}$group_x]}]
      set all_y [expr {$all_y + [tcl::mathop::+ {*}$group_y]}]
      set x [expr {[tcl::mathop::+ {*}$group_x] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}$group_y] / [llength $members]}]
      if {abs($x - $driver_x) + abs($y - $driver_y) > 20.0} {
        lappend far_groups [list $x $y [lmap member $members {lindex $member 0}]]
      }
    }

    # Take every missing load together when all sit near the driver
    if {[llength $far_groups] == 0} {
      set far_groups [list [list [expr {$all_x / [llength $pins]}] [expr {$all_y / [llength $pins]}] $pins]]
    }

    # Place a buffer halfway to each group
    foreach group $far_groups {
      lassign $group x y loads
      set buffer "far_load_$inserted"
      insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
        -location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
        -buffer_name $buffer -net_name $buffer
      incr inserted
    }
  }
  puts [format "far loads: %d buffers on %d nets, worst load slew before them %.1f ps" \
    $inserted [dict size $nets] $worst]
  return $inserted
}
buffer_far_loads BUFx4_ASAP7_75t_L 250.0

# Give the new nets estimated wires, and the routed nets their extraction again
# The resizer has no parasitics for the nets that the ECO adds, so the repairs
# below saw them as bare pins. On the routed top of 830a0ae, setup read
# -62.6 ps with them bare and -82.6 ps with them estimated, and the hold
# repair put in 3,111 buffers where 410 met the same 1,555 endpoints on
# estimated wires (scratch ECO runs). The estimate replaces every net's
# parasitics, so the extracted SPEF is read back over the nets that it holds.
proc estimate_new_nets {} {
  global build_dir
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/5_2_route.spef
  }
}
estimate_new_nets

# Repair setup by sizing and threshold swaps only
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  limit_slvt 0.25 20
  incr edits
}

# Give the AHB and scan outputs the shift mode's hold reference
# Shift mode times the hold of every output from the mean scan_clk arrival,
# which the core_clk tree sets. The functional constraints time the AHB
# outputs from the hclk mean, 0.2 to 0.3 ns earlier, and give scan_out no hold
# check, so the repair below did not see these shift misses. The outputs get
# a second minimum delay, 60 ps after the core_clk mean, because scan_clk
# reaches the clock muxes later than core_clk: the shift mean lay 25 ps after
# the functional core_clk mean at FF and 51 ps after it at SS. scan_out also
# gets a zero maximum delay on that clock, since the minimum delay alone
# removes the 800 ps bound on its setup side.
set shift_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]
set reference [at_mean_arrival core_clk]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min -add_delay -60 $shift_outputs
set_output_delay {*}$reference -max -add_delay 0 [get_ports {scan_out[*]}]

# scan_out[31] ends the hclk chain on an AHB request field register, whose
# paths to core_clk have no hold check (AHB request fields into core_clk), so
# the delay above left it untimed, and sign-off of the top built from e5c96f2
# read a shift hold miss of 0.201 ns at SS there: the hclk tree reaches that
# register about 0.29 ns before the core_clk mean. It gets the same
# requirement from the hclk mean, moved by the larger of the two corners'
# gaps between the means.
set gap 0.0
foreach corner {SS FF} {
  set gap [expr {max($gap, [mean_clock_arrival core_clk $corner] - [mean_clock_arrival hclk $corner])}]
}
puts [format "eco: scan_out\[31\] held %.1f ps after the hclk mean" [expr {60.0 + $gap}]]
set_output_delay {*}[at_mean_arrival hclk] -min -add_delay [expr {-60.0 - $gap}] [get_ports {scan_out[31]}]

# Give the core_clk chains' scan inputs a hold requirement from the core_clk mean
# The functional constraints bound scan_in like asynchronous pins with no
# hold check, and sign-off of the top built from e5c96f2 read a shift hold
# miss of 52 ps at scan_in[17]. Shift mode times scan_in from the mean over
# every scan_clk sink, which lay 25 ps (FF) to 51 ps (SS) after the core_clk
# mean; 10 ps more covers the wire from the scan_clk port. The lanes' scan
# inputs, scan_in[0] to [15], are repaired inside the lanes, and the hclk
# chain's first register is clocked before either mean.
set core_scan_inputs [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]
  scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
unset_path_exceptions -hold -from $core_scan_inputs
set_input_delay {*}$reference -min -10 $core_scan_inputs

# Repair the hold misses at both corners, with the scan enable free
# The inputs of the banks and of the register files (clock pins wclk and
# rclk) are repaired to 30 ps more; the top of c54ecde, which gave the margin
# only to pins named clk, missed hold by 21.5 ps at FF on a store-buffer
# register file's write data. After the new global and
# detailed route, the top of 845d00a missed hold by 32.8 ps at FF on bank
# write data that this repair had met (u_wcb.u_banks.store_held[118] to
# bank 4), and the top of 5662633 by 20.2 ps.
# Every endpoint is repaired to 10 ps of margin. At 5 ps, the top of 830a0ae
# (ECO of 08dcac3) came out of the detailed route with 107 hold misses at FF,
# up to 8.3 ps (u_link.u_assembler.word_header[2] to flit_header[2]). At 15 ps
# with the new nets bare, the same top took 7,536 hold buffers, and the
# global route read setup 33 ps worse through one of them on req_ready.
set sram_clock_pins {}
foreach master $macro_masters {
  set macros [get_cells -hierarchical -filter "ref_name == $master"]
  lappend sram_clock_pins {*}[get_pins -of_objects $macros -filter "name == clk || name == wclk || name == rclk"]
}
puts "eco: [llength $sram_clock_pins] SRAM and register-file clock pins with 30 ps more hold uncertainty"
set_clock_uncertainty -hold 40 $sram_clock_pins
if {[sta::worst_slack_cmd min] < 0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]
  incr edits
}
unset_clock_uncertainty -hold $sram_clock_pins

# Split the far loads again, now with the added nets' wires
# On the top of 830a0ae this pass found 106 nets still over 250 ps, most of
# them far-load and hold buffers' own nets, and took the global route's slew
# misses from 89 to 61 and its worst setup from -72.7 ps to -66.7 ps.
estimate_new_nets
if {[buffer_far_loads BUFx4_ASAP7_75t_L 250.0] > 0} {
  incr edits
}
if {$edits > 0} {
  place_around_clock_cells $signal_routes $clock_routes
}
