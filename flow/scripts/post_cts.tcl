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
    set box [$inst getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
# Measure from the clock pin itself, since a macro's origin can lie 100 um
# from its pin edge.
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
puts "post_cts: [llength $sram_clock_pins] macro clock pins hung on the register tree"

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(CGH_SDC)
estimate_parasitics -placement

# Report the built tree's timing before repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Repair setup and hold
repair_timing_helper

# Give back SLVT where the slack allows
source $::env(FLOW_SCRIPTS)/recover_power.tcl
check_placement -verbose
