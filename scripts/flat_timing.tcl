# Flat timing across both levels

# Show progress through a pipe
fconfigure stdout -buffering line

# Stop on anything that can't be read, since a check that can't run fails
proc give_up {what} {
  global check
  puts "FAIL $check: $what"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Return the early and late arrival in ps of a clock's rising edge at a pin
# Only paths that stay rising from the clock's source count, so an inverted
# branch gives nothing.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge [[sta::find_clock $clock] time rise]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
        continue
      }
      if {$name ne $clock || $mark ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - $edge) * 1e12}]
      if {[dict exists $found $side]} {
        set time [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    return {}
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Read the settings
set check [setting FLAT_CHECK flat_timing]
set level [setting FLAT_LEVEL flat]
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set out_dir [setting OUT build/checks]
set threads [setting THREADS 4]
set top_netlist [setting TOP_NETLIST build/cxl_rx_wcb/6_final.v]
set lane_netlist [setting LANE_NETLIST build/rx_lane/6_final.v]
set top_spef [setting TOP_SPEF build/cxl_rx_wcb/6_final.spef]
set lane_spef [setting LANE_SPEF build/rx_lane/6_final.spef]
set sram_dir [setting SRAM_VIEWS build/sram]
set case_file [setting FLAT_CASE ""]
if {$level eq "flat"} {
  set design cxl_rx_wcb
  set sdc_file constraints/cxl_rx_wcb.$mode.sdc
} elseif {$level eq "lane"} {
  set design rx_lane
  set sdc_file constraints/rx_lane.$mode.sdc
} else {
  give_up "FLAT_LEVEL is flat or lane, not $level"
}
set lane_sdc constraints/rx_lane.$mode.sdc
set without_parasitics [expr {[setting ALLOW_NO_SPEF 0] eq "1"}]
file mkdir $out_dir
set stem $out_dir/${check}_${level}_${mode}_$corner

# Check the inputs
if {![info exists ::env(FLOW_HOME)]} {
  give_up "FLOW_HOME is not set, so the kit's Liberty can't be found"
}
set inputs [list flow/lib/libraries.tcl $lane_netlist $sdc_file $lane_sdc]
if {$level eq "flat"} {
  lappend inputs $top_netlist
}
if {!$without_parasitics} {
  lappend inputs $lane_spef
  if {$level eq "flat"} {
    lappend inputs $top_spef
  }
}
if {$case_file ne ""} {
  lappend inputs $case_file
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}
puts "$check: $level, mode $mode, corner $corner"
if {$level eq "flat"} {
  puts "netlists: $top_netlist, $lane_netlist"
} else {
  puts "netlist: $lane_netlist"
}
sta::set_thread_count $threads

# Read the standard cells of one corner and the SRAM views
# The SRAMs have typical views only, so every corner reads the same ones.
source flow/lib/libraries.tcl
suppress_msg 1212
define_corners $corner
set start [clock seconds]
foreach lib [corner_libs $corner] {
  if {![file readable $lib]} {
    give_up "$lib is missing"
  }
  read_liberty $lib
}
if {$level eq "flat"} {
  foreach master $sram_masters {
    set lib $sram_dir/$master.lib
    if {![file readable $lib]} {
      set lib [macro_lib $master]
    }
    puts "sram view: $lib"
    read_liberty $lib
  }
}
puts "liberty: [expr {[clock seconds] - $start}] s"

# Read and link the netlists
set start [clock seconds]
read_verilog $lane_netlist
if {$level eq "flat"} {
  read_verilog $top_netlist
}
if {![link_design $design]} {
  give_up "$design does not link"
}
puts "link: [expr {[clock seconds] - $start}] s"

# Name each lane with its cell prefix and its rx clock
set lanes {}
if {$level eq "flat"} {
  foreach cell [get_cells -quiet -filter "ref_name == rx_lane" *] {
    set name [get_full_name $cell]
    if {![regexp {^u_lane_(\d)$} $name -> index]} {
      give_up "lane instance $name is not u_lane_0 to u_lane_7"
    }
    dict set lanes $name [dict create prefix $name/ rx_clock rx_clk_$index]
  }
  if {[dict size $lanes] != 8} {
    give_up "[dict size $lanes] lane instances, not 8"
  }
  set lanes [dict create {*}[lsort -stride 2 -index 0 $lanes]]
} else {
  dict set lanes rx_lane [dict create prefix "" rx_clock rx_clk]
}

# Count leaf cells that no Liberty file describes
# Fill, tap and decap cells have no timing, so only they may stay black boxes.
set references {}
foreach cell [get_cells -hierarchical *] {
  dict incr references [get_property $cell ref_name]
}
set cell_count 0
set unknown {}
dict for {reference count} $references {
  if {$reference eq "rx_lane"} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$reference]] > 0} {
    incr cell_count $count
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    lappend unknown $reference
  }
}
puts "cells with timing: $cell_count"
if {[llength $unknown] > 0} {
  give_up "cells without Liberty: [lrange $unknown 0 9]"
}

