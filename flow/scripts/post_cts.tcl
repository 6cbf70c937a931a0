# Macro clocks on the register tree and repair

global sram_clock_pins
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_tree_cell {inst} {
  return [expr {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"}]
}
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Stop when the timer holds no clock, since repair and the written SDC would
# then go on without any timing
proc check_clocks_defined {where} {
  if {[llength [all_clocks]] == 0} {
    error "post_cts: no clock defined $where"
  }
}

# Hang each SRAM clock pin on the nearest leaf net of its own register tree
# A macro behind a clock gate must stay behind it: in partition-route-14 the
# 32x46 register file of the FFT, clocked by the gated datapath clock, was
# hung on a leaf of the free-running core_clk tree that stood nearer, and
# sign-off's equivalence and RTL checks failed on its rclk and wclk. Only
# leaves whose tree starts at the macro's own clock net count.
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
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[tree_root $net] getName]]
  }
}
# Give each macro a clock buffer of its own beside its clock pins
# A macro's clock pin hung on a leaf net slowed that leaf's edges past the
# clock slew limit at its flops. The buffer is fed from the net above the
# nearest leaf buffer, so the macro keeps the depth of the register tree.
# It stands a quarter of the way from the pin to that leaf buffer. Distances
# are measured from the clock pin itself, since a macro's origin can lie
# 100 um from its pin edge.
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$macro_buffer eq "NULL"} {
  error "post_cts: no BUFx4_ASAP7_75t_L"
}
set macro_pins [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set buffers 0
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $root
  set best_distance -1
  set best_x $x
  set best_y $y
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne [$root getName]} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $leaf_x
      set best_y $leaf_y
    }
  }

  if {$best_distance < 0} {
    error "post_cts: no leaf of the tree of [$root getName] for $name"
  }

  # Feed the buffer from the leaf buffer's own input
  set feed $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$buffers"]
  set net [odb::dbNet_create $block "clknet_macro_$buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x + ($best_x - $x) / 4.0)}] [expr {round($y + ($best_y - $y) / 4.0)}]
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts "post_cts: $name on clkbuf_macro_$buffers, fed from [$feed getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its leaf"
  incr buffers
}
global_connect
detailed_placement
puts "post_cts: [llength $sram_clock_pins] macro clock pins on $buffers buffers of the register tree"

# Give each partition a clock buffer beside its clock pin
# The tree drove the partitions' core_clk pins, two slots a net, from
# buffers 26 to 80 um away, and the pins saw 46 to 132 ps of transition at
# SS where the partition's views allow 5 to 30 ps (runs/handoff.rst). A
# buffer of the tree's own kind beside each pin gives every slot the same
# short edge, and the long wire ends at the buffer's input.
set pin_buffers {}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]
        || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "post_cts: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set index [llength $pin_buffers]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_pin_$index -net_name clknet_pin_$index
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$iterm getNet] setSigType CLOCK
    lappend pin_buffers [list $buffer $x $y $pin_name]
  }
}
if {[llength $pin_buffers]} {
  global_connect
  detailed_placement

  # Time the new clock nets afresh
  # The timer kept the old pin slews at four of the eight slots (88 ps at
  # u_part1 where a fresh session reads 21 ps), and the hold repair that
  # follows then worked against partitions' outputs that it saw too early:
  # it ended at -43 ps and left the work to the repair at global route.
  # sta::network_changed is not used here: it drops the clocks, and the
  # constraints' port budgets then refuse to be read again
  set_propagated_clock [all_clocks]
  sta::delays_invalid
  estimate_parasitics -placement
  check_clocks_defined "after the partition clock buffers"
  foreach entry $pin_buffers {
    lassign $entry buffer x y pin_name
    $buffer setPlacementStatus FIRM
    set box [$buffer getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    puts [format "post_cts: %s on %s, %.1f um from the pin" $pin_name [$buffer getName] $distance]
    if {$distance > 10.0} {
      error "post_cts: [$buffer getName] stands [format %.1f $distance] um from $pin_name"
    }
  }
}

# Move registers off the tree's branch nets
# The tree builder leaves a few registers on branch nets, up to 85 um from a
# branch buffer that also drives leaf buffers, and their clock pins saw 65 to
# 89 ps of slew at TT against 60. Each moves to the nearest leaf buffer of
# its own tree, which also gives it the leaf level's delay. The tree's dummy
# loads are inverters that drive nothing, and they stay.
# Sort the clock nets into leaves and branches
set tree_leaves {}
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
    continue
  }
  set children 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      incr children
    } elseif {![is_buffer $inst] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {$registers eq {}} {
    continue
  }
  set root [[tree_root $net] getName]
  if {$children == 0} {
    dict lappend tree_leaves $root [$driver getInst]
  } else {
    lappend branches [list $net $root $registers]
  }
}

