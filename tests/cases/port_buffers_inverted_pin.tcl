# Lane input with an inverter first

# Swap the buffer behind the lane's pipe_rx_data[5] for an inverter
set net [[$lane_block findBTerm {pipe_rx_data[5]}] getNet]
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set inverter [[[$inst getMaster] getLib] findMaster INVx2_ASAP7_75t_R]
  if {$inverter eq "NULL"} {
    foreach lib [[[$lane_block getChip] getDb] getLibs] {
      if {[$lib findMaster INVx2_ASAP7_75t_R] ne "NULL"} {
        set inverter [$lib findMaster INVx2_ASAP7_75t_R]
      }
    }
  }
  puts "case: [$inst getName] swapped from [[$inst getMaster] getName] to INVx2_ASAP7_75t_R"
  $inst swapMaster $inverter
}
