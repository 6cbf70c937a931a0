# Flat timing across the hierarchy

# Read the cells, the macros and the partition's views of one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the partition as its netlist
read_verilog $::env(FLAT_PARTITION_V)
read_verilog $::env(FLAT_TOP_V)
link_design cgh_top

# Annotate every level's wires
read_spef $::env(FLAT_TOP_SPEF)
set slots 0
foreach inst [get_cells -filter "ref_name == cgh_partition" *] {
  read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)
  incr slots
}
if {$slots != 8} {
  error "flat: $slots partitions in the top, not 8"
}

# Constrain as the top's sign-off did
# The port budgets count from the register nearest the mean clock arrival.
# Sourced here, the top's SDC would pick it among every partition's
# registers too, so the constraints are the ones that the top's sign-off
# wrote for this mode and corner, in its units.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(FLAT_SDC)
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]

# Hold the partitions' scan flops in shift as their own sign-off does
# The top's constraints as written name only the top's own SE pins.
if {$::env(FLAT_MODE) eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# Count the clock pins without a clock edge
# Every register must be timed in every mode, so one without an edge is a
# miss, not a pin to skip.
source [file join [file dirname [info script]] ../clocked/edges.tcl]
lassign [registers_without_edge] clock_pins unclocked
foreach pin [lrange $unclocked 0 4] {
  puts "flat: no clock edge at [get_full_name $pin]"
}
puts "flat: [llength $unclocked] of $clock_pins clock pins without a clock edge"

# Report the worst paths and the slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).hold

# Account for every driver without parasitics
# A driver whose net reaches no load needs none: a clock tree's dummy load,
# an unused tie cell, or an input port that the logic leaves unused. Any
# other driver without parasitics fails the check.
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
set file [open $::env(FLAT_REPORT).annotation]
set lines [split [read $file] "\n"]
close $file
set drivers 0
set loaded 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr drivers
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "flat: unannotated driver $name is not in the netlist"
    incr loaded
    continue
  }
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    puts "flat: unannotated driver $name drives [expr {$loads == 1 ? "1 load" : "$loads loads"}]"
    incr loaded
  }
}
puts "flat: $drivers unannotated drivers, $loaded of them with loads"

# Hold every pin to its slew and load limits with the real edges
# The top's sign-off times the partitions' outputs with their views'
# transitions; here the partitions' own cells and wires drive the top's
# nets. The count and the report come from the same session.
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(FLAT_REPORT).limits
set slew_violations [sta::max_slew_violation_count]
set load_violations [sta::max_capacitance_violation_count]
puts "flat: $slew_violations slew and $load_violations load limit violations"
puts "flat: setup [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, hold tns [format %.1f [total_negative_slack -min]] ps"

# Hold each partition clock pin's edge to the range that its views allow
# The partition's views are written for 5 to 30 ps at core_clk, so the top
# must deliver an edge in that range at every slot. A block pin is no leaf,
# so the edge is read at the cells that the pin's net reaches inside, the
# partition's first clock buffer beside the pin.
set low $::env(FLAT_CLOCK_PIN_LOW)
set high $::env(FLAT_CLOCK_PIN_HIGH)
set outside 0
set pins 0
foreach inst [get_cells -filter "ref_name == cgh_partition" *] {
  set name [get_full_name $inst]/core_clk
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    if {[get_full_name $pin] ne "" && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    error "flat: no cell on $name"
  }
  incr pins
  foreach edge {rise fall} {
    set fastest ""
    set slowest ""
    foreach load $loads {
      set early [get_property $load slew_min_$edge]
      set late [get_property $load slew_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || $early > 1e6 || $late < -1e6} {
        error "flat: no $edge transition at [get_full_name $load]"
      }
      if {$fastest eq "" || $early < $fastest} {
        set fastest $early
      }
      if {$slowest eq "" || $late > $slowest} {
        set slowest $late
      }
    }
    set verdict ok
    if {$fastest < $low || $slowest > $high} {
      set verdict outside
      incr outside
    }
    puts [format "flat: clock pin %s %s %.1f to %.1f ps at %s %s" $name $edge $fastest $slowest [get_full_name [lindex $loads 0]] $verdict]
  }
}
if {$pins != 8} {
  error "flat: $pins partition clock pins, not 8"
}

# Report each slot's insertion delay from its clock pin to its registers
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend register_pins [lindex [split [get_full_name $pin] /] 0] $pin
}
foreach inst [get_cells -filter "ref_name == cgh_partition" *] {
  set slot [get_full_name $inst]
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets $slot/core_clk]] {
    if {[get_full_name $pin] ne "" && ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      set entry [get_property $pin arrival_max_rise]
    }
  }
  if {![string is double -strict $entry] || ![dict exists $register_pins $slot]} {
    error "flat: no clock arrival at $slot"
  }
  set count 0
  set sum 0.0
  set least ""
  set most ""
  foreach pin [dict get $register_pins $slot] {
    # Leave out the registers without an edge, which are counted above
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    set delay [expr {$arrival - $entry}]
    set sum [expr {$sum + $delay}]
    incr count
    if {$least eq "" || $delay < $least} {
      set least $delay
    }
    if {$most eq "" || $delay > $most} {
      set most $delay
    }
  }
  if {$count == 0} {
    error "flat: no register arrival in $slot"
  }
  puts [format "flat: insertion %s %.1f ps at the pin, registers %.1f to %.1f ps after it, mean %.1f ps (%d registers)" \
    $slot $entry $least $most [expr {$sum / $count}] $count]
}
puts "flat: $outside partition clock pin edges outside $low to $high ps"
