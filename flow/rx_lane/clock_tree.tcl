# Lane clock trees

# Build rx_clk and core_clk from their clock multiplexers
# Both trees are small enough for one level of sink clusters under an LVT root.
# The nets keep the default rule: the builder's double spacing on the root of
# every gated row (142 nets across the elastic buffer and the deskew FIFO)
# left the detailed router 1,770 markers after three passes, and each net is
# under 100 um long.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Move the PIPE capture registers to an early branch off the clock multiplexer
# The PHY launches on the rx_clk edge at the pin with no minimum delay, so a
# capture clock at the full insertion would need about 260 ps of hold delay
# on every PIPE bit. The branch is then lengthened until the registers sit
# just inside the lane's 80 ps of rx_clk skew, and the constraints list them
# as clocked apart.
set block [ord::get_db_block]
set root_net [[[$block findInst u_rx_clock_mux.clock_select] findITerm Y] getNet]
set capture_flops {}
foreach inst [$block getInsts] {
  if {[string match u_capture.raw_* [$inst getName]]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 33} {
  error "found [llength $capture_flops] PIPE capture registers, not 33"
}
set capture_net [odb::dbNet_create $block rx_clk_capture]
$capture_net setSigType CLOCK
set capture_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] rx_clk_capture_buffer]
[$capture_buffer findITerm A] connect $root_net
[$capture_buffer findITerm Y] connect $capture_net
set x_sum 0
set y_sum 0
foreach inst $capture_flops {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $capture_net
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
$capture_buffer setLocation [expr {$x_sum / 33}] [expr {$y_sum / 33}]
$capture_buffer setPlacementStatus PLACED
puts "clock tree: [llength $capture_flops] PIPE capture registers on rx_clk_capture"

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

# Lengthen the capture branch a buffer at a time up to 70 ps inside the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set stage 0} {$stage < 16} {incr stage} {
  estimate_parasitics -placement
  lassign [capture_window] earliest latest
  puts [format "clock tree: PIPE capture at %.1f ps, latest rx_clk sink at %.1f ps" $earliest $latest]
  if {$latest - $earliest <= 70.0} {
    break
  }
  set feed_net [odb::dbNet_create $block rx_clk_capture_feed_$stage]
  $feed_net setSigType CLOCK
  set delay_buffer [odb::dbInst_create $block $delay_master rx_clk_capture_delay_$stage]
  [$delay_buffer findITerm A] connect [[$capture_buffer findITerm A] getNet]
  [$delay_buffer findITerm Y] connect $feed_net
  [$capture_buffer findITerm A] disconnect
  [$capture_buffer findITerm A] connect $feed_net
  $delay_buffer setLocation {*}[$capture_buffer getLocation]
  $delay_buffer setPlacementStatus PLACED
}
