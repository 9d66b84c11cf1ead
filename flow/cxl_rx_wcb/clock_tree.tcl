# Top clock trees

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]

# Take the SRAM clock pins off core_clk for the tree build
# The tree builder would put them on a macro tree ahead of the registers,
# and their 55 ps hold would then cost hundreds of delay cells. They are hung
# on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held out"

# Take the lane core_clk pins off core_clk as well
# The tree builder would balance the lanes' own insertion by delaying every
# top register by as much, which took the insertion past 600 ps. The lanes get
# an early branch of their own from the root instead.
set lane_clock_pins {}
set clock_root ""
foreach inst [$block getInsts] {
  if {[lsearch -exact $blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {$clock_root ne "" && $net ne $clock_root} {
    error "lane core_clk pins on [$net getName] and [$clock_root getName], not on one root net"
  }
  set clock_root $net
  lappend lane_clock_pins $iterm
  $iterm disconnect
}
if {[llength $lane_clock_pins] == 0} {
  error "no lane core_clk pin on a net"
}
puts "clock tree: [llength $lane_clock_pins] lane core_clk pins held out from [$clock_root getName]"

# Hold the clock multiplexers beside their clock pins
# The tree builder otherwise moves each one to the middle of its sinks, and
# the port's driver then takes 150 ps over the long input wire.
foreach inst [$block getInsts] {
  if {[string match u_clocking.*_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Drive the root from a strong buffer beside the multiplexer
# The multiplexer is an AO22x2, and it would otherwise drive the wires to the
# tree's first buffer and to the lanes on its own.
set mux_output [$clock_root getFirstOutput]
set mux_net [odb::dbNet_create $block core_clk_select]
$mux_net setSigType CLOCK
$mux_output disconnect
$mux_output connect $mux_net
set root_driver [odb::dbInst_create $block $buffer_master core_clk_root_driver]
[$root_driver findITerm A] connect $mux_net
[$root_driver findITerm Y] connect $clock_root
$root_driver setLocation {*}[[$mux_output getInst] getLocation]
$root_driver setPlacementStatus PLACED

# Drive each gated branch from a strong LVT clock gate
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R, which took about
# 140 ps at SS to drive its branch, and the tree builder then delayed every
# other branch to match. ICGx5 has the same clock pin load and nearly the same
# area.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "clock tree: $gate_count clock gates now [$gate_master getName]"

# Build the register trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

# Return the median location of a group of pins' cells
proc median_location {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Return whether a net drives clock pins only, with no buffer among its loads
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Move each leaf buffer of the trees to the middle of its loads
# The tree builder leaves a leaf buffer at the centre of its H-tree region
# and legalizes it around the SRAMs, so in the routed top of 22c392a the registers
# of a line's tag gate sat 60 to 80 um from their buffer in a box of 20 um.
# Those leaf wires set the worst clock-pin slews (up to 204 ps at TT). The
# buffer's input wire grows instead, and it carries one pin.
set moved_count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -glob \
      [lmap iterm $loads {[[$iterm getInst] getMaster] getName}] BUF*]] > 0} {
    continue
  }
  [$driver getInst] setLocation {*}[median_location $loads]
  incr moved_count
}
puts "clock tree: $moved_count leaf buffers moved to the middle of their loads"

# Give the far loads of a tree net a driver of their own
# The tree builder hangs some loads on buffers up to 130 um away, such as the
# registers that stand alone near the banks. The long wires slowed every load
# of those nets, and the registers behind them came 40 ps after all others.
# Each group of far loads gets a copy of the buffer, fed from the same net so
# that it keeps its level in the tree, and placed at the group's middle. A
# copy beside the driver left the long wire on the group's clock pins, which
# read up to 147 ps of slew at TT.
proc split_far_loads {net reach} {
  global block
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $iterm $x $y $distance]
    } else {
      incr near
    }
  }
  if {[llength $far] == 0} {
    return 0
  }

  # Group the far loads around the farthest one left
  set far [lsort -integer -decreasing -index 3 $far]
  set groups 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item iterm x y distance
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $item
      }
    }
    set far $rest

    # Keep the first group on the buffer itself when no load is near
    # A leaf buffer at the median of two clusters otherwise keeps no load
    # within reach, as on g_line[13].tag_clk with its loads 46 to 52 um away.
    if {$near == 0} {
      set near [llength $group]
      $driver setLocation {*}[median_location $group]
      continue
    }
    set name [$driver getName]_far_[incr groups]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $copy setLocation {*}[median_location $group]
    $copy setPlacementStatus PLACED
  }
  return $groups
}

