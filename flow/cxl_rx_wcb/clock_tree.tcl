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
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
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

# Build the trees
# Each lane's core_clk pin carries the lane's own insertion delay in its
# timing view, so the builder drives it that much earlier.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Return the ungated leaf nets under a clock net, with their drivers' locations
# The tree is walked through buffers only, and a leaf net clocks flip-flops.
proc leaf_nets {block root_name} {
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]} {
        incr flops
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$flops > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of the register tree
# Its pin then sees the same arrival as the registers it exchanges data with.
set leaves [leaf_nets $block core_clk_root]
if {[llength $leaves] == 0} {
  error "no leaf nets found on the register tree"
}
foreach item $sram_clock_pins {
  lassign $item iterm net_name
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"
}
