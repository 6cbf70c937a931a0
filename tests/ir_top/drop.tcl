# Static drop of one supply net

set tag [expr {[info exists ::env(IR_TAG)] ? $::env(IR_TAG) : "ir_top"}]
if {[info exists ::env(IR_DB)]} {
  read_db $::env(IR_DB)
} else {
  read_lef $::env(IR_TECH_LEF)
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(IR_LOADS_LEF)]} {
    read_lef $::env(IR_LOADS_LEF)
  }
  read_def $::env(IR_DEF)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "$tag: no net $net_name"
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
  error "$tag: $placed of [dict size $power] powered instances found"
}
puts "$tag: power set on $placed instances"

# Take the partitions off the supply nets
# An instance's pin shapes all meet in one node of the solver, which would
# join every crossing of a partition, so each crossing gets a load of its own.
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cgh_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
  incr partitions
}

# Load each crossing with the partition's current there
if {[info exists ::env(IR_LOADS_TCL)]} {
  # The load's pin is one M6 crossing square, so it joins the top's grid only
  # through a V6 via that lands on the partition's strap there.
  source $::env(IR_LOADS_TCL)
  set master [[ord::get_db] findMaster ir_load_$net_name]
  set half [ord::microns_to_dbu 0.144]
  set count 0
  set amps_total 0.0
  foreach load $loads($net_name) {
    lassign $load partition x y amps
    set inst [odb::dbInst_create $block $master ir_load_${partition}_$count]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - $half}] [expr {[ord::microns_to_dbu $y] - $half}]
    $inst setPlacementStatus FIRM
    set iterm [$inst findITerm $net_name]
    $iterm connect $net
    $iterm setSpecial
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$amps * $::env(IR_VOLTS)}]
    incr count
    set amps_total [expr {$amps_total + $amps}]
  }
  puts [format "$tag: %d partitions carry %d loads of %.2f mA on %s" $partitions $count [expr {$amps_total * 1000}] $net_name]
}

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
puts "$tag: $net_name fed at [llength $sources($net_name)] points"
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
