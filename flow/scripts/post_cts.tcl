# Macro clocks on the register tree and repair

global sram_clock_pins
set block [ord::get_db_block]

# Hang each SRAM clock pin on the nearest leaf net of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set feeds_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_registers 1
      break
    }
  }
  if {$feeds_registers} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] x y
  set best $root
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "post_cts: [llength $sram_clock_pins] macro clock pins hung on the register tree"

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(CGH_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
