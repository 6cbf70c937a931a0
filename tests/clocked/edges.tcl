# Registers without a clock edge

# Return the clock pins whose active edge has no clock arrival
# The edge is the one that the cell's Liberty clocks it on. A clock gate
# whose SE is held at 1 still passes the falling edge, so a register behind
# it has clocks on its pin but no rising arrival. A register file's write
# clock has checks and no arc to an output, so all_registers leaves it out,
# and it is found by its checks.
proc registers_without_edge {} {
  # Find each cell's clock ports and the edge of each
  set launching {}
  set checking {}
  foreach cell [get_lib_cells */*] {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] eq "NULL"} continue
      set role [$arcs role]
      set key [$cell name]/[[$arcs from] bus_name]
      set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        dict set launching $key $edge
      } elseif {$role in {setup hold recovery removal} && ![dict exists $checking $key]} {
        dict set checking $key $edge
      }
    }
  }

  # Add the checked clock pins that launch nothing
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins $pin [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  }
  set masters {}
  dict for {key edge} $checking {
    if {![dict exists $launching $key]} {
      lassign [split $key /] master port
      dict lappend masters $master $port
    }
  }
  dict for {master ports} $masters {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in $ports} {
          dict set pins $pin $master/[get_property $pin lib_pin_name]
        }
      }
    }
  }

  # Read the arrival of each pin's active edge
  set missing {}
  dict for {pin key} $pins {
    set edge [expr {[dict exists $launching $key] ? [dict get $launching $key] : [dict get $checking $key]}]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend missing $pin
    }
  }
  return [list [dict size $pins] $missing]
}
