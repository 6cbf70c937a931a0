# Static drop of one top supply net

read_lef $::env(IR_TECH_LEF)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "ir_top: no net $net_name"
}

# Sheet and cut resistances of the kit
# The platform gives M8 and M9 none, and the kit's values are these.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS)
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Instance power
source $::env(IR_POWER_TCL)
set placed 0
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  if {[dict exists $power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
    incr placed
  }
}
if {$placed != [dict size $power]} {
  error "ir_top: $placed of [dict size $power] powered instances found"
}
puts "ir_top: power set on $placed instances"

# Feed the net at the bumps' points alone
# The net's own pin shapes lie on its straps, so they go, and the sources
# become its only pin.
source $::env(IR_SOURCES_TCL)
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
set pin [odb::dbBPin_create $port]
foreach source $sources($net_name) {
  lassign $source layer x y
  odb::dbBox_create $pin [$tech findLayer $layer] [ord::microns_to_dbu [expr {$x - 0.8}]] [ord::microns_to_dbu [expr {$y - 0.8}]] \
    [ord::microns_to_dbu [expr {$x + 0.8}]] [ord::microns_to_dbu [expr {$y + 0.8}]]
}
$pin setPlacementStatus FIRM
puts "ir_top: $net_name fed at [llength $sources($net_name)] points"
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
