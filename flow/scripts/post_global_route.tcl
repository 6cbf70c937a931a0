# Hold again the cells that pre_global_route.tcl let legalisation move
if {![info exists ::held_cells]} {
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
puts "post_global_route: $held cells held again"

# Bring the port cells back beside their pins and route what moved
# Legalising the repair's buffers moved 74 port cells of the south pocket 14
# to 17 um west, 11.8 to 25.0 um from their pins (top-route-20).
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/port_cells.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_cells.rpt