# Split the nets of the trees that the tree builder made
# Leaf nets are split at 40 um. On global routes of the earlier tree every
# leaf net over 50 ps at TT had loads 50 to 60 um from its buffer, and the 44
# nets whose farthest load lay 30 to 50 um away read at most 47 ps. Nets that
# feed buffers keep 60 um, since no buffer or clock gate input read over 45 ps.
set split_count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set reach 60.0
  if {[leaf_net $net]} {
    set reach 40.0
  }
  incr split_count [split_far_loads $net [ord::microns_to_dbu $reach]]
}
puts "clock tree: $split_count groups of far loads given a buffer of their own"

# Hang each tree buffer on the nearest copy of its driver
# A copy takes the input net of the buffer that it copies, so a far group's
# buffer could be fed over 95 um from the original parent while a copy of that
# parent stood 7 um away. Those input wires held the latest registers
# (g_line[2].tag, 595 ps at SS). Every copy of a buffer sits at the same level
# of the same tree, so the move keeps the count of cells to each register.
set copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*?)(_far_[0-9]+)+$} [$inst getName] -> family]} {
    dict lappend copies $family $inst
  }
}
set rehung_count 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || ![string match clk* [$net getName]]} {
    continue
  }
  set parent [$net getFirstOutput]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    continue
  }
  set family [regsub {(_far_[0-9]+)+$} [[$parent getInst] getName] ""]
  if {![dict exists $copies $family]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best $net
  set best_distance ""
  foreach candidate [list [$block findInst $family] {*}[dict get $copies $family]] {
    if {$candidate eq "NULL"} {
      continue
    }
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [[$candidate findITerm Y] getNet]
    }
  }
  if {$best ne $net} {
    $input disconnect
    $input connect $best
    incr rehung_count
  }
}

# Remove the buffers that were left without a load
set removed_count 0
dict for {family members} $copies {
  foreach inst [list [$block findInst $family] {*}$members] {
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_count
  }
}
puts "clock tree: $rehung_count tree buffers hung on a nearer copy of their driver, $removed_count left without a load removed"

# Hang a group of clock pins on a new branch from a feed net
# Each pin gets a strong buffer of its own beside it, on the side of the
# macro that faces the pin, and the branch buffer sits at their middle.
proc hang_pins {name feed_net iterms} {
  global block buffer_master
  set branch_net [odb::dbNet_create $block ${name}_root]
  $branch_net setSigType CLOCK
  set branch_buffer [odb::dbInst_create $block $buffer_master ${name}_root_buffer]
  [$branch_buffer findITerm A] connect $feed_net
  [$branch_buffer findITerm Y] connect $branch_net
  set x_sum 0
  set y_sum 0
  set index 0
  foreach iterm $iterms {
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    if {2 * [$pin_box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
      set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 3.0]}]
    } else {
      set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 4.0]}]
    }
    set y [$pin_box yCenter]
    set pin_net [odb::dbNet_create $block ${name}_$index]
    $pin_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer_$index]
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr x_sum $x
    incr y_sum $y
    incr index
  }
  $branch_buffer setLocation [expr {$x_sum / $index}] [expr {$y_sum / $index}]
  $branch_buffer setPlacementStatus PLACED
  return $branch_buffer
}

# Give the SRAM clock pins a branch from the register tree's root
# Each SRAM clock pin takes 25 fF, so each gets a buffer of its own. The
# SRAMs stand in rows far apart, so each row gets a buffer at its middle,
# which keeps the pins within 30 ps of each other against 60 ps from one.
set register_root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_0_core_clk* [$inst getName]]} {
    set register_root [[$inst findITerm Y] getNet]
  }
}
if {$register_root eq ""} {
  error "no root buffer of the core_clk register tree"
}

# Split the SRAM clock pins into rows where their heights part by 20 um
set sram_rows {}
set row {}
set row_y ""
foreach item [lsort -integer -index 1 [lmap item $sram_clock_pins {
    list [lindex $item 0] [[[lindex $item 0] getBBox] yCenter]}]] {
  lassign $item iterm y
  if {$row_y ne "" && $y - $row_y > [ord::microns_to_dbu 20.0]} {
    lappend sram_rows $row
    set row {}
  }
  lappend row $iterm
  set row_y $y
}
lappend sram_rows $row

