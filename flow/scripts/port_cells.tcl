# Port cells beside their pins

# A level's views lump an output's load at its pin and time an input from
# its pin, so the cell that drives an output port, and the first cell that
# an input port reaches, must stand beside the pin. The partition's
# scan_out[7] buffer stood 141.7 um from its pin, and the top's fast view
# then read hold 18 ps better than flat timing did (runs/handoff.rst).
# Each such cell is moved to the free site nearest its pin and held FIRM,
# and the port's net is kept free of repair buffers by dont_touch, so the
# cell stays the first one. Clock ports are left to the tree builder, and
# their first buffers are moved once the tree is built, with
# ::port_cell_clocks set.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width [expr {round($::env(SITE_WIDTH) * $unit)}]
set reach [expr {round([expr {[info exists ::env(PORT_CELL_REACH)] ? $::env(PORT_CELL_REACH) : 10.0}] * $unit)}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# Find the port's cell: the driver of an output, the nearest load of an input
proc port_cell {bterm x y} {
  set net [$bterm getNet]
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      set box [$inst getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Collect the fixed cells and hard blockages by row
set rows {}
set row_height 0
foreach row [$block getRows] {
  lappend rows $row
  set row_height [expr {[[$row getBBox] yMax] - [[$row getBBox] yMin]}]
}
set row_ys {}
foreach row $rows {
  dict set row_ys [[$row getBBox] yMin] 1
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_ys]]
set occupied {}
proc occupy {x0 y0 x1 y1} {
  upvar occupied occupied row_ys row_ys row_base row_base row_height row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    set row_y [expr {$row_base + $index * $row_height}]
    if {[dict exists $row_ys $row_y] && $y0 < $row_y + $row_height && $y1 > $row_y} {
      dict lappend occupied $row_y [list $x0 $x1]
    }
  }
}
set shapes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend shapes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend shapes [$blockage getBBox]
  }
}
foreach box $shapes {
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free site nearest a point, in the rows within reach
proc nearest_site {x y width} {
  upvar rows rows occupied occupied reach reach site_width site_width
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance_y > $reach} {
      continue
    }
    set intervals {}
    if {[dict exists $occupied $row_y]} {
      foreach interval [dict get $occupied $row_y] {
        if {[lindex $interval 1] > $x - $reach - $width && [lindex $interval 0] < $x + $reach + $width} {
          lappend intervals $interval
        }
      }
    }
    set origin [$box xMin]
    set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
    set last [expr {$origin + ([$box xMax] - $width - $origin) / $site_width * $site_width}]
    set wanted [expr {min(max($wanted, $origin), $last)}]
    foreach direction {1 -1} {
      set candidate $wanted
      while {abs($candidate + $width / 2 - $x) + $distance_y <= $reach} {
        if {$candidate < $origin || $candidate + $width > [$box xMax]} {
          break
        }
        set clash 0
        foreach interval $intervals {
          if {$candidate < [lindex $interval 1] && [lindex $interval 0] < $candidate + $width} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          set cost [expr {abs($candidate + $width / 2 - $x) + $distance_y}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y $row]
          }
          break
        }
        incr candidate [expr {$direction * $site_width}]
      }
    }
  }
  return $best
}

# Move each port's cell beside its pin
set moved 0
set held 0
set worst 0
set clocks_only [expr {[info exists ::port_cell_clocks] && $::port_cell_clocks}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [$bterm getBPins]]} {
    continue
  }
  set name [$bterm getName]
  set is_clock [expr {$name in $clock_ports}]
  if {$clocks_only != $is_clock} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Give a clock port with several loads one buffer of its own
  # The partition's core_clk pin fed a delay buffer beside it and the tree's
  # root 71 um inside, and that wire slowed the edge at the pin to 32 ps at
  # SS against the 30 ps of the views (partition-route-19 in flat timing).
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$is_clock && $loads > 1 && [$bterm getIoType] eq "INPUT"} {
    estimate_parasitics -placement
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_$name
    foreach iterm [[$bterm getNet] getITerms] {
      [[[$iterm getInst] getFirstOutput] getNet] setSigType CLOCK
    }
  }

  lassign [port_cell $bterm $x $y] inst distance
  if {$inst eq "" || [[$inst getMaster] isBlock]} {
    continue
  }

  # Keep repair buffers off the port's net
  if {!$is_clock && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    incr held
  }
  if {$distance <= $reach && [$inst isFixed]} {
    continue
  }

  set width [[$inst getMaster] getWidth]
  set spot [nearest_site $x $y $width]
  if {$spot eq ""} {
    error "port_cells: no free site within reach of $name for [$inst getName]"
  }
  lassign $spot cost spot_x spot_y row
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  set cell_box [$inst getBBox]
  occupy [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]
  set worst [expr {max($worst, $cost)}]
  incr moved
}
puts "port_cells: $moved port cells moved beside their pins, farthest [format %.2f [expr {double($worst) / $unit}]] um, $held port nets held from repair"