# Read the parasitics, the lane's once per instance
# A net that crosses a lane's edge gets its top part from the top's file and
# its inner part from the lane's.
set start [clock seconds]
if {$without_parasitics} {
  puts "note: no parasitics read, so every wire counts as zero"
} else {
  if {$level eq "flat"} {
    if {![read_spef $top_spef]} {
      give_up "$top_spef can't be read"
    }
    foreach lane [dict keys $lanes] {
      if {![read_spef -path $lane $lane_spef]} {
        give_up "$lane_spef can't be read for $lane"
      }
    }
  } elseif {![read_spef $lane_spef]} {
    give_up "$lane_spef can't be read"
  }
  report_parasitic_annotation -report_unannotated > $stem.annotation.txt
  set stream [open $stem.annotation.txt r]
  set annotation [read $stream]
  close $stream
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $annotation -> unannotated unannotated_pins partial partial_pins]} {
    give_up "no parasitic annotation summary in $stem.annotation.txt"
  }

  # Count only drivers with loads, since the tree builder leaves dummy loads
  # whose outputs drive nothing
  set loaded 0
  foreach name [concat $unannotated_pins $partial_pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      give_up "driver $name of the annotation report is not in the design"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts "parasitics: [expr {[clock seconds] - $start}] s, $unannotated drivers unannotated and $partial partly, $loaded of them with loads"
  if {$loaded > 0} {
    give_up "$loaded drivers with loads lack parasitics, listed in $stem.annotation.txt"
  }
}

# Apply the lane's own constraints to each lane instance
# Its clocks, port delays and port environment are the top's business, so
# only its exceptions on inner pins and cells are taken, with the lane's rx
# clock renamed to the instance's.
namespace eval ::lane_sdc {
  variable prefix ""
  variable rx_clock rx_clk
  variable applied 0
  variable left 0
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_timing_derate set_driving_cell set_load set_input_delay set_output_delay} {
  proc ::lane_sdc::$command {args} {}
}

proc ::lane_sdc::source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "the lane's constraints source $file"
  }
}

proc ::lane_sdc::at_mean_arrival {clock} {
  return {}
}

# Mark the lane's ports, whose exceptions the top's constraints replace
proc ::lane_sdc::get_ports {args} {
  return [list "lane_port:$args"]
}

proc ::lane_sdc::all_inputs {args} {
  return [list lane_port:inputs]
}

proc ::lane_sdc::all_outputs {args} {
  return [list lane_port:outputs]
}

proc ::lane_sdc::get_clocks {args} {
  variable rx_clock
  set names {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend names $arg
    } else {
      lappend names [lmap name $arg {expr {$name eq "rx_clk" ? $rx_clock : $name}}]
    }
  }
  return [::get_clocks {*}$names]
}

# Find the lane's pins and cells under the instance
proc ::lane_sdc::prefixed {command arguments} {
  variable prefix
  set patterns {}
  set value_next 0
  foreach arg $arguments {
    if {$value_next || [string match -* $arg]} {
      lappend patterns $arg
      set value_next [expr {$arg in {-filter -of_objects}}]
    } else {
      lappend patterns [lmap pattern $arg {string cat $prefix $pattern}]
    }
  }
  set found [::$command -quiet {*}$patterns]
  if {[llength $found] == 0} {
    error "$command $arguments matches nothing under '$prefix'"
  }
  return $found
}