set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
set sram_buffer [odb::dbInst_create $block $buffer_master sram_clk_buffer]
[$sram_buffer findITerm A] connect $register_root
[$sram_buffer findITerm Y] connect $sram_net
set x_sum 0
set y_sum 0
set sram_iterms {}
set index 0
foreach row $sram_rows {
  set row_buffer [hang_pins sram_clk_row_$index $sram_net $row]
  lassign [$row_buffer getLocation] x y
  incr x_sum $x
  incr y_sum $y
  lappend sram_iterms {*}$row
  incr index
}
$sram_buffer setLocation [expr {$x_sum / $index}] [expr {$y_sum / $index}]
$sram_buffer setPlacementStatus PLACED
puts "clock tree: [llength $sram_iterms] SRAM clock pins in $index rows on sram_clk, fed from [$register_root getName]"

# Drive the lane branch from a root buffer of its own
# On one root net the trunk's 145 um wire and the lanes' 199 um wire read
# 208 ps of slew at the trunk buffer, and every top register landed 30 ps
# later at SS than with the trunk alone on that net.
set lane_root [odb::dbNet_create $block core_clk_lanes]
$lane_root setSigType CLOCK
set lane_driver [odb::dbInst_create $block $buffer_master core_clk_lane_driver]
[$lane_driver findITerm A] connect $mux_net
[$lane_driver findITerm Y] connect $lane_root
$lane_driver setLocation {*}[$root_driver getLocation]
$lane_driver setPlacementStatus PLACED

# Give the lane pins a branch, a buffer beside each lane's pin
hang_pins lane_clk $lane_root $lane_clock_pins
puts "clock tree: [llength $lane_clock_pins] lane core_clk pins on lane_clk_root, fed from [$lane_root getName]"

# Read the lanes' own core_clk insertion from their SS timing view
# The lane's registers count at the middle of the early and late arcs, as
# every sink's arrival does in the skew check.
set view_file [open build/[lindex $blocks 0]/estimate/[lindex $blocks 0]_SS.lib r]
set view [read $view_file]
close $view_file
if {![regexp {pin\("core_clk"\)(.*?)pin\(} $view -> core_clk_pin] ||
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $core_clk_pin -> lane_early] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $core_clk_pin -> lane_late]} {
  error "no core_clk clock tree arcs in the lane's SS timing view"
}
set lane_insertion [expr {($lane_early + $lane_late) / 2.0}]
puts [format "clock tree: lane core_clk insertion %.1f to %.1f ps, taken at %.1f ps" $lane_early $lane_late $lane_insertion]

# Return the mean SS arrival in ps of a group of clock pins
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $arrival core_clk SS] * 1e12}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Put a delay buffer at the head of a branch
proc lengthen_branch {branch_buffer name} {
  global block delay_master delay_count
  set index [incr delay_count($name)]
  set feed_net [odb::dbNet_create $block ${name}_feed_$index]
  $feed_net setSigType CLOCK
  set delay_buffer [odb::dbInst_create $block $delay_master ${name}_delay_$index]
  set input [$branch_buffer findITerm A]
  [$delay_buffer findITerm A] connect [$input getNet]
  [$delay_buffer findITerm Y] connect $feed_net
  $input disconnect
  $input connect $feed_net
  $delay_buffer setLocation {*}[$branch_buffer getLocation]
  $delay_buffer setPlacementStatus PLACED
}

# Return the clock cell that drives a pin, or "" above the tree
proc clock_driver {iterm} {
  global root_driver
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {$inst eq $root_driver || [clock_input $inst] eq "NULL"} {
    return ""
  }
  return $inst
}

# Return the clock input of a buffer or clock gate
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Put delay buffers ahead of a clock pin
proc delay_ahead {input count} {
  global block delay_master delay_count
  set location [[$input getInst] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set index [incr delay_count(balance)]
    set feed_net [odb::dbNet_create $block core_clk_balance_$index]
    $feed_net setSigType CLOCK
    set delay_buffer [odb::dbInst_create $block $delay_master core_clk_balance_delay_$index]
    [$delay_buffer findITerm A] connect [$input getNet]
    [$delay_buffer findITerm Y] connect $feed_net
    $input disconnect
    $input connect $feed_net
    $delay_buffer setLocation {*}$location
    $delay_buffer setPlacementStatus PLACED
  }
}

