# Hold and slew ECO on the filled database

# After the slew swaps, sign-off can still find a few pins over the slew
# limit on long nets with small drivers, and a few hold misses of a few ps
# that the flow's estimate did not see. ECO_STEP find lists both from
# extracted parasitics at the slow and fast corners. ECO_STEP apply, in a
# session of its own, gives each such net a buffer halfway along it and each
# such pin delay buffers in front of it, places them in the space of the
# fill, and routes the changed nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RESULTS_DIR)/6_1_fill
set list_file $::env(RESULTS_DIR)/6_0_eco_fix.txt
if {![file exists ${stage}_slew.odb]} {
  file copy $stage.odb ${stage}_slew.odb
}
read_db ${stage}_slew.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set slew_limit 320.0
set clock_slew_limit 60.0
set hold_margin 5.0

# Read the sign-off constraints of the functional mode
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(CGH_SDC)
  set_propagated_clock [all_clocks]
}

# Annotate every corner before the constraints are read
# The ports' budgets count from the register nearest the tree's mean
# arrival, which the constraints pick when they are read. Read on a tree
# without wires, they took a register 23 ps early at the fast corner, and
# this ECO then saw hold at the target ports 12.6 ps below sign-off's. A
# SPEF read without a corner left the fast corner 0.6 ps off as well.
proc read_eco_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Delay buffers that functional input ports reach through gates alone
# They are the repair's hold buffers (hold*) and this ECO's own
# (eco_hold_*). The walk stops at registers, macros and partitions. The
# scan ports are left out, since this session times the functional mode
# alone.
proc port_delay_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set nets {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [$port getSigType] eq "SIGNAL" && [$port getNet] ne "NULL"
        && ![regexp {^(core_clk|axi_clk|core_rst_n|axi_rst_n|scan_.*|test_mode)$} [$port getName]]} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $seen [$inst getName]] || [$master isBlock]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set leaf [lindex [split [$inst getName] /] end]
      if {[regexp {^BUFx} [$master getName]] && [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} $leaf]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# List the nets near the slew limit and the pins short of hold
