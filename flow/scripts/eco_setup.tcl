# Setup ECO on the routed database

# The hold ECO's delay buffers and the routed wires can leave a few
# functional paths a few ps short of setup at the slow corner. Their cells
# move to the SLVT cell of the same size, which has the same footprint and
# pins and needs no new routing. ECO_STEP find swaps cells of the worst
# paths in memory, times again, and lists the swaps once every path keeps
# the margin. ECO_STEP apply swaps them in a session of its own, since
# extract_parasitics drops the router's patches from the database that it
# annotates.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RESULTS_DIR)/6_1_fill
set list_file $::env(RESULTS_DIR)/6_0_eco_setup.txt
read_db $stage.odb
set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)

# Swap an instance to its SLVT twin
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "eco_setup: no SLVT twin of $name"
  }
  $inst swapMaster $twin
  return 1
}

# Swap the data path cells of paths short of the margin, round by round
if {$::env(ECO_STEP) eq "find"} {
  # Read the parasitics ahead of the constraints
  # The port budgets count from the register nearest the tree's mean
  # arrival, which is chosen while the SDC is read. Read before the SPEF,
  # the choice was made on arrivals without wires, and on the release
  # database it fell on a register 14.6 ps earlier than sign-off's, so every
  # core_clk input path looked that much better than in sign-off.
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_setup.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_setup.spef
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source $::env(CGH_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  set swapped {}
  for {set round 1} {$round <= 8} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $path_ends]} {
      break
    }
    set count 0
    foreach path_end $path_ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        # Registers, clock buffers and the hold buffers of the flow and the ECO stay
        if {[$master isSequential] || [regexp {(^|/)(clkbuf|delaybuf|clkload|eco_hold|hold)[^/]*$} [$inst getName]]} {
          continue
        }
        if {[to_slvt $inst]} {
          lappend swapped [$inst getName]
          incr count
        }
      }
    }
    puts "eco_setup: round $round, [llength $path_ends] paths short of $margin ps, $count cells swapped"
    if {$count == 0} {
      break
    }
  }
  puts "eco_setup: [llength $swapped] cells swapped"
  report_worst_slack -max
  report_worst_slack -min
  set channel [open $list_file w]
  foreach name $swapped {
    puts $channel $name
  }
  close $channel
  exit 0
}

# Swap the listed cells
set channel [open $list_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
set count 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_setup: no instance $name"
  }
  incr count [to_slvt $inst]
}
puts "eco_setup: $count cells swapped to SLVT"
write_db $stage.odb
