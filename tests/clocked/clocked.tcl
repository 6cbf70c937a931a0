# Clock edges at every register

# Read the cells and macros of one corner
foreach lib $::env(CLOCKED_LIBS) {
  read_liberty $lib
}

# Read the level's database or netlist
set netlist $::env(CLOCKED_NETLIST)
if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_verilog $netlist
  link_design $::env(CLOCKED_DESIGN)
}

# Read the constraints in one mode
# The flow reads them with no mode set.
set mode $::env(CLOCKED_MODE)
if {$mode eq "flow"} {
  unset -nocomplain ::env(SIGNOFF_MODE)
} else {
  set ::env(SIGNOFF_MODE) $mode
}
read_sdc $::env(CLOCKED_SDC)

# Count the clock pins with and without a clock edge
source [file join [file dirname [info script]] edges.tcl]
lassign [registers_without_edge] pins missing
set kinds {}
foreach pin $missing {
  dict incr kinds [get_property [get_cells -of_objects $pin] ref_name]
}
foreach pin [lrange $missing 0 4] {
  puts "clocked: $mode: no clock edge at [get_full_name $pin]"
}
dict for {kind count} $kinds {
  puts "clocked: $mode: $count $kind without a clock edge"
}

# List the clock gates whose clock arc is disabled
# Only the ASAP7 clock gates have an arc from CLK to GCLK.
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set gates 0
foreach line [split $disabled "\n"] {
  if {[regexp {^\s*\S+ CLK GCLK } $line]} {
    puts "clocked: $mode: disabled [string trim $line]"
    incr gates
  }
}

puts "clocked: $mode: $pins clock pins, [expr {$pins - [llength $missing]}] with a clock edge, [llength $missing] without, $gates clock gate arcs disabled"
