# Faulty floorplan copy

# Read the placed database
read_db $::env(IN)
set block [ord::get_db_block]

# Turn the first bank the wrong way, or raise the routing limit of a level without banks
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set bank $inst
    break
  }
}
if {$bank ne ""} {
  puts "turning [$bank getName] to R180 in place"
  set before [$bank getBBox]
  set left [$before xMin]
  set bottom [$before yMin]
  $bank setPlacementStatus PLACED
  $bank setOrient R180
  lassign [$bank getLocation] x y
  set after [$bank getBBox]
  $bank setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
  $bank setPlacementStatus FIRM
} else {
  puts "raising the top routing layer by one"
  $block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
}

write_db $::env(OUT)