if {$::env(ECO_STEP) eq "find"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_fix.spef
  read_eco_parasitics $::env(RESULTS_DIR)/6_0_eco_fix.spef
  read_constraints
  set channel [open $list_file w]

  # Drivers of pins within 3% of the slew limit
  set_max_transition [expr {0.97 * $slew_limit}] [current_design]
  set drivers {}
  report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_fix_slew.rpt
  set report [open $::env(REPORTS_DIR)/eco_fix_slew.rpt]
  set slew_lines [split [read $report] "\n"]
  close $report
  foreach line $slew_lines {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # An output port's net is split as a cell pin's is
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set port [$block findBTerm $pin_name]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "eco_fix: $pin_name is no pin or port"
      }
      set net [get_nets [[$port getNet] getName]]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco_fix: no single driver for $pin_name"
    }
    # The driver's own pin is listed too: a partition drives many nets
    set name [get_full_name [get_cells -of_objects $driver]]
    set driver_pin [get_property $driver lib_pin_name]
    if {"$name/$driver_pin" ni $drivers} {
      lappend drivers "$name/$driver_pin"
      puts $channel "slew $name $pin_name $driver_pin"
    }
  }

  # A level without partitions lists only its slew nets (ECO_FIX_SLEW_ONLY),
  # since the hold part below works on the top's ports and partition pins
  if {[info exists ::env(ECO_FIX_SLEW_ONLY)] && $::env(ECO_FIX_SLEW_ONLY)} {
    close $channel
    puts "eco_fix: [llength $drivers] drivers near the slew limit"
    exit 0
  }

  # Register clock pins near sign-off's clock slew limit
  # Sign-off holds every register clock pin to 60 ps at TT. This session
  # times SS and FF, and SS's edges are the slower (u_regs/write_data[8]
  # read 66.7 ps at SS and 63.6 ps at TT on top-route-18, 20 um of thin
  # metal from its leaf buffer), so a pin over 0.9 of the limit is listed.
  # A partition's clock pin feeds the partition's own tree and is left out.
  set clocked 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.9 * $clock_slew_limit} {
      puts $channel "clock [get_full_name $pin] [format %.1f $slew]"
      incr clocked
    }
  }

  # Pins short of the hold margin at either corner
  set pins 0
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end \
    -slack_max $hold_margin > $::env(REPORTS_DIR)/eco_fix_hold.rpt
  set report [open $::env(REPORTS_DIR)/eco_fix_hold.rpt]
  set wanted {}
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin_name slack]} {
      if {$slack < $hold_margin && [get_pins -quiet $pin_name] ne ""} {
        if {![dict exists $wanted $pin_name] || $slack < [dict get $wanted $pin_name]} {
          dict set wanted $pin_name $slack
        }
      }
    }
  }
  close $report
  set margins {}
  dict for {pin_name slack} $wanted {
    dict set margins $pin_name $hold_margin
  }

  # Partition pins fed from the top's input ports keep a wider margin
  # A port's budget counts from the register nearest the mean clock
  # arrival. The top view sees the partitions as single cells, while in the
  # flat design the mean takes in their registers and lies later. On
  # top-route-11 this view gave scan_in[7], [5] and [4] to u_part0 +7.0,
  # +13.9 and +14.1 ps at the fast corner, and flat timing -3.3, +2.5 and
  # +0.8 ps. The gap of up to 13.3 ps moves with every partition build, so
  # these pins keep 35 ps.
  set block_margin $::env(ECO_BLOCK_PORT_HOLD_MARGIN)
  set block_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == cgh_partition"] \
    -filter "direction == input"]
  if {![llength $block_pins]} {
    error "eco_fix: no input pins of cgh_partition instances"
  }
  set block_pin_names [lmap pin $block_pins {get_full_name $pin}]
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to $block_pins -path_delay min \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $block_margin] {
    set pin_name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $wanted $pin_name] || $slack < [dict get $wanted $pin_name]} {
      dict set wanted $pin_name $slack
    }
    dict set margins $pin_name $block_margin
    puts "eco_fix: $pin_name, a partition pin fed from a port, has [format %.1f $slack] ps of hold"
  }

  # Registers fed from the partitions' outputs or from input ports keep a wider margin
  # The partitions' timing views and the ports' reference differ from the
  # flat design at the fast corner. Flat timing of top-route-12 found
  # u_part7/bist_fail[1], u_part4/xchg_out_data[0] and phase_ready to their
  # registers 6.4 to 10.7 ps below sign-off's top view.
  set boundary_margin $::env(ECO_BOUNDARY_HOLD_MARGIN)
  set block_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == cgh_partition"] \
    -filter "direction == output"]
  set boundary 0
  foreach path_end [find_timing_paths -from [concat $block_outputs [all_inputs -no_clocks]] -path_delay min \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $boundary_margin] {
    set pin_name [get_full_name [get_property $path_end endpoint]]
    if {[get_pins -quiet $pin_name] eq ""} {
      continue
    }
    set slack [get_property $path_end slack]
    if {![dict exists $wanted $pin_name] || $slack < [dict get $wanted $pin_name]} {
      dict set wanted $pin_name $slack
    }
    if {![dict exists $margins $pin_name] || [dict get $margins $pin_name] < $boundary_margin} {
      dict set margins $pin_name $boundary_margin
    }
    incr boundary
  }
  puts "eco_fix: $boundary registers fed from partition outputs or ports have less than $boundary_margin ps of hold"

  # Take out delay buffers on port paths whose hold is to spare
  # The tree's repair pads an input's shared segment for its tightest
  # endpoint, in steps of a whole buffer, and the SLVT recovery after it
  # slows the gates behind. On top-route-15 target_valid kept 29.8 to 44.8 ps
  # of hold at its five registers at the fast corner, through seven BUFx2,
  # and was the top's worst setup path. A buffer goes when every endpoint
  # that it delays keeps its margin without it, and each endpoint's spare
  # hold is then charged with the buffer's delay.
  set budgets {}
  set candidates {}
  foreach inst [port_delay_buffers] {
    set name [$inst getName]
    set output [get_pins -quiet [string map {"\\" ""} $name]/Y]
    if {$output eq ""} {
      error "eco_fix: no output pin of $name"
    }
    set path_ends [find_timing_paths -path_delay min -through $output -group_path_count 500 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      continue
    }
    set ends {}
    set worst 1e9
    set delay 0.0
    foreach path_end $path_ends {
      set end_name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set margin [expr {$end_name in $block_pin_names ? $block_margin : $boundary_margin}]
      if {![dict exists $budgets $end_name] || $slack - $margin < [dict get $budgets $end_name]} {
        dict set budgets $end_name [expr {$slack - $margin}]
      }
      lappend ends $end_name
      set worst [expr {min($worst, $slack)}]
      # Take the buffer's delay from the tightest path through it
      if {$slack == $worst} {
        set arrivals {}
        foreach point [get_property $path_end points] {
          dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set input_name [string map {"\\" ""} $name]/A
        set output_name [string map {"\\" ""} $name]/Y
        if {![dict exists $arrivals $input_name] || ![dict exists $arrivals $output_name]} {
          error "eco_fix: no arrival at $name on its tightest path"
        }
        set delay [expr {[dict get $arrivals $output_name] - [dict get $arrivals $input_name]}]
      }
    }
    lappend candidates [list $name $worst $delay $ends [llength $ends]]
  }

  # Shared segments first, since their buffers delay every endpoint behind
  set initial $budgets
  set removed {}
  set trimmed 0
  set order [lsort -integer -decreasing -index 4 [lsort -real -decreasing -index 1 $candidates]]
  foreach candidate $order {
    lassign $candidate name worst delay ends
    # Charge the delay with a tenth more and a ps, for the wire that joins the two nets
    set cost [expr {1.1 * $delay + 1.0}]
    set room 1e9
    foreach end_name $ends {
      set room [expr {min($room, [dict get $budgets $end_name])}]
    }
    if {$room < $cost} {
      continue
    }
    foreach end_name $ends {
      dict set budgets $end_name [expr {[dict get $budgets $end_name] - $cost}]
    }
    dict set removed $name 1
    puts $channel "trim $name $worst [format %.1f $delay]"
    puts [format "eco_fix: %s out, %.1f ps of hold through it, %.1f ps of delay, %d endpoints" $name $worst $delay [llength $ends]]
    incr trimmed
  }
  puts "eco_fix: $trimmed of [llength $candidates] delay buffers on port paths taken out"

  # Give the buffers that stay a faster flavour where the spare hold allows
  # The swap is timed here with the wires as they are, and the endpoints'
  # charges for the buffers taken out still count.
  set swapped 0
  foreach candidate $order {
    lassign $candidate name worst delay ends
    if {[dict exists $removed $name]} {
      continue
    }
    set cell [get_cells [string map {"\\" ""} $name]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
      continue
    }
    set kept $master
    foreach flavour {L SL} {
      replace_cell $cell ${stem}$flavour
      set fits 1
      foreach path_end [find_timing_paths -path_delay min -through [get_pins -of_objects $cell -filter "direction == output"] \
          -group_path_count 500 -endpoint_path_count 1] {
        set end_name [get_full_name [get_property $path_end endpoint]]
        set margin [expr {$end_name in $block_pin_names ? $block_margin : $boundary_margin}]
        set charged [expr {[dict get $initial $end_name] - [dict get $budgets $end_name]}]
        if {[get_property $path_end slack] - $charged - 1.0 < $margin} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        break
      }
      set kept ${stem}$flavour
    }
    replace_cell $cell $kept
    if {$kept ne $master} {
      puts $channel "swap $name $kept"
      puts "eco_fix: $name from $master to $kept"
      incr swapped
    }
  }
  puts "eco_fix: $swapped delay buffers on port paths made faster"

  # Delay only as far as setup at slow keeps 10 ps beyond the buffers' delay
  # A BUFx2 delays about 25 ps at the slow corner.
  dict for {pin_name slack} $wanted {
    set count [expr {max(1, int(ceil(([dict get $margins $pin_name] - $slack) / 8.0)))}]
    set setup [get_property [get_pins $pin_name] slack_max]
    set room [expr {int(floor(($setup - 10.0) / 25.0))}]
    if {$room < 1} {
      puts "eco_fix: $pin_name short of hold by [format %.1f $slack] ps, but $setup ps of setup, left alone"
      continue
    }
    if {$room < $count} {
      puts "eco_fix: $pin_name gets $room of $count delay buffers, with $setup ps of setup"
      set count $room
    }
    puts $channel "hold $pin_name $slack $count"
    incr pins
  }
  close $channel
  puts "eco_fix: [llength $drivers] drivers near the slew limit, $clocked clock pins near the clock slew limit, $pins pins short of $hold_margin ps of hold"
  exit 0
}

