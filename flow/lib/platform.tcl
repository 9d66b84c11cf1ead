# Platform and level setup
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/budget.tcl

# Read the level's settings
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)

# Silence the kit's known warning on timing groups of output pins
suppress_message STA 1212

# Read the technology, the cells and the macros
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