# Reconnect each to the nearest leaf buffer of its tree
set moved 0
foreach branch $branches {
  lassign $branch net root registers
  foreach iterm $registers {
    set register [$iterm getInst]
    lassign [$register getLocation] rx ry
    if {![dict exists $tree_leaves $root]} {
      error "post_cts: no leaf of $root for [$register getName]"
    }
    set best ""
    set best_distance 0
    foreach buffer [dict get $tree_leaves $root] {
      lassign [$buffer getLocation] bx by
      set d [expr {abs($bx - $rx) + abs($by - $ry)}]
      if {$best eq "" || $d < $best_distance} {
        set best $buffer
        set best_distance $d
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
    puts "post_cts: [$register getName] from [$net getName] to [$leaf getName],\
      [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
  }
}
puts "post_cts: $moved registers moved off branch nets"

# Split the wide leaf nets of a clock
# The tree builder drew the 111 axi_clk registers along 249 um of spine as an
# H-tree of three levels with no sink clusters, so each last-level buffer
# drove 8 to 24 registers, and the clock net repair put buffers between,
# up to 90 um from their registers: 81 clock pins read up to 90 ps of slew
# at TT against 60 (sign-off run top-3 on top-route-9). LEAF_SPLIT names the
# clock and the farthest, in um, that a register may stand from the buffer
# that drives it. A net with a register farther has its registers, in order
# of x, put in runs no wider than that, and each run gets a leaf buffer of
# its own at its centre, fed from the net. The clock's delay to its registers grows by one buffer, which
# the balance below takes into account.
if {[info exists ::env(LEAF_SPLIT)] && $::env(LEAF_SPLIT) ne ""} {
  lassign $::env(LEAF_SPLIT) split_clock split_span
  set span [ord::microns_to_dbu $split_span]
  set small [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set large [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      continue
    }
    if {[[tree_root $net] getName] ne $split_clock} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend registers [list $x $y $iterm]
      }
    }
    if {[llength $registers] < 2} {
      continue
    }
    set registers [lsort -integer -index 0 $registers]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far 0
    foreach register $registers {
      set far [expr {max($far, abs([lindex $register 0] - $driver_x) + abs([lindex $register 1] - $driver_y))}]
    }
    if {$far <= $span} {
      continue
    }
    lappend split_nets [list $net $registers $far]
  }
  set added 0
  foreach entry $split_nets {
    lassign $entry net registers far
    set runs {}
    set run {}
    foreach register $registers {
      if {[llength $run] > 0 && [lindex $register 0] - [lindex $run 0 0] > $span} {
        lappend runs $run
        set run {}
      }
      lappend run $register
    }
    lappend runs $run
    foreach run $runs {
      set sum_x 0
      set sum_y 0
      foreach register $run {
        incr sum_x [lindex $register 0]
        incr sum_y [lindex $register 1]
      }
      set master [expr {[llength $run] > 8 ? $large : $small}]
      set buffer [odb::dbInst_create $block $master "clkbuf_leaf_split_$added"]
      set leaf [odb::dbNet_create $block "clknet_leaf_split_$added"]
      $leaf setSigType CLOCK
      foreach register $run {
        set iterm [lindex $register 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "post_cts: [$net getName] of $split_clock, registers up to\
      [format %.1f [ord::dbu_to_microns $far]] um from its driver, split into [llength $runs] leaves"
  }
  global_connect
  detailed_placement
  puts "post_cts: [llength $split_nets] leaf nets of $split_clock split, $added leaf buffers added"
}

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(CGH_SDC)
estimate_parasitics -placement

# Delay a clock's tree to another's mean arrival
# At the top the tree builder delays the core_clk register tree to the
# partitions' own insertion, while axi_clk, generated outside from the
# same source, gets a short tree. A chain of buffers at the late clock's
# pin brings its registers to the same mean arrival, as the divider's
# pins are in step.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
  lassign $::env(CLOCK_BALANCE) early_clock late_clock
  set chain_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set gap [expr {[mean_clock_arrival $late_clock slow] - [mean_clock_arrival $early_clock slow]}]
  puts "post_cts: $early_clock arrives [format %.1f $gap] ps before $late_clock at slow"
  set bterm [$block findBTerm $early_clock]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set chain_x [expr {[$box xMax] + [ord::microns_to_dbu 3.0]}]
  set chain_y [$box yMin]
  set stage 0
  while {$gap > 12.0 && $stage < 40} {
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set buffer [odb::dbInst_create $block $chain_master "clkbuf_balance_$stage"]
    set net [odb::dbNet_create $block "clknet_balance_$stage"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    # The newest buffer takes the pin's end of the chain
    for {set earlier 0} {$earlier < $stage} {incr earlier} {
      set previous [$block findInst "clkbuf_balance_$earlier"]
      lassign [$previous getLocation] previous_x previous_y
      $previous setLocation [expr {$previous_x + [ord::microns_to_dbu 1.2]}] $previous_y
    }
    $buffer setLocation $chain_x $chain_y
    $buffer setPlacementStatus PLACED
    incr stage
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $late_clock slow] - [mean_clock_arrival $early_clock slow]}]
  }
  puts "post_cts: $stage buffers on $early_clock, [format %.1f $gap] ps left at slow"
  global_connect
  detailed_placement
  set ::clock_tree_built 1
  source $::env(CGH_SDC)
  estimate_parasitics -placement
}

