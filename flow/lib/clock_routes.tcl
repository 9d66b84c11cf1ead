# Clock and signal routes through an ECO

# List the clock nets, or every routed net, and the pins that each one joins
proc clock_net_pins {{clock_only 1}} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ($clock_only && [$net getSigType] ne "CLOCK")} {
      continue
    }
    if {!$clock_only && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set joined {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend joined [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend joined [$bterm getName]
    }
    dict set pins [$net getName] [lsort $joined]
  }
  return $pins
}

# Save the global routes of the clock nets, or of every net, with their pins
proc save_clock_routes {{clock_only 1}} {
  set routes [dict create]
  set block [ord::get_db_block]
  dict for {name joined} [clock_net_pins $clock_only] {
    set guides {}
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set routes $name [list $joined $guides]
  }
  return $routes
}

# Put back the saved global routes of the nets whose pins kept their places
# A net whose pins changed or moved keeps its new route.
proc restore_clock_routes {routes {clock_only 1}} {
  set block [ord::get_db_block]
  set current [clock_net_pins $clock_only]
  set restored 0
  set changed 0
  dict for {name saved} $routes {
    lassign $saved joined guides
    if {![dict exists $current $name] || [dict get $current $name] ne $joined || [llength $guides] == 0} {
      incr changed
      continue
    }
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
      set restored_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
      $restored_guide setIsJumper $jumper
      $restored_guide setIsConnectedToTerm $to_term
    }
    incr restored
  }
  set kind [expr {$clock_only ? "clock nets" : "nets"}]
  puts "routes kept: $restored $kind keep their global routes, $changed changed or new"
  return $restored
}

# Legalize with the cells of the saved nets held in place
# Given the clock nets' routes, only cells that join no clock net, and clock
# cells that the ECO resized, move, so the other clock nets keep their pins.
# Given every net's routes, only new and resized cells move. Where that
# fails, the cells of the fallback routes alone are held.
proc place_around_clock_cells {routes {fallback {}}} {
  set saved_cells [dict create]
  dict for {name saved} $routes {
    foreach pin [lindex $saved 0] {
      if {[llength $pin] > 1} {
        dict set saved_cells [lindex $pin 0] [lindex $pin 1]
      }
    }
  }
  set block [ord::get_db_block]
  set held {}
  dict for {name master} $saved_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "routes kept: [llength $held] cells held in place"
  set status [catch {detailed_placement} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$status && [dict size $fallback] > 0} {
    puts "routes kept: detailed placement failed with every saved cell held ($message), holding fewer"
    place_around_clock_cells $fallback
    return
  }
  if {$status} {
    error "detailed placement around the held cells failed: $message"
  }
}
