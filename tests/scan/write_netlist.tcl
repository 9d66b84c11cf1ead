# Netlist for the scan shift simulation
source flow/lib/libraries.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set output $::env(NETLIST)
set break_script $::env(BREAK_SCRIPT)
source flow/$level/setup.tcl

# Read the technology, the cells, the macros and the lane's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
}
read_db $database

# List the physical-only masters in use
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0 || [string match CORE_WELLTAP [$master getType]]
      || [string match CORE_SPACER [$master getType]] || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
puts "netlist: leaving out [join [lsort [dict keys $physical]] {, }]"

# Write the netlist as the database holds it
write_verilog -remove_cells [dict keys $physical] $output
puts "netlist: $output"

# Write a broken copy, with the database on disk left as it is
if {$break_script ne ""} {
  source $break_script
  write_verilog -remove_cells [dict keys $physical] $output.broken
  puts "netlist: broken copy $output.broken"
}
