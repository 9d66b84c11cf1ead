# SLVT share of each level

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Set the target of the requirements
set limit 25.0
set case_file [setting CASE ""]
set levels [list \
  rx_lane [setting LANE_ODB build/rx_lane/6_final.odb] \
  cxl_rx_wcb [setting TOP_ODB build/cxl_rx_wcb/6_final.odb]]
puts "target: SLVT at most $limit% of each level's standard cells, taps, fill and decap left out"

# Count each level's own cells by flavour
# Hardened lanes and SRAMs are blocks and are counted at their own level or
# not at all.
set failed 0
foreach {level file} $levels {
  if {![file readable $file]} {
    puts "$level: $file is missing"
    set failed 1
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    puts "$level: $file can't be read: $message"
    set failed 1
    continue
  }
  set block [[$db getChip] getBlock]

  # Apply a bad input's edit
  if {$case_file ne ""} {
    source $case_file
  }

  set counts [dict create L 0 R 0 SL 0 other 0]
  set left_out 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      incr left_out
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    puts "$level: no standard cells in $file"
    set failed 1
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%s: %s, %d cells (LVT %d, RVT %d, SLVT %d, other %d), %d taps, fill and decap left out, SLVT %.1f%%" \
    $level $file $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $left_out $share]
  puts "FIGURE slvt_share_${level}_pct [format %.1f $share]"
  if {$share > $limit} {
    puts "  $level: SLVT share [format %.1f $share]% is over $limit%"
    set failed 1
  }
  odb::dbDatabase_destroy $db
}

if {$failed} {
  puts "FAIL slvt_share"
  exit 1
}
puts "PASS slvt_share: every level at most $limit% SLVT"
exit 0
