# Top clock trees

set block [ord::get_db_block]

# Take the SRAM clock pins off core_clk for the tree build
# The tree builder would put them on the lanes' macro tree, about 150 ps
# ahead of the registers, and their 55 ps hold would then cost hundreds of
# delay cells. They are hung on the register tree once it is built.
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

# Hold the clock multiplexers beside their clock pins
# The tree builder otherwise moves each one to the middle of its sinks, and
# the port's driver then takes 150 ps over the long input wire.
foreach inst [$block getInsts] {
  if {[string match u_clocking.*_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the trees
# Each lane's core_clk pin carries the lane's own insertion delay in its
# timing view, so the builder drives it that much earlier.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable

# Give the SRAM clock pins a tree of their own from the register tree's root
# The root buffer of the register tree sits after the delay that balances the
# registers with the lanes, so two buffer levels from there land the SRAM pins
# with the registers they exchange data with. Each SRAM clock pin takes
# 25 fF, so each gets a strong buffer of its own beside it.
set register_root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_0_core_clk* [$inst getName]]} {
    set register_root [[$inst findITerm Y] getNet]
  }
}
if {$register_root eq ""} {
  error "no root buffer of the core_clk register tree"
}
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set sram_root [odb::dbNet_create $block sram_clk_root]
$sram_root setSigType CLOCK
set root_buffer [odb::dbInst_create $block $buffer_master sram_clk_root_buffer]
[$root_buffer findITerm A] connect $register_root
[$root_buffer findITerm Y] connect $sram_root
set x_sum 0
set y_sum 0
set index 0
foreach item $sram_clock_pins {
  lassign $item iterm net_name
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  if {2 * [$pin_box xCenter] > [$macro_box xMin] + [$macro_box xMax]} {
    set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 3.0]}]
  } else {
    set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 4.0]}]
  }
  set y [$pin_box yCenter]
  set pin_net [odb::dbNet_create $block sram_clk_$index]
  $pin_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clk_buffer_$index]
  [$buffer findITerm A] connect $sram_root
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr x_sum $x
  incr y_sum $y
  incr index
}
$root_buffer setLocation [expr {$x_sum / $index}] [expr {$y_sum / $index}]
$root_buffer setPlacementStatus PLACED
puts "clock tree: $index SRAM clock pins on sram_clk_root, fed from [$register_root getName]"
