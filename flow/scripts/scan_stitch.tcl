# Scan chain stitching by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Place the cells once if the pins were placed by hand
# The stock step skips this placement when every pin is fixed, and the
# chains need the cells' places.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# The clock port that a flop's clock pin traces back to
# The trace passes clock gates (CLK) and repeaters (A). A flop whose clock
# reaches no port, within ten cells, is an error.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 10} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  error "scan_stitch: the clock of [$inst getName] reaches no port"
}

# Collect the scan flops with their places, and at the top their clocks
set at_top [expr {[$block findInst u_part0] ne "NULL"}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [expr {$at_top ? [clock_port $inst] : ""}]]
  }
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# At the top each chain ends on the free flop nearest its scan_out pin
# The top's segment follows slot 7, the last partition on every chain.
# Ending it beside the west pins keeps the functional-mode path from the
# last flop to scan_out short; the long jump from slot 7 then lies on the
# shift path alone, whose period is the tester's.
set first_slot [$block findInst u_part0]
set last_flops {}
set middle_flops {}

# Return the free flop nearest a point and take it from the list
# With a clock port given, only that clock's flops count.
proc take_nearest {x y {clock ""}} {
  upvar flops flops
  set best -1
  set best_distance 0
  set index -1
  foreach flop $flops {
    incr index
    if {$clock ne "" && [lindex $flop 3] ne $clock} {
      continue
    }
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "scan_stitch: no free flop of $clock"
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return [list $flop $best_distance]
}

# Take the spine registers between slot 3 and slot 4 off the free flops
# The RTL registers the hop from slot 3 to slot 4 in scan_spine, so each
# chain keeps that register, and its scan input joins its data input.
if {$first_slot ne "NULL"} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index -1
    set position 0
    foreach flop $flops {
      set name [string map [list "\\" ""] [[lindex $flop 0] getName]]
      if {[string first "scan_spine\[$chain\]" $name] == 0} {
        set index $position
        break
      }
      incr position
    }
    if {$index < 0} {
      error "scan_stitch: no spine register scan_spine\[$chain\]"
    }
    lappend middle_flops [lindex $flops $index]
    set flops [lreplace $flops $index $index]
  }
}
# Each top chain crosses from core_clk to axi_clk once
# In shift mode both clocks carry the tester clock, and each hop between
# their trees is a hold check with the divider's 20 ps of pin skew on top.
# Interleaved by place alone, the chains crossed between the two clocks at
# hundreds of hops, and one such hop kept 71 ps of hold that repair could
# not mend (top-route-6 after the tree). Each chain takes its share of the
# core_clk flops first, then of the axi_clk flops, and ends on the axi_clk
# flop nearest its pin.
set clock_order {core_clk axi_clk}
set last_clock [lindex $clock_order end]
if {$first_slot ne "NULL"} {
  foreach flop $flops {
    if {[lindex $flop 3] ni $clock_order} {
      error "scan_stitch: [[lindex $flop 0] getName] is clocked from [lindex $flop 3]"
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port scan_out\[$chain\]"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      error "scan_stitch: scan_out\[$chain\] has no pin shape"
    }
    set box [[lindex $bpins 0] getBBox]
    lassign [take_nearest [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $last_clock] flop distance
    lappend last_flops $flop
    puts "scan_stitch: chain $chain ends on [[lindex $flop 0] getName], [format %.1f [expr {double($distance) / [$block getDbUnitsPerMicron]}]] um from its pin"
  }
}
set count [llength $flops]

# Order each chain's own flops
# In a partition the flops are cut into strips from west to east, one a
# chain, and each chain runs north along the west half of its strip and
# back south along the east half, so it starts and ends at the pin edge.
# At the top the flops lie in the spine, and each chain takes every eighth
# of each clock's flops from east to west, core_clk's and then axi_clk's,
# from slot 7 to its pin on the west edge.
set orders {}
# The port registers beside the south pins lie 160 um down a channel from
# the spine. Ordered by x among the spine's flops, every chain went down the
# channel and back at each of them, and those scan nets crowded the pin
# pocket until global routing overflowed there (top-route-7). They are
# sorted as if they stood at their mean x, so each chain takes its share of
# them in one visit.
if {$first_slot ne "NULL"} {
  set south_top -1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] < [[$block getCoreArea] yMin] + [ord::microns_to_dbu 20.0]} {
        set south_top [expr {max($south_top, [$box yMax])}]
      }
    }
  }
  if {$south_top < 0} {
    error "scan_stitch: no partition in the south row"
  }
  set south_x {}
  foreach flop $flops {
    if {[lindex $flop 2] < $south_top} {
      lappend south_x [lindex $flop 1]
    }
  }
  set pocket_x [expr {[llength $south_x] ? [tcl::mathop::+ {*}$south_x] / [llength $south_x] : 0}]
  set keyed {}
  foreach flop $flops {
    set key [expr {[lindex $flop 2] < $south_top ? $pocket_x + [lindex $flop 1] * 1e-9 : [lindex $flop 1]}]
    lappend keyed [concat $flop [list $key]]
  }
  set flops $keyed
  puts "scan_stitch: [llength $south_x] flops south of the spine, taken in one visit a chain"
  set by_clock {}
  foreach clock $clock_order {
    set own {}
    foreach flop $flops {
      if {[lindex $flop 3] eq $clock} {
        lappend own $flop
      }
    }
    lappend by_clock [lsort -real -decreasing -index 4 $own]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach own $by_clock {
      for {set index $chain} {$index < [llength $own]} {incr index $chains} {
        lappend order [lindex $own $index]
      }
    }
    lappend order [lindex $last_flops $chain]
    lappend orders $order
  }
} else {
  set flops [lsort -integer -index 1 $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend orders [concat $north $south]
  }
}

# Find or make the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Free a scan output from its tie cell
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# Stitch each chain from scan_in to scan_out
# At the top the RTL already joins the partitions' chains in slot order from
# scan_in, so the top's own segment goes between slot 7 and scan_out.
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set total [expr {$count + [llength $last_flops] + [llength $middle_flops]}]
foreach order $orders {
  if {$first_slot ne "NULL"} {
    set middle [lindex $middle_flops $chain 0]
    set data_net [[$middle findITerm D] getNet]
    if {$data_net eq "NULL"} {
      error "scan_stitch: [$middle getName] has no data input"
    }
    [$middle findITerm SI] connect $data_net
    puts $report "$chain [$middle getName]"

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] is not driven by the last slot"
    }
    $bterm disconnect

    # Rename the slot's net, which keeps the port's name
    # Written as Verilog, a net named like the port drives that port too.
    $net rename "scan_tail_$chain"
  } else {
    set net [port_net $block "scan_in\[$chain\]"]
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    puts $report "$chain [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  set bterm [free_output $block "scan_out\[$chain\]"]
  $bterm connect $net
  incr chain
}
close $report
puts "scan_stitch: $total flops in $chains chains of [expr {$total / $chains}] or more"
