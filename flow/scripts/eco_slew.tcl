# Slew ECO on the filled database

# Sign-off holds clock pins to 60 ps at the typical corner and every pin to
# the Liberty limit at the slow one, and the routed wires left a few pins
# just over. The drivers move to the SLVT cell of the same size, which has
# the same footprint and pins and needs no new routing. ECO_STEP find lists
# the drivers from extracted parasitics, and ECO_STEP apply swaps them in
# a session of its own, since extract_parasitics drops the router's patches
# from the database that it annotates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RESULTS_DIR)/6_1_fill
set list_file $::env(RESULTS_DIR)/6_0_eco_drivers.txt
if {![file exists ${stage}_route.odb]} {
  file copy $stage.odb ${stage}_route.odb
}
read_db ${stage}_route.odb
set block [ord::get_db_block]

# Swap an instance to its SLVT twin
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "eco_slew: no SLVT twin of $name"
  }
  $inst swapMaster $twin
  return 1
}

# List the pins within 3% of the Liberty slew limit at slow
if {$::env(ECO_STEP) eq "find"} {
  read_sdc $stage.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
  set_max_transition [expr {0.97 * 320}] [current_design]
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_slew.rpt
  set drivers {}
  set channel [open $::env(REPORTS_DIR)/eco_slew.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      # A port's net is found by the port's name, since the timer takes
      # no port in get_nets -of_objects (STA-0100, top-route-9)
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
      } elseif {[get_ports -quiet $pin_name] ne ""} {
        set net [get_nets -quiet $pin_name]
      } else {
        error "eco_slew: no pin or port $pin_name"
      }
      if {$net eq ""} {
        error "eco_slew: no net at $pin_name"
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
      }
    }
  }
  close $channel
  set channel [open $list_file w]
  dict for {name pin_name} $drivers {
    puts $channel "$name $pin_name"
  }
  close $channel
  puts "eco_slew: [dict size $drivers] drivers near the slew limit listed"
  exit 0
}

# Drive every leaf of the clock trees from SLVT buffers
set leaves 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
    incr leaves [to_slvt $inst]
  }
}
puts "eco_slew: $leaves leaf clock buffers swapped to SLVT"

# Swap the drivers of those pins
set swapped 0
set listed 0
set channel [open $list_file]
while {[gets $channel line] >= 0} {
  lassign $line name pin_name
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database escapes the brackets of generate blocks in its names
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_slew: no instance $name"
  }
  if {[to_slvt $inst]} {
    incr swapped
    puts "eco_slew: $name to SLVT for $pin_name"
  } else {
    puts "eco_slew: $name ([[$inst getMaster] getName]) has no faster twin for $pin_name"
  }
}
close $channel
puts "eco_slew: $listed drivers near the slew limit, $swapped swapped to SLVT"

write_db $stage.odb