# Balance the top's registers in one round
# The tree builder balanced the gated branches against the free ones only to
# within 50 ps either way. Each clock cell takes as many delay buffers as every
# register below it can take without passing the target, less what its
# ancestors took, and a register takes what its own cell left.
proc balance_round {window step} {
  global room taken
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set target [expr {$latest - $window}]

  # Find the shared room below each clock cell
  array unset room
  array unset taken
  dict for {iterm arrival} $arrivals {
    set slack [expr {$target - $arrival}]
    set inst [clock_driver $iterm]
    while {$inst ne ""} {
      if {[info exists room($inst)] && $room($inst) <= $slack} {
        break
      }
      set room($inst) $slack
      set inst [clock_driver [clock_input $inst]]
    }
  }

  # Take the room from the top down
  foreach inst [array names room] {
    balance_count $inst $step
  }

  # Give a register the room that its own clock cell left
  set registers {}
  dict for {iterm arrival} $arrivals {
    set above 0.0
    set parent [clock_driver $iterm]
    while {$parent ne ""} {
      set above [expr {$above + $taken($parent) * $step}]
      set parent [clock_driver [clock_input $parent]]
    }
    set count [expr {int(floor(($target - $arrival - $above) / $step))}]
    if {$count > 0} {
      lappend registers $iterm $count
    }
  }

  # Insert the delay buffers
  set added 0
  set cells 0
  foreach inst [array names taken] {
    if {$taken($inst) > 0} {
      delay_ahead [clock_input $inst] $taken($inst)
      incr added $taken($inst)
      incr cells
    }
  }
  foreach {iterm count} $registers {
    delay_ahead $iterm $count
    incr added $count
    incr cells
  }
  puts [format "clock tree: registers %.1f to %.1f ps, target %.1f ps, %d delay buffers ahead of %d cells" \
    $earliest $latest $target $added $cells]
  return $added
}

# Return how many delay buffers a clock cell takes, after its ancestors
proc balance_count {inst step} {
  global room taken
  if {[info exists taken($inst)]} {
    return $taken($inst)
  }
  set above 0.0
  set parent [clock_driver [clock_input $inst]]
  while {$parent ne ""} {
    set above [expr {$above + [balance_count $parent $step] * $step}]
    set parent [clock_driver [clock_input $parent]]
  }
  set taken($inst) [expr {max(0, int(floor(($room($inst) - $above) / $step)))}]
  return $taken($inst)
}

# Balance the top's registers within 40 ps of the latest
# A BUFx4 ahead of a tree cell adds 30 to 38 ps at SS. The first round counts
# 40 ps a buffer, so that it stops short, and later rounds fill what is left.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
array set delay_count {sram_clk 0 balance 0}
foreach balance_step {40.0 35.0 35.0 35.0} {
  estimate_parasitics -placement
  if {[balance_round 40.0 $balance_step] == 0} {
    break
  }
}

# Lengthen the SRAM branch to the registers' mean, each lane to their middle
# Each round adds as many buffers as the delay of the last ones says are
# missing, and stops short of the target rather than pass it. Each lane is
# lengthened alone, since the lanes at the ends of the column land 24 ps after
# those in the middle. Skew across both levels is the range of all sinks, and
# the top's late tail puts the mean of its registers 15 ps below the middle of
# their range, so the lanes are aimed at that middle.
set branches [list sram_clk $sram_buffer $sram_iterms 0.0 mean]
set index 0
foreach iterm $lane_clock_pins {
  lappend branches lane_clk_$index [$block findInst lane_clk_buffer_$index] [list $iterm] $lane_insertion middle
  incr index
}
foreach {name buffer iterms offset aim} $branches {
  set step($name) 25.0
  set added($name) 0
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set arrivals [lmap corners [dict values $pins] {expr {[dict get $corners SS] * 1e12}}]
  set target(mean) [expr {[dict get $means SS] * 1e12}]
  set target(middle) [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set total 0
  foreach {name buffer iterms offset aim} $branches {
    set landing [expr {[mean_arrival $iterms] + $offset}]
    if {$added($name) > 0} {
      set step($name) [expr {max(5.0, ($landing - $last($name)) / $added($name))}]
    }
    set last($name) $landing
    set count [expr {int(floor(($target($aim) - $landing) / $step($name)))}]
    puts [format "clock tree: %s lands at %.1f ps, registers' %s %.1f ps, adding %d delay buffers" \
      $name $landing $aim $target($aim) [expr {max(0, $count)}]]
    set added($name) [expr {max(0, $count)}]
    for {set i 0} {$i < $count} {incr i} {
      lengthen_branch $buffer $name
    }
    incr total $added($name)
  }
  if {$total == 0} {
    break
  }
}
