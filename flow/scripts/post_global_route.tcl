# Hold again the cells that pre_global_route.tcl let legalisation move
if {![info exists ::held_cells] || ![info exists ::port_cells]} {
  error "post_global_route: no list of held cells; pre_global_route.tcl did not run"
}
set block [ord::get_db_block]
set held 0
foreach name $::held_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "post_global_route: $name is gone"
    continue
  }
  $inst setPlacementStatus FIRM
  incr held
}

# Let later repairs size the port cells again
set released 0
foreach name $::port_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "post_global_route: port cell $name is gone"
  }
  $inst setDoNotTouch 0
  incr released
}
puts "post_global_route: $held cells held again, $released port cells open to repair"
