# Outline budget

# Both levels take their outlines from the synthesized cell areas, so the lane
# column fills the die height and the top region meets its utilization.
set lane_count 8
set lane_utilization 0.58
set top_utilization 0.52
set die_aspect 1.2
set row_height 0.270
set site_width 0.054
set die_margin 6.0
set lane_margin 0.540
set lane_channel_max 12.0

# Read the standard-cell area and count from a synthesis report
# The chip area line is taken, since the per-type lines round to three digits.
# Each flip-flop is counted as its scan twin, since the swap comes before
# placement. The few synchronizer stages that keep their plain flop are
# counted as scanned too, which overstates the area by under 0.2%.
proc synth_cells {stat_file} {
  set file [open $stat_file r]
  set text [read $file]
  close $file
  if {![regexp {Chip area for module '[^']+': ([0-9.]+)} $text -> area]} {
    error "no chip area in $stat_file"
  }
  set count 0
  set slvt 0
  set macros {}
  set scan_increase 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+(fake\S+)$} $line -> number master]} {
      dict set macros $master $number
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+DFFHQNx(\d)_ASAP7_75t_(\S+)$} $line -> number drive flavour]} {
      set plain [cell_area DFFHQNx${drive}_ASAP7_75t_$flavour $flavour]
      set scan [cell_area SDFHx${drive}_ASAP7_75t_$flavour $flavour]
      set scan_increase [expr {$scan_increase + $number * ($scan - $plain)}]
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(\S+)$} $line -> number flavour]} {
      incr count $number
      if {$flavour eq "SL"} {
        incr slvt $number
      }
    }
  }
  if {$count == 0} {
    error "no standard cells in $stat_file"
  }
  return [dict create count $count area [expr {$area + $scan_increase}] slvt $slvt macros $macros]
}

# Area of a standard cell from its flavour's LEF
proc cell_area {master flavour} {
  global platform_dir
  set file [open $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef r]
  set text [read $file]
  close $file
  set start [string first "MACRO $master\n" $text]
  if {$start < 0 || [scan [string range $text [string first SIZE $text $start] end] "SIZE %f BY %f" width height] != 2} {
    error "no SIZE for $master"
  }
  return [expr {$width * $height}]
}

# Area of the SRAMs from their LEF sizes
proc sram_area {macros} {
  set total 0.0
  dict for {master count} $macros {
    lassign [lef_size [macro_lef $master]] width height
    set total [expr {$total + $count * $width * $height}]
  }
  return $total
}

proc lef_size {lef_file} {
  set file [open $lef_file r]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  return [list $width $height]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Derive the lane outline, the channel and the die
# The lane's own margin keeps its edge rails and pins inside its outline, so
# the lane outline is found again once its width is known.
proc outline_budget {lane_stat top_stat} {
  global lane_count lane_utilization top_utilization die_aspect row_height site_width
  global die_margin lane_margin lane_channel_max

  set lane_area [dict get [synth_cells $lane_stat] area]
  set top_cells [synth_cells $top_stat]
  set top_area [dict get $top_cells area]
  set lane_core [expr {$lane_area / $lane_utilization}]
  set top_region [expr {($top_area + [sram_area [dict get $top_cells macros]]) / $top_utilization}]
  set lane_outline $lane_core

  foreach pass {1 2 3} {
    set core_area [expr {$lane_count * $lane_outline + $top_region}]

    # Solve (1.2 H - 2 m)(H - 2 m) = core area for the die height
    set m $die_margin
    set a $die_aspect
    set b [expr {-2.0 * $m * ($a + 1.0)}]
    set c [expr {4.0 * $m * $m - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set die_height [snap_up $die_height $row_height]
    set die_width [snap_up [expr {$a * $die_height}] $site_width]
    set core_height [expr {$die_height - 2.0 * $m}]

    # Fill the column height with lanes and narrow channels
    set lane_height [snap_down [expr {($core_height - ($lane_count - 1) * 2.0) / $lane_count}] $row_height]
    set lane_core_height [expr {$lane_height - 2.0 * $lane_margin}]
    set lane_core_width [snap_up [expr {$lane_core / $lane_core_height}] $site_width]
    set lane_width [expr {$lane_core_width + 2.0 * $lane_margin}]
    set lane_outline [expr {$lane_width * $lane_height}]
  }
  set channel [expr {($core_height - $lane_count * $lane_height) / ($lane_count - 1)}]
  if {$channel > $lane_channel_max} {
    error "lane channel of $channel um exceeds $lane_channel_max um"
  }

  return [dict create \
    lane_width $lane_width lane_height $lane_height lane_margin $lane_margin channel $channel \
    die_width $die_width die_height $die_height margin $m \
    lane_area $lane_area top_area $top_area]
}