proc ::lane_sdc::get_pins {args} {
  return [prefixed get_pins $args]
}

proc ::lane_sdc::get_cells {args} {
  return [prefixed get_cells $args]
}

proc ::lane_sdc::exception {command arguments} {
  variable applied
  variable left
  if {[string match *lane_port:* $arguments]} {
    incr left
    return
  }
  eval [linsert $arguments 0 ::$command]
  incr applied
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing} {
  proc ::lane_sdc::$command {args} "exception $command \$args"
}

proc ::lane_sdc::apply {file lane_prefix lane_clock} {
  variable prefix $lane_prefix
  variable rx_clock $lane_clock
  variable applied 0
  variable left 0
  ::source $file
  return [list $applied $left]
}

# Read the mode's constraints with the clock trees built
set start [clock seconds]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  give_up "$sdc_file: $message"
}
if {$level eq "flat"} {
  dict for {lane settings} $lanes {
    if {[catch {::lane_sdc::apply $lane_sdc [dict get $settings prefix] [dict get $settings rx_clock]} counts]} {
      give_up "$lane_sdc on $lane: $counts"
    }
  }
  lassign $counts applied left
  puts "lane constraints: $applied exceptions on each lane's inner pins, $left on its ports left to the top's"
}
puts "constraints: $sdc_file, [expr {[clock seconds] - $start}] s"

# Time recovery and removal and the clock gates too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Apply a bad input's edit
if {$case_file ne ""} {
  puts "case: $case_file"
  source $case_file
}

# Run the chosen check on the loaded design
if {$check ne "flat_timing"} {
  source scripts/$check.tcl
  exit
}

# Measure setup and hold over every endpoint
set start [clock seconds]
set failed 0
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e-6} {
    puts "FAIL $check: no constrained $name path"
    set failed 1
    continue
  }
  puts "FIGURE flat_${name}_wns_${mode}_${corner}_ps [picoseconds $worst]"
  puts "FIGURE flat_${name}_tns_${mode}_${corner}_ps [picoseconds $total]"
  if {$worst < 0} {
    set failed 1
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $stem.$name.txt
}
puts "timing: [expr {[clock seconds] - $start}] s, worst paths in $stem.setup.txt and $stem.hold.txt"

# Find the worst paths across each lane's edge
# Clock pins are left out, since their paths are the clock trees.
if {$level eq "flat"} {
  set into {}
  set out_of {}
  foreach lane [dict keys $lanes] {
    foreach pin [get_pins -of_objects [get_cells $lane]] {
      if {[get_property $pin lib_pin_name] in {core_clk rx_clk scan_clk}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend out_of $pin
      }
    }
  }
  set report [open $stem.boundary.txt w]
  foreach {side name} {max setup min hold} {
    foreach {direction pins} [list into $into out_of $out_of] {
      set paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "FAIL $check: no $name path [string map {_ " "} $direction] the lanes"
        set failed 1
        continue
      }
      set lines {}
      foreach path $paths {
        lappend lines "[format %.1f [get_property $path slack]] ps, [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
      set worst [get_property [lindex $paths 0] slack]
      if {$worst < 0} {
        set failed 1
      }
      set words [string map {_ " "} $direction]
      puts "FIGURE flat_boundary_${name}_${direction}_${mode}_${corner}_ps [format %.1f $worst]"
      puts "  worst $name $words the lanes: [lindex $lines 0]"
      foreach line $lines {
        puts $report "$name $words the lanes: $line"
      }
    }
  }
  close $report
  puts "boundary paths in $stem.boundary.txt"
}

if {$failed} {
  puts "FAIL $check: $mode at $corner has negative slack or nothing to time"
  exit 1
}
puts "PASS $check: $mode at $corner meets setup and hold"
exit 0
