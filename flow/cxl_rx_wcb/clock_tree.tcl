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

# Build the register trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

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

# Give the lane pins a branch from the root, a buffer beside each lane's pin
set lane_buffer [hang_pins lane_clk $clock_root $lane_clock_pins]
puts "clock tree: [llength $lane_clock_pins] lane core_clk pins on lane_clk_root, fed from [$clock_root getName]"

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

# Lengthen the lane and SRAM branches until they land on the registers' mean
# Each round adds as many buffers as the delay of the last ones says are
# missing, so the branches stop within half a buffer of the mean.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
array set delay_count {lane_clk 0 sram_clk 0}
set branches [list lane_clk $lane_buffer $lane_clock_pins $lane_insertion \
  sram_clk $sram_buffer $sram_iterms 0.0]
foreach {name buffer iterms offset} $branches {
  set step($name) 25.0
  set added($name) 0
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name pins means
  set register_mean [expr {[dict get $means SS] * 1e12}]
  set total 0
  foreach {name buffer iterms offset} $branches {
    set landing [expr {[mean_arrival $iterms] + $offset}]
    if {$added($name) > 0} {
      set step($name) [expr {max(5.0, ($landing - $last($name)) / $added($name))}]
    }
    set last($name) $landing
    set count [expr {int(round(($register_mean - $landing) / $step($name)))}]
    puts [format "clock tree: %s lands at %.1f ps, registers' mean %.1f ps, adding %d delay buffers" \
      $name $landing $register_mean [expr {max(0, $count)}]]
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
