# Top cells swapped to SLVT

# Swap every RVT cell of the top that has an SLVT twin
if {$level eq "cxl_rx_wcb"} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regsub {_R$} [[$inst getMaster] getName] _SL twin]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  puts "case: $swapped cells of $level swapped from RVT to SLVT"
}
