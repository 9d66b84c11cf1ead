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
