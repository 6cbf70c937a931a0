# Registers halfway along a long hop

# The RTL registers the scan hop from slot 3 to slot 4 in scan_spine, so
# that each half is about 300 um of spine. Both halves are two-pin nets, and
# any place between the pins gives the placer the same wire length: in
# top-route-9 it put all eight registers at x 577 to 613 um, beside slot 3,
# which left 420 to 560 um to slot 4. Repair's buffers on those nets then
# went again in setup repair, and the pins of slot 4 read up to 0.96 ns of
# slew at sign-off (run top-3). Each register named by SPINE_REGISTERS is
# therefore held FIRM in the spine, midway between the partition pin that
# drives it and the one that it drives. Sourced after port_registers.tcl,
# whose procs it uses.
if {![info exists ::env(SPINE_REGISTERS)] || $::env(SPINE_REGISTERS) eq ""} {
  return
}

# The partition pin at the end of a net, through repeaters
# direction is in (the pin that drives the net) or out (the pin it drives).
proc hop_pin {net direction depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set wanted [expr {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {!$wanted} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return $iterm
    }
    if {[is_repeater $inst] && $depth > 0} {
      foreach other [$inst getITerms] {
        set next [expr {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          set found [hop_pin [$other getNet] $direction [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The spine: between the top of the south row and the bottom of the north row
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set spine_low -1
set spine_high -1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } elseif {$spine_high < 0 || [$box yMin] < $spine_high} {
    set spine_high [$box yMin]
  }
}
if {$spine_low < 0 || $spine_high < 0} {
  error "spine_registers: no partitions above and below the spine"
}
set spine_y [expr {($spine_low + $spine_high) / 2}]

# Spine rows, nearest the middle first, with the cells fixed in them
set spine_rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $spine_low && [[$row getBBox] yMax] <= $spine_high} {
    lappend spine_rows [list [expr {abs($y - $spine_y)}] $y $row]
  }
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set spine_occupied {}
foreach entry $spine_rows {
  lassign $entry distance y row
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
  dict set spine_occupied $y [lsort -integer -index 0 $intervals]
}

set placed 0
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  set match 0
  foreach pattern $::env(SPINE_REGISTERS) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {!$match || ![is_register $inst]} {
    continue
  }
  set from [hop_pin [[$inst findITerm D] getNet] in 3]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set to [hop_pin [$output getNet] out 3]
  if {$from eq "" || $to eq ""} {
    error "spine_registers: $name has no partition pin on each side"
  }
  lassign [$from getAvgXY] ok from_x from_y
  lassign [$to getAvgXY] ok to_x to_y
  # Midway along the path: the spine from one pin's column to the other's
  set target [expr {($from_x + $to_x) / 2 - [[$inst getMaster] getWidth] / 2}]
  set best ""
  foreach entry $spine_rows {
    lassign $entry distance y row
    set spot [free_spot [dict get $spine_occupied $y] [$row getBBox] $target [[$inst getMaster] getWidth] $site_width]
    if {$spot ne ""} {
      set cost [expr {abs($spot - $target) + 2 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot $y $row]
      }
    }
  }
  if {$best eq ""} {
    error "spine_registers: no free site in the spine for $name"
  }
  lassign $best cost spot y row
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $y
  $inst setPlacementStatus FIRM
  set intervals [dict get $spine_occupied $y]
  lappend intervals [list $spot [expr {$spot + [[$inst getMaster] getWidth]}]]
  dict set spine_occupied $y [lsort -integer -index 0 $intervals]
  incr placed
  puts "spine_registers: $name at [format %.1f [expr {double($spot) / $unit}]] um, between\
    [[$from getInst] getName]/[[$from getMTerm] getName] at [format %.1f [expr {double($from_x) / $unit}]] and\
    [[$to getInst] getName]/[[$to getMTerm] getName] at [format %.1f [expr {double($to_x) / $unit}]]"
}
if {$placed == 0} {
  error "spine_registers: no register matches $::env(SPINE_REGISTERS)"
}
puts "spine_registers: $placed registers held midway"
