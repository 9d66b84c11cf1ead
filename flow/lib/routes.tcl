# Global route checks

# Count the nets whose global routes stray far outside their pins' box
# In the top's ECO of e5c96f2 the incremental router took a 17 um net of a
# new hold buffer round the whole die, and only the final report showed it.
# Prints the count and the farthest stray, and returns the count.
proc count_stray_routes {stage {reach_um 50.0}} {
  set stray 0
  set worst_stray 0
  set reach [ord::microns_to_dbu $reach_um]
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
      [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] == 0} {
      continue
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set outside 0
    foreach guide $guides {
      set box [$guide getBox]
      set outside [expr {max($outside, $x_min - [$box xMax], [$box xMin] - $x_max,
        $y_min - [$box yMax], [$box yMin] - $y_max)}]
    }
    if {$outside > $reach} {
      incr stray
      set worst_stray [expr {max($worst_stray, $outside)}]
    }
  }
  puts [format "%s: %d nets have global routes over %.0f um outside their pins' box, at most %.1f um" \
    $stage $stray $reach_um [ord::dbu_to_microns $worst_stray]]
  return $stray
}

# Route in detail, and name the cells of the pins that have no access point
# Returns an empty list when the route ends, and the cells' names when it
# stops with DRT-1231 naming at least one pin. Any other stop is an error.
proc route_detail_or_blocked_cells {drc_report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1
  } route_error]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set blocked_pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$route_error ne "DRT-1231" || [llength $blocked_pins] == 0} {
    error "detailed route failed: $route_error"
  }
  set cells {}
  foreach {line pin} $blocked_pins {
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {\\ ""} $cell]]
    }
    if {$inst eq "NULL"} {
      error "no cell for the pin $pin that has no access point"
    }
    lappend cells [$inst getName]
  }
  return [lsort -unique $cells]
}
