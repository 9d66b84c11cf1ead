# Top floorplan

# Size the die from both levels' synthesis
set block [ord::get_db_block]
set budget [outline_budget build/rx_lane/reports/synth_stat.txt build/cxl_rx_wcb/reports/synth_stat.txt]
set die_width [dict get $budget die_width]
set die_height [dict get $budget die_height]
set margin [dict get $budget margin]
puts "die $die_width x $die_height um"

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Take the core edges as snapped to the rows
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Return the placed instances of a master, sorted by name
proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Block placement around a macro, so no cell stands against its pins
proc block_around {block inst halo} {
  set box [$inst getBBox]
  set halo_dbu [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Stack the lanes on the west, lane 0 at the north
# Each lane is found by the rx_clk bit that reaches it.
set lane_master [[ord::get_db] findMaster rx_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_pitch [expr {($core_top - $core_bottom - $lane_height) / ($lane_count - 1)}]
set lanes {}
foreach inst [instances_of $block rx_lane] {
  set clock_net [[$inst findITerm rx_clk] getNet]
  set index ""
  foreach bterm [$clock_net getBTerms] {
    regexp {^rx_clk\[(\d+)\]$} [$bterm getName] -> index
  }
  if {$index eq ""} {
    error "lane [$inst getName] has no rx_clk port"
  }
  dict set lanes $index $inst
}
dict for {index inst} $lanes {
  set y [expr {$core_top - $lane_height - $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation R0
}
puts "lanes $lane_width x $lane_height um, channels [format %.2f [expr {$lane_pitch - $lane_height}]] um"

# Keep cells out of the lane column and its channels
set column_right [expr {$core_left + $lane_width + 1.0}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [ord::microns_to_dbu $column_right] [$core yMax]

# Stand the banks at the east in two rows of four
# Each pair is mirrored (MY, channel, R0), so both pin edges face the channel
# that carries the write data, the read mux and the fill path. A strip above
# the north row takes the buffers of the north ports.
set bank_channel 15.0
set pair_gap 6.0
set north_strip 8.0
set banks [instances_of $block fakeram7_256x256]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_origins [list [expr {$core_top - $north_strip - $bank_height}] $core_bottom]
foreach bank $banks position {0 1 2 3 4 5 6 7} {
  set row [expr {$position / 4}]
  set pair [expr {($position % 4) / 2}]
  set side [expr {$position % 2}]
  set pair_left [expr {$core_right - (2 - $pair) * $pair_width - (1 - $pair) * $pair_gap}]
  if {$side == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $bank_width + $bank_channel}]
    set orientation R0
  }
  place_macro -macro_name [$bank getName] -location [list $x [lindex $row_origins $row]] -orientation $orientation
}
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $north_strip - $bank_height}]

# Line up the store-buffer register files at mid-height, pins east
# The decode logic sits between them and the lanes, the merge logic to their east.
set register_files [concat [instances_of $block fakeregfile_64x64] [instances_of $block fakeregfile_32x46]]
set x [expr {$column_right + 30.0}]
foreach register_file $register_files {
  set master [$register_file getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {($die_height - $height) / 2.0}]
  place_macro -macro_name [$register_file getName] -location [list $x $y] -orientation MY
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]] + 6.0}]
}

# Keep the global placer off the middle of the south bank row
# The placer gathers the wide AND-OR trees fed by the flit assembler's slot
# sectors, about 1,100 OAI22x1 with OR4 and OR5 stages, just above the gap
# between the south bank pairs, against the banks' top edges, which block
# M1 to M4. There the global routes used more of M2, M3 and M4 than anywhere
# else on the die, nearly all of them nets with pins in that spot, and the
# detailed route left its last markers there. The soft blockage keeps the
# global placer out; taps and repair buffers may still stand there.
set middle_left [expr {[[[lindex $banks 5] getBBox] xMax] - [ord::microns_to_dbu 14.0]}]
set middle_right [expr {[[[lindex $banks 6] getBBox] xMin] + [ord::microns_to_dbu 14.0]}]
set middle_bottom [ord::microns_to_dbu $band_bottom]
set middle_top [ord::microns_to_dbu [expr {$band_bottom + 35.0}]]
set middle [odb::dbBlockage_create $block $middle_left $middle_bottom $middle_right $middle_top]
$middle setSoft
puts "soft blockage x [ord::dbu_to_microns $middle_left] to [ord::dbu_to_microns $middle_right] um,\
  y [format %.2f $band_bottom] to [format %.2f [expr {$band_bottom + 35.0}]] um"

# Fix the macros and keep a halo round them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] getName] ne "rx_lane"} {
      block_around $block $inst 2.0
    }
  }
}

# Insert well taps in the rows left between the macros
# Row pieces under 6 um, such as those in the 6 um gaps between register
# files and between bank pairs, are removed. An M5 strap pair (5.4 um pitch)
# need not fall inside one. With the RTL of 09c6ec4 and its die of 336.6 um,
# the VSS strap in the gap between the first two register files touched a
# halo, lost its vias to M2 and left that gap's endcaps unconnected.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 6.0

# Put each lane's PIPE pins on the west edge at that lane's own height
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(pipe_rx_data|pipe_rx_valid|rx_clk|rx_rst_n)\[} $name]} {
    continue
  }
  set y ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rx_lane"} {
      set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    }
  }
  if {$y eq ""} {
    error "$name reaches no lane"
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
}

# Bring core_clk in at the middle of the north edge
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2.0}] $die_height] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# Put the east ports at mid-height between the bank rows, the rest north
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    continue
  }
  if {[regexp {^(fill|evict|req)_} $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$band_bottom + 2.0}]-[expr {$band_top - 2.0}]
# North pins stay clear of the lane column, whose outline takes no port buffers
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$column_right + 2.0}]-[expr {$core_right - 2.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.128

# Build rails, M5 straps over the cells and SRAMs, and M6 and M7 over the die
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts for the V6 rule, which the default array breaks
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 stripes to the M5 straps above them
define_pdn_grid -name sram -macro -cells $macro_masters -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# Join the lanes' M5 supply pins to the M6 straps crossing them
define_pdn_grid -name lane -macro -cells rx_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen
