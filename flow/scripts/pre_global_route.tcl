# Let legalisation move the held cells during global route
# Each port's cell, the partition clock pins' buffers and the scan hop
# registers stand FIRM where their scripts put them. The repair at global
# route may resize them, and legalisation cannot move a FIRM cell: on the
# build of commit 1bfcebc the repair made the port buffer input140 a
# BUFx12f beside the pins, which then overlapped three held neighbours and
# the stage stopped (DPL-0033). Held as dont-touch instead, they stopped the
# repair when it buffered a net that they load (RSZ-3006). They are PLACED for
# this stage, and post_global_route.tcl holds them again and brings any port
# cell that legalisation moved back within reach of its pin.
set ::held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    lappend ::held_cells [$inst getName]
  }
}
puts "pre_global_route: [llength $::held_cells] held cells free to legalise in this stage"
