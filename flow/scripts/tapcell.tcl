# Tap cells

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# Tap the short rows beside the macros
# tapcell leaves rows under about 14 um without a tap, and every cell must
# lie within 30 um of one.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  foreach tap $taps {
    if {[$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] && [$tap yMin] == [$box yMin]} {
      set tapped 1
      break
    }
  }
  if {$tapped || [$box getDX] < $tap_width} {
    continue
  }
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
puts "tapcell: $added short rows tapped"
