# Free the held cells for legalisation during global route
# The partition clock pins' buffers and the scan hop registers stand FIRM
# where their scripts put them, and the repair at global route may resize
# them. Legalisation cannot move a FIRM cell: on the build of commit 1bfcebc
# the repair made the port buffer input140 a BUFx12f beside the pins, which
# then overlapped three held neighbours and the stage stopped (DPL-0033).
# These cells are PLACED for this stage, and post_global_route.tcl holds
# them again.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] eq "SIGNAL"} {
    dict set port_nets [$net getName] 1
  }
}

# Keep the port cells held and out of the repair
# Freed, the port cells of the south pocket moved 14 to 17 um west when the
# repair's buffers were legalised (top-route-20), out of reach of their pins.
set ::held_cells {}
set ::port_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $port_nets [$net getName]]} {
      set on_port 1
      break
    }
  }
  if {$on_port} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::port_cells [$inst getName]
    }
  } else {
    $inst setPlacementStatus PLACED
    lappend ::held_cells [$inst getName]
  }
}
puts "pre_global_route: [llength $::port_cells] port cells held and kept from repair, [llength $::held_cells] held cells free to legalise"
