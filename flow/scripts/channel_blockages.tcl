# Keep the top's logic in the spine

# The stream pins sit on the south edge at the mouth of the channel between
# two partitions, and the placer pulled the phase FIFO and the target
# pipeline after them: 615 registers and 2,200 hold buffers stood in that
# channel of 10.4 um (top-route-5), the register tree's root was built there
# (at x 401, y 105), and global routing overflowed in it (GRT-0116). Soft
# blockages keep global placement out of every area beside the partitions
# but the spine and a pocket at the south pins, where the port registers
# stand. Repair and clock buffers may still be legalised under them.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pocket_depth [expr {round($::env(CHANNEL_POCKET_DEPTH) * $unit)}]
set pocket_side [expr {round($::env(CHANNEL_POCKET_SIDE) * $unit)}]

# The rows of partitions
set south_top -1
set north_bottom -1
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $mid} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {$north_bottom < 0 ? [$box yMin] : min($north_bottom, [$box yMin])}]
  }
}
if {$south_top < 0 || $north_bottom < 0} {
  error "channel_blockages: no partitions in both rows"
}

# The pocket at the south edge's signal pins
set pin_min -1
set pin_max -1
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] > [$core yMin]} {
      continue
    }
    set pin_min [expr {$pin_min < 0 ? [$box xMin] : min($pin_min, [$box xMin])}]
    set pin_max [expr {max($pin_max, [$box xMax])}]
  }
}
if {$pin_min < 0} {
  error "channel_blockages: no signal pins on the south edge"
}
set pocket_x0 [expr {$pin_min - $pocket_side}]
set pocket_x1 [expr {$pin_max + $pocket_side}]
set pocket_y1 [expr {[$core yMin] + $pocket_depth}]

# Everything south of the spine but the pocket, and everything north of it
set boxes [list \
  [list [$core xMin] [$core yMin] $pocket_x0 $south_top] \
  [list $pocket_x1 [$core yMin] [$core xMax] $south_top] \
  [list $pocket_x0 $pocket_y1 $pocket_x1 $south_top] \
  [list [$core xMin] $north_bottom [$core xMax] [$core yMax]]]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "channel_blockages: soft blockage %.3f %.3f %.3f %.3f" \
    [expr {double($x0) / $unit}] [expr {double($y0) / $unit}] [expr {double($x1) / $unit}] [expr {double($y1) / $unit}]]
}
