# Lane core cut short

# Take the upper quarter off the lane's core, as if its outline had been sized too small
if {$level eq "rx_lane"} {
  set core [$block getCoreArea]
  set shorter [odb::Rect]
  $shorter init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 4}]
  $block setCoreArea $shorter
  puts "case: core of $level cut by a quarter"
}
