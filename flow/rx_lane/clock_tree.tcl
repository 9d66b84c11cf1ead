# Lane clock trees

# Drive each gated row from a strong LVT clock gate
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R, which is slow to drive
# a row of the elastic buffer or the deskew FIFO, and those rows then set the
# lane's insertion. ICGx5 has the same clock pin load.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "clock tree: $gate_count clock gates now [$gate_master getName]"

# Hold the rx_clk multiplexer beside the rx_clk pin
# The placer puts it at the east end, next to scan_clk, and the tree builder
# then moves it to the middle of the lane. Either way the port's driver and
# the AO22x2 took about 120 ps over their long wires on global routes.
set block [ord::get_db_block]
set mux [$block findInst u_rx_clock_mux.clock_select]
set pin_box [[$block findBTerm rx_clk] getBBox]
set pin_y [$pin_box yCenter]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {$pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax]} {
    set site [[$row getSite] getWidth]
    $mux setOrient [$row getOrient]
    $mux setLocation [expr {[$row_box xMin] + 10 * $site}] [$row_box yMin]
    $mux setPlacementStatus FIRM
    set mux_row $row
  }
}
if {[$mux getPlacementStatus] ne "FIRM"} {
  error "no row at the rx_clk pin for its multiplexer"
}

# Check the multiplexer against its row
# The orientation is set first: setLocation places the cell's origin, which
# for an MX cell is its top edge, so the other order left the cell R0 one row
# up, in an MX row with its rails swapped.
set mux_box [$mux getBBox]
if {[$mux getOrient] ne [$mux_row getOrient] || [$mux_box yMin] != [[$mux_row getBBox] yMin]} {
  error "rx_clk multiplexer at [$mux getLocation] [$mux getOrient] does not fit [$mux_row getName]"
}

# Drive the rx_clk root from a strong buffer beside its multiplexer
set mux_output [$mux findITerm Y]
set root_net [$mux_output getNet]
set select_net [odb::dbNet_create $block rx_clk_select]
$select_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $select_net
set root_driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] rx_clk_root_driver]
[$root_driver findITerm A] connect $select_net
[$root_driver findITerm Y] connect $root_net
lassign [$mux getLocation] mux_x mux_y
$root_driver setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
$root_driver setPlacementStatus PLACED
puts "clock tree: rx_clk multiplexer and root driver beside the rx_clk pin at [$mux getLocation]"

# Build rx_clk and core_clk from their clock multiplexers
# Both trees are small enough for one level of sink clusters under an LVT root.
# The nets keep the default rule: the builder's double spacing on the root of
# every gated row (142 nets across the elastic buffer and the deskew FIFO)
# left the detailed router 1,770 markers after three passes, and each net is
# under 100 um long.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Move the PIPE capture registers to an early branch off the root driver
# The PHY launches on the rx_clk edge at the pin with no minimum delay, so a
# capture clock at the full insertion would need about 260 ps of hold delay
# on every PIPE bit. The branch is then lengthened until the registers sit
# just inside the lane's 80 ps of rx_clk skew, and the constraints list them
# as clocked apart.
set capture_flops {}
foreach inst [$block getInsts] {
  if {[string match u_capture.raw_* [$inst getName]]} {
    lappend capture_flops $inst
  }
}
if {[llength $capture_flops] != 33} {
  error "found [llength $capture_flops] PIPE capture registers, not 33"
}
set root_net [[$root_driver findITerm Y] getNet]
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

# Lengthen the capture branch a buffer at a time up to 40 ps inside the tree
# Global routes put every sink about 20% later than these placement
# estimates, so the window between the capture registers and the latest
# sinks widened by 19 to 39 ps on the routed lane. The target leaves that
# room below the 80 ps of skew.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set stage 0} {$stage < 16} {incr stage} {
  estimate_parasitics -placement
  lassign [capture_window] earliest latest
  puts [format "clock tree: PIPE capture at %.1f ps, latest rx_clk sink at %.1f ps" $earliest $latest]
  if {$latest - $earliest <= 40.0} {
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
