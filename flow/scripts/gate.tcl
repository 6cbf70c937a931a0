# Placement gate

# Stop the flow on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply.
set block [ord::get_db_block]
set faults {}

# Read the constraints again and keep what the timer says
utl::redirectStringBegin
read_sdc $::env(CGH_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no|no objects} $line]} {
    lappend faults "constraint: $line"
  }
}

# Check that every endpoint and port is constrained
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend faults "timing: $line"
  }
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  set symmetry [expr {([$master getSymmetryX] ? 1 : 0) + ([$master getSymmetryY] ? 2 : 0)}]
  set orient [$inst getOrient]
  if {($orient eq "MX" && !($symmetry & 1)) || ($orient eq "MY" && !($symmetry & 2)) || ($orient eq "R180" && $symmetry != 3)} {
    lappend faults "macro: $name in $orient breaks its symmetry"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check every supply pin, and the grid of each supply net alone, since
# the cells are not yet on their rows. Port and repair buffers join the
# supplies by the grid's connection rules first.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply: [$net getName] $message"
    }
  }
}

# Report a few of each kind and stop
set shown {}
foreach fault $faults {
  set kind [lindex [split $fault :] 0]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "gate: $fault"
  }
}
dict for {kind count} $shown {
  puts "gate: $count $kind faults"
}
if {[llength $faults]} {
  error "gate: [llength $faults] faults at global placement"
}
puts "gate: constraints, endpoints, [llength $macros] macros and supplies are clean"
