# Threshold-voltage share

# Count the standard cells and the SLVT ones
proc slvt_count {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt [$inst getName]
    }
  }
  return [list $cells $slvt]
}

# Swap the SLVT cells with the most setup slack to RVT until the share is met
# Each round swaps at most a quarter of the excess, so the slack it reads stays close.
proc limit_slvt {max_share min_slack} {
  while {1} {
    lassign [slvt_count] cells slvt
    set excess [expr {[llength $slvt] - int(floor($max_share * $cells))}]
    puts "slvt: [llength $slvt] of $cells cells, [expr {max(0, $excess)}] over the share"
    if {$excess <= 0} {
      return
    }

    set ranked {}
    foreach name $slvt {
      set cell [get_cells $name]
      set slack 1e9
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
      if {$slack > $min_slack} {
        lappend ranked [list $name $slack [get_property $cell ref_name]]
      }
    }
    if {[llength $ranked] == 0} {
      puts "slvt: no SLVT cell left with $min_slack ps of slack"
      return
    }

    set batch [expr {max(1, ($excess + 3) / 4)}]
    foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch - 1}]] {
      lassign $item name slack master
      regsub {_SL$} $master {_R} rvt_master
      replace_cell [get_cells $name] [get_lib_cells */$rvt_master]
    }
  }
}
