# Netlist of a level for simulation

# Reads the database in NETLIST_ODB and writes NETLIST_FILE.
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
puts "netlist: [$block getName] from $::env(NETLIST_ODB)"

# Write the netlist without fill, taps and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "netlist: written to $::env(NETLIST_FILE)"
