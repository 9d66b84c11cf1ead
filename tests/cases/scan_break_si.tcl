# Broken scan chain

# Disconnect the scan input of one flip-flop in the middle of a chain
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend candidates [$inst getName]
      break
    }
  }
}
if {[llength $candidates] == 0} {
  error "no scan flip-flop takes its scan input from another"
}
set victim [lindex [lsort $candidates] [expr {[llength $candidates] / 2}]]
[[$block findInst $victim] findITerm SI] disconnect
puts "break: scan input of $victim disconnected"