# Bring the late leaves of the port registers toward the mean arrival
# The stream ports' registers and their skid registers stand beside the
# south pins, 160 um down the channel from the spine, and their leaves hung
# below a branch buffer in the spine and a wire buffer on the way down: they
# arrived 57 ps after the mean at slow, against the 47.2 ps that sign-off
# allows port registers (top-route-7 after the tree), and the skid registers,
# which phase_ready enables, 69 ps after it once only the fixed port
# registers' leaves had moved. The leaves of every register south of the
# spine are therefore judged. Each such leaf, with the single-load and
# repair buffers above it, moves from its branch buffer's output to that
# buffer's input, which takes the branch buffer's delay off its registers,
# where that brings the registers south of the spine, taken together,
# nearer the mean (below). PORT_LEAF_HOIST names the clock and the lateness
# in ps under which a leaf is left alone.
# Arrivals are measured as sign-off's port skew measures them: the middle
# of the early and late arrival, against the mean over the clock's
# registers. The late arrival alone read these leaves 50 ps later.
# Each corner's arrivals count against that corner's mean, and a register
# takes the corner where it stands latest: wires keep their delay while the
# cells speed up, so the long runs to the south pins read later at fast, and
# sign-off found them 54 ps after the mean at FF where they passed at SS
# (run top-3).
proc clock_pin_arrivals {clock} {
  set by_corner [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $corners {
      dict set by_corner $corner [get_full_name $pin] [expr {1e12 * $time}]
    }
  }
  set arrivals [dict create]
  dict for {corner pins} $by_corner {
    set mean [mean_of [dict values $pins]]
    dict for {pin time} $pins {
      set late [expr {$time - $mean}]
      if {![dict exists $arrivals $pin] || $late > [dict get $arrivals $pin]} {
        dict set arrivals $pin $late
      }
    }
  }
  return $arrivals
}
# Each register's distance from the mean at every corner
proc clock_pin_times {clock} {
  set by_corner [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $corners {
      dict set by_corner $corner [get_full_name $pin] [expr {1e12 * $time}]
    }
  }
  set times [dict create]
  dict for {corner pins} $by_corner {
    set mean [mean_of [dict values $pins]]
    dict for {pin time} $pins {
      dict lappend times $pin [expr {$time - $mean}]
    }
  }
  return $times
}
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
if {[info exists ::env(PORT_LEAF_HOIST)] && $::env(PORT_LEAF_HOIST) ne ""} {
  lassign $::env(PORT_LEAF_HOIST) hoist_clock hoist_limit
  set south_top -1
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < $middle} {
      set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
    }
  }
  if {$south_top < 0} {
    error "post_cts: no partition in the south row"
  }
  # The registers south of the spine, by leaf
  proc south_leaves {block south_top} {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [lindex [$inst getLocation] 1] >= $south_top} {
        continue
      }
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        continue
      }
      dict lappend found [[$driver getInst] getName] [string map [list "\\" ""] "[$inst getName]/CLK"]
    }
    return $found
  }
  # The worst distance from the mean, at any corner, over those registers,
  # and the sum of each register's distance beyond 10 ps
  proc south_spread {clock pins} {
    set times [clock_pin_times $clock]
    set worst 0.0
    set excess 0.0
    foreach pin $pins {
      if {[dict exists $times $pin]} {
        set own 0.0
        foreach late [dict get $times $pin] {
          set own [expr {max($own, abs($late))}]
        }
        set worst [expr {max($worst, $own)}]
        set excess [expr {$excess + max(0.0, $own - 10.0)}]
      }
    }
    return [list $worst $excess]
  }
  # Each move is tried on its own and kept only where it brings the sum
  # down by 1% or more and leaves the worst no more than a picosecond
  # worse. Moving a leaf adds its wire and pin to the net above, which slows
  # every other load of that net: in a first version that kept every move
  # whose branch delay was less than the leaf's lateness, the 20 leaves of
  # the pocket climbed six levels in six passes and stood 56 ps late at the
  # end, against 23 to 34 ps before. Judged by the worst alone, no single
  # leaf could move, since 20 leaves stood within a few ps of it.
  set south_pins {}
  dict for {leaf pins} [south_leaves $block $south_top] {
    lappend south_pins {*}$pins
  }
  lassign [south_spread $hoist_clock $south_pins] spread total
  puts [format "post_cts: %d registers south of the spine, at most %.1f ps from the mean, %.0f ps beyond 10 ps in all" \
    [llength $south_pins] $spread $total]
  # Size up the buffers that drive the south leaves
  # In top-route-10 after the tree, each of two level-5 buffers in the
  # pocket drove 12 leaves at 33 fF with 59 ps of slew at slow, and the
  # leaves behind them took 88 ps. Each size is kept only where it brings
  # the registers nearer the mean, as for the moves below.
  set sizes {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set parents {}
  dict for {leaf_name pins} [south_leaves $block $south_top] {
    set driver [[[[$block findInst $leaf_name] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_tree_cell [$driver getInst]] && [[$driver getInst] getName] ni $parents} {
      lappend parents [[$driver getInst] getName]
    }
  }
  foreach parent_name $parents {
    set parent [$block findInst $parent_name]
    set index [lsearch -exact $sizes [[$parent getMaster] getName]]
    if {$index < 0} {
      continue
    }
    foreach size [lrange $sizes [expr {$index + 1}] end] {
      set old [$parent getMaster]
      $parent swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      lassign [south_spread $hoist_clock $south_pins] trial trial_total
      if {$trial_total <= 0.99 * $total && $trial <= $spread + 1.0} {
        puts [format "post_cts: %s sized to %s; south of the spine at most %.1f ps from the mean, %.0f ps beyond 10 ps in all" \
          $parent_name $size $trial $trial_total]
        set spread $trial
        set total $trial_total
      } else {
        $parent swapMaster $old
        estimate_parasitics -placement
        break
      }
    }
  }

  for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [clock_pin_arrivals $hoist_clock]
    # Find each late leaf's branch buffers and the nodes below them
    # Repair's wire buffers (wire*) on the way down count as wire, so a
    # node never moves above the repeater that drives its long wire.
    set moves [dict create]
    dict for {leaf_name pins} [south_leaves $block $south_top] {
      set own {}
      foreach pin $pins {
        if {[dict exists $arrivals $pin]} {
          lappend own [dict get $arrivals $pin]
        }
      }
      if {[llength $own] == 0 || [mean_of $own] <= $hoist_limit} {
        continue
      }
      # The leaf and the two nodes above it may each move up a level
      set child [$block findInst $leaf_name]
      set levels 0
      while {$levels < 3} {
        set input_net [[$child findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
          break
        }
        set loads 0
        foreach iterm [$input_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 1 && ![string match wire* [[$driver getInst] getName]]} {
          set excess [mean_of $own]
          set key [$child getName]
          if {![dict exists $moves $key] || [lindex [dict get $moves $key] 0] < $excess} {
            dict set moves $key [list $excess $key [[$driver getInst] getName] [llength $pins]]
          }
          incr levels
        }
        set child [$driver getInst]
      }
    }
    set hoisted 0
    foreach move [lsort -real -decreasing -index 0 [dict values $moves]] {
      lassign $move excess child_name branch_name count
      set child [$block findInst $child_name]
      set old [[$child findITerm A] getNet]
      if {[[$old getFirstOutput] getInst] ne [$block findInst $branch_name]} {
        continue
      }
      set feed [[[$block findInst $branch_name] findITerm A] getNet]
      [$child findITerm A] disconnect
      [$child findITerm A] connect $feed
      estimate_parasitics -placement
      lassign [south_spread $hoist_clock $south_pins] trial trial_total
      if {$trial_total <= 0.99 * $total && $trial <= $spread + 1.0} {
        incr hoisted
        puts [format "post_cts: %s (%d registers, %.1f ps late) from %s to %s; south of the spine at most %.1f ps from the mean, %.0f ps beyond 10 ps in all" \
          $child_name $count $excess $branch_name [$feed getName] $trial $trial_total]
        set spread $trial
        set total $trial_total
      } else {
        [$child findITerm A] disconnect
        [$child findITerm A] connect $old
        estimate_parasitics -placement
      }
    }
    puts [format "post_cts: pass %d hoisted %d leaves of %s registers south of the spine, at most %.1f ps from the mean, %.0f ps beyond 10 ps in all" \
      $pass $hoisted $hoist_clock $spread $total]
    if {$hoisted == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Move the clock ports' first buffers beside their pins
set ::port_cell_clocks 1
source $::env(FLOW_SCRIPTS)/port_cells.tcl
set ::port_cell_clocks 0
detailed_placement
# sta::network_changed dropped the clocks here: the repair below found none
# and the stage wrote an SDC without one. Reading the constraints again after
# it is refused, since their port budgets hold reference pins.
set_propagated_clock [all_clocks]
sta::delays_invalid
estimate_parasitics -placement
check_clocks_defined "after the clock port buffers"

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
