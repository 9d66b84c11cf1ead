# Scan chain stitching by location

set block [ord::get_db_block]

# Return the net on a port, with a new one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, with a new one if the pin drives nothing
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove tie cells and buffers that a moved scan output left without loads
proc sweep_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set input_net "NULL"
    if {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Order flops in a serpentine over horizontal strips
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $strip)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  # Sort along the strip first, since lsort is stable and the last sort leads
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Collect the scan flops of each clock domain
set scan_flops {}
set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
dict for {clock bits} $scan_chains {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      lappend members [dict get $scan_flops $name]
      dict unset scan_flops $name
    }
  }
  dict set domain_flops $clock $members
}
if {[dict size $scan_flops] > 0} {
  error "[dict size $scan_flops] scan flops in no chain domain, first [lindex [dict keys $scan_flops] 0]"
}

# Order a domain's flops by clock branch, each branch a serpentine
# A shift path between two branches of the tree sees their skew and the
# derate on both, and cost a hold buffer on almost every link when the chain
# followed location alone. So the flops behind one clock gate, or on the
# ungated tree, stay together, and the branches follow their centroids.
proc branch_order {insts strip} {
  set branches {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    dict lappend branches [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set keyed {}
  dict for {name members} $branches {
    set x_sum 0
    set y_sum 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    set row [expr {int([ord::dbu_to_microns [expr {$y_sum / $count}]] / $strip)}]
    set along [expr {$x_sum / $count}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $along : -$along}] $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $branches [lindex $item 2]] $strip]
  }
  return $ordered
}

# Cut each domain's order into its chains and connect them
set strip_um 8.0
dict for {clock bits} $scan_chains {
  set ordered [branch_order [dict get $domain_flops $clock] $strip_um]
  set chain_count [llength $bits]
  set length [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
  if {$scan_chain_limit > 0 && $length > $scan_chain_limit} {
    error "$clock needs chains of $length flops, above $scan_chain_limit"
  }
  foreach bit $bits {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }

    # Move the scan output from its tie-off to the chain end
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_unloaded $old_net
    puts "scan chain $bit on $clock: [llength $chain] flops"
  }
}