# Take out and swap the listed delay buffers
# Taken out between the global router's incremental steps, the buffers
# stopped it (GRT-0703), so this comes before the router's first pass, and
# the joined nets lose their wires.
set channel [open $list_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set trimmed 0
foreach line $lines {
  lassign $line kind name extra count
  if {$kind eq "trim"} {
    # Join the buffer's two nets and route the joined net again
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_fix: no instance $name"
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {![llength $loads] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      error "eco_fix: $name drives a port or nothing"
    }
    remove_buffers [string map {"\\" ""} $name]
    if {[$block findInst $name] ne "NULL"} {
      error "eco_fix: $name was not removed"
    }
    set net [[lindex $loads 0] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_fix: $name taken out, [$net getName] to be routed again"
    incr trimmed
    continue
  }
  if {$kind eq "swap"} {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $extra]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco_fix: unparsed line: $line"
    }
    $inst swapMaster $master
    puts "eco_fix: $name now $extra"
    continue
  }
}

# Route guides for the nets as they stand
read_constraints
remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental

# Hold the routed cells where they stand
# Legalising with them free moved cells up to 24 um, and the router then
# stopped on a moved flop's pin without an access point (DRT-1231).
set routed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend routed_cells $inst
  }
}

# Split each listed net halfway between its driver and its loads
set split 0
set delayed 0
set clocked 0
foreach line $lines {
  lassign $line kind name extra count
  if {$kind in {trim swap}} {
    continue
  }
  if {$kind eq "slew"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # The database escapes the brackets of generate blocks in its names
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco_fix: no instance $name"
    }
    # The listed pin's net: a partition's first output was taken before,
    # which split its bist_fail nets and left the scan_out[7] nets over the
    # limit once the views gave that pin its real transition (runs/handoff.rst)
    set driver_pin $count
    set driver_iterm [$inst findITerm $driver_pin]
    if {$driver_iterm eq "NULL" || [$driver_iterm getNet] eq "NULL"} {
      error "eco_fix: no net at $name/$driver_pin"
    }
    set net [$driver_iterm getNet]
    lassign [$inst getLocation] driver_x driver_y
    if {[[$inst getMaster] isBlock]} {
      lassign [$driver_iterm getAvgXY] found driver_x driver_y
      if {!$found} {
        error "eco_fix: no shape for $name/$driver_pin"
      }
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    # Halfway along, or 5 um from a partition's pin: the partition's
    # output cell is inside it, so the wire behind its pin is what the top
    # can shorten
    set load_x [expr {double($sum_x) / $count}]
    set load_y [expr {double($sum_y) / $count}]
    set share 0.5
    if {[[$inst getMaster] isBlock]} {
      set distance [expr {hypot($load_x - $driver_x, $load_y - $driver_y) / $unit}]
      set share [expr {$distance > 10.0 ? 5.0 / $distance : 0.5}]
    }
    set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $unit}]
    set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $unit}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name eco_split_$split
    puts [format "eco_fix: %s split by eco_split_%d at (%.1f, %.1f) um for %s" [$net getName] $split $x $y $extra]
    incr split
  } elseif {$kind eq "hold"} {
    # One delay buffer for each 8 ps short of 5 ps of slack
    set pin [get_pins $name]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$cell getLocation] x y
    # A partition's origin is far from its pins, so buffers go to the pin
    if {[[$cell getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        error "eco_fix: no shape for $name"
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name eco_hold_$delayed
      incr delayed
    }
    puts [format "eco_fix: %d delay buffers before %s, %.1f ps of hold" $count $name $extra]
  } elseif {$kind eq "clock"} {
    # A leaf buffer beside the register, so its clock pin's wire is short;
    # the long wire now ends at the buffer's input
    set pin [get_pins $name]
    set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$cell getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_SL \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name eco_clock_$clocked
    incr clocked
    puts [format "eco_fix: a leaf buffer before %s, %s ps of clock slew" $name $extra]
  } else {
    error "eco_fix: unparsed line: $line"
  }
}
puts "eco_fix: $split nets split, $delayed delay buffers, $clocked leaf buffers, $trimmed delay buffers taken out"

