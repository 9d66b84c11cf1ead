# Synthesis
yosys -import
source [file dirname [info script]]/lib/libraries.tcl

# Collect the slow corner's libraries and the cells to avoid
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set slow_libs [corner_libs SS]
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach master $sram_masters {
  read_liberty -lib -overwrite -setattr liberty_cell [macro_lib $master]
}

# Read the RTL, hardened partitions as black boxes
set slang_args [list --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Drop parameters that the front end leaves on black-box instances
# A hardened partition is instantiated without overrides, and the netlist
# readers downstream take no parameters.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Tag the synchronizer stages
setattr -set synchronizer 1 sync_bit*/w:* sync_bit*/x:* %d reset_sync*/w:* reset_sync*/x:* %d

# Keep registers on kept nets
# Copies of a register that the RTL keeps apart for their fanout would
# otherwise be merged into one.
yosys proc
setattr -set keep 1 a:keep {%ci1:+[Q]} t:*dff* %i

# Elaborate flat and map to generic gates, carries as Kogge-Stone adders
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}

# Name flip-flops after their registers
# Synchronizer stages get their own suffix, so the scan swap can leave them out.
yosys rename -wire -suffix _sync_reg a:synchronizer {%ci1:+[Q]} {t:$_*DFF*} %i
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map latches and flip-flops
techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the clock period
# Each output is taken to drive four BUFx2 inputs.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
