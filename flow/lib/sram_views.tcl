# SRAM views without power
source [file dirname [info script]]/libraries.tcl

set out_dir [lindex $argv 0]
file mkdir $out_dir

# Copy each view without its internal power groups and leakage
# Sign-off adds the specification's figure to each instance, so the kit's own
# power would otherwise count twice.
foreach master $sram_masters {
  set source [open [macro_lib $master] r]
  set copy [open $out_dir/$master.lib w]
  set depth 0
  set dropped 0
  foreach line [split [read $source] "\n"] {
    set opening [regexp -all "\{" $line]
    set closing [regexp -all "\}" $line]
    if {$depth > 0} {
      incr depth [expr {$opening - $closing}]
      continue
    }
    if {[regexp {^\s*internal_power\s*\(} $line]} {
      set depth [expr {$opening - $closing}]
      incr dropped
      continue
    }
    if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
      continue
    }
    puts $copy $line
  }
  close $source
  close $copy
  puts "sram view $master: $dropped power groups dropped"
}