# Place the new cells and route what changed
# A new cell that abutted a routed flop left its scan enable pin without an
# access point (DRT-1231), so each keeps two sites clear on either side.
set_placement_padding -instances [get_cells -quiet {eco_split_* eco_hold_* eco_clock_*}] -left 2 -right 2
detailed_placement
check_placement -verbose
foreach inst $routed_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Route again the nets of pins that the router found without access
# Routing around the ECO stopped on the scan enable pin of
# u_phase_out/fifo_data[149] (DRT-1231), whose cell had not moved.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_name $::env(ECO_REROUTE_PINS) {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco_fix: wires of [$net getName] taken off for $pin_name"
    }
  }
}

# Route, and route afresh the net of any pin that the router finds without
# access
# The router stopped on flop pins whose cells had not moved (DRT-1231), and
# routed once their nets' wires were taken off, so each such net is taken off
# and the route run again, four times at most.
set attempts 0
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
while {[catch {tee -variable route_log $route} message]} {
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] || [incr attempts] > 4} {
    error "eco_fix: detailed route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_fix: no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "eco_fix: no routed net at $pin_name"
  }
  set net [$iterm getNet]
  odb::dbWire_destroy [$net getWire]
  puts "eco_fix: wires of [$net getName] taken off for $pin_name, routing again"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $stage.odb
