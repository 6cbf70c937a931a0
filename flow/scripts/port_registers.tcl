# Port registers beside their pins

# The specification registers every port next to its pin. After the first
# global placement each port register is moved to the free sites nearest
# its pin and held FIRM, so the timing-driven placement that follows builds
# the logic around it.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width [expr {round($::env(SITE_WIDTH) * $unit)}]
set skipped_ports [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : {}}]
set gates [expr {[info exists ::env(PORT_REGISTER_GATES)] ? $::env(PORT_REGISTER_GATES) : 1}]

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow an input port forward to the registers it feeds
# A control register has its synchronous reset in a gate ahead of D, so
# gates whose outputs feed registers alone count as part of it, one by
# default. A skid buffer's head register takes its pin through more.
proc input_registers {net depth gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "D"} {
        return {}
      }
      lappend found $inst
      continue
    }
    set output [$inst getFirstOutput]
    set repeater [is_repeater $inst]
    if {$depth == 0 || $output eq "NULL" || [$output getNet] eq "NULL" || !($repeater || $gates > 0)} {
      return {}
    }
    set next [input_registers [$output getNet] [expr {$depth - 1}] [expr {$repeater ? $gates : $gates - 1}]]
    if {[llength $next] == 0} {
      return {}
    }
    lappend found {*}$next
  }
  return $found
}

# Follow an output port back through repeaters to the register that drives it
proc output_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {[is_repeater $inst] && $depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [output_register [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return ""
}

# Find each port's registers and the middle of its pin
set wanted {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set skip 0
  foreach pattern $skipped_ports {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [input_registers $net 3 $gates]
  } else {
    set register [output_register $net 3]
    set registers [expr {$register eq "" ? {} : [list $register]}]
  }
  if {[llength $registers] == 0 || [llength $registers] > 4} {
    lappend unregistered $name
    continue
  }
  foreach inst $registers {
    if {![dict exists $wanted [$inst getName]]} {
      dict set wanted [$inst getName] [list $inst $pin_x]
    }
  }
}

# Rows from the pin edge up, with the cells already fixed in them
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set depth [expr {[info exists ::env(PORT_REGISTER_ROWS)] ? $::env(PORT_REGISTER_ROWS) : 12}]
set rows [lrange $rows 0 [expr {$depth - 1}]]
set occupied {}
foreach entry $rows {
  lassign $entry y row
  set intervals {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  dict set occupied $y [lsort -integer -index 0 $intervals]
}

# Find the free spot in a row nearest to x
proc free_spot {intervals row_box x width site} {
  set origin [$row_box xMin]
  set best ""
  foreach direction {1 -1} {
    set candidate [expr {$origin + round(double($x - $origin) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      if {$candidate < $origin || $candidate + $width > [$row_box xMax]} {
        break
      }
      set clash 0
      foreach interval $intervals {
        lassign $interval low high
        if {$candidate < $high && $low < $candidate + $width} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
          set best $candidate
        }
        break
      }
      set candidate [expr {$candidate + $direction * $site}]
    }
  }
  return $best
}

# Place the registers in pin order, each at the cheapest free spot
# A row up costs as much as two sites along the edge.
set order {}
dict for {name entry} $wanted {
  lappend order $entry
}
set order [lsort -integer -index 1 $order]
set row_cost [expr {2 * $site_width}]
set moved 0
set worst 0
foreach entry $order {
  lassign $entry inst pin_x
  set width [[$inst getMaster] getWidth]
  set target [expr {$pin_x - $width / 2}]
  set best ""
  set level 0
  foreach row_entry $rows {
    lassign $row_entry y row
    set spot [free_spot [dict get $occupied $y] [$row getBBox] $target $width $site_width]
    if {$spot ne ""} {
      set cost [expr {abs($spot - $target) + $level * $row_cost}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot $y $row]
      }
    }
    incr level
  }
  if {$best eq ""} {
    error "port_registers: no free site near the pin for [$inst getName]"
  }
  lassign $best cost spot y row
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $y
  $inst setPlacementStatus FIRM
  set intervals [dict get $occupied $y]
  lappend intervals [list $spot [expr {$spot + $width}]]
  dict set occupied $y [lsort -integer -index 0 $intervals]
  set distance [expr {abs($spot + $width / 2 - $pin_x) + $y - [[$block getCoreArea] yMin]}]
  if {$distance > $worst} {
    set worst $distance
  }
  incr moved
}
puts "port_registers: $moved registers fixed beside their pins, farthest [format %.2f [expr {double($worst) / $unit}]] um from the pin column"
if {[llength $unregistered]} {
  puts "port_registers: [llength $unregistered] ports without a port register: [lrange $unregistered 0 15]"
}
