# Late core clock in one lane

# Put sixteen buffers between lane 3's core_clk pin and its loads
# The lane's whole core tree then arrives about 300 ps late at SS, which
# breaks the 100 ps skew across the levels, or the 600 ps insertion of a
# lane timed alone.
set lane [expr {$level eq "flat" ? "u_lane_3/" : ""}]
set source_net [get_nets ${lane}core_clk]
set loads [get_pins -of_objects $source_net -filter "direction == input && is_hierarchical == 0"]
if {[llength $loads] == 0} {
  error "no loads on ${lane}core_clk"
}
set net $source_net
for {set stage 0} {$stage < 16} {incr stage} {
  make_instance ${lane}late_clock_$stage [get_lib_cells */BUFx2_ASAP7_75t_R]
  connect_pin $net ${lane}late_clock_$stage/A
  set net [make_net ${lane}late_clock_net_$stage]
  connect_pin $net ${lane}late_clock_$stage/Y
}
foreach pin $loads {
  set name [get_full_name $pin]
  disconnect_pin $source_net $pin
  connect_pin $net $name
}
puts "case: [llength $loads] loads of ${lane}core_clk moved behind 16 buffers"
