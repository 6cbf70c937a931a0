# Timing views and abstract of a level

# One session writes one corner, since with several corners loaded every
# view gets the slow clock-to-output. VIEW_CORNER names the corner,
# VIEW_MODE the mode (func or shift) and VIEW_SOURCE the stage (the routed
# 6_final unless an earlier one is asked for, whose views are estimates).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the parasitics
# The SPEF is read again after every change of the output loads, since a
# net's reduced parasitics keep the load that they were made with. The
# budgets count from the built tree's mean arrival, so this comes before
# the constraints.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
proc read_parasitics {spef} {
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $spef
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]

# Read the constraints of the mode without driving cells
# write_timing_model counts a clock port's driving cell into every arc. The
# constraints set their own variable mode in this scope, so the view's mode
# is kept under another name.
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$view_mode ni {func shift}} {
  error "write_views: unknown view mode $view_mode"
}
set ::env(SIGNOFF_MODE) [dict get {func views shift shift_views} $view_mode]
read_sdc $::env(CGH_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the timing model at ideal edges, without source latency
# It gives the pins, the arcs and the load points. Every value in its
# tables is replaced below by the level's own timing over the transitions
# that the view allows.
set_clock_latency -source 0 [all_clocks]
set view_dir $::env(VIEW_DIR)
set name [expr {$view_mode eq "func" ? "$::env(DESIGN_NAME)_$corner" : "$::env(DESIGN_NAME)_${view_mode}_$corner"}]
set lib $view_dir/$name.lib
write_timing_model -library_name $name $lib

# Time everything below without derates
# write_timing_model leaves them out of its tables (the same tables came out
# with 0.95 and 1.05, with 0.8 and 1.3 and with none), and the chip derates
# the view's arcs as those of its own cells.
unset_timing_derate

# Start the measurement file with the transition grids
# Each grid has a point at both bounds of the range that the specification
# allows at the pins, and the largest point becomes the pins' limit.
set clock_slews $::env(VIEW_CLOCK_TRANSITIONS)
set data_slews $::env(VIEW_DATA_TRANSITIONS)
set clock_ports {}
set measured [open $lib.measured w]
puts $measured "grid clock $clock_slews"
puts $measured "grid data $data_slews"
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "write_views: clock [get_name $clock] has [llength $sources] source pins"
  }
  lappend clock_ports [get_full_name [lindex $sources 0]]
  puts $measured "clock_port [get_name $clock] [get_full_name [lindex $sources 0]]"
}
set clock_ports [get_ports [lsort -unique $clock_ports]]
set data_ports [all_inputs -no_clocks]

# Measure the clock-tree arcs at each clock transition
# write_timing_model stops at a block's clock pin and leaves out the tree
# inside it, so the top's views gave core_clk 398.5 to 440.6 ps at slow
# where the registers inside the partitions sit at 658.4 to 798.5 ps
# (runs/handoff.rst). The timer's clock latency report adds each block's
# own clock-tree arcs.
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  report_clock_latency -include_internal_latency -digits 5 > $lib.latency_$clock_slew
  puts $measured "latency $clock_slew $lib.latency_$clock_slew"
}

# Measure clock-to-output at each load point and clock transition
# write_timing_model takes an output's load slope from its driving cell
# alone, without the wire behind it, which left top-route-15's views off by
# up to 223 ps (runs/handoff.rst). The slow and typical views take the late
# path and the port's transition, the fast view the early path. The fast
# view keeps the driving cell's own transitions, the faster and so the
# hold-safe side: measured with the table's load lumped at the pin,
# scan_out[7] read 243.6 ps into the top's hold buffer, and the top's hold
# there came out 42.2 ps at FF where flat timing gives -0.2 ps.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set loads {}
set points 0
foreach line [split [exec python3 $::env(PROJECT_DIR)/flow/scripts/view_tables.py loads $lib] "\n"] {
  if {[llength $line]} {
    dict set loads [lindex $line 0] [lrange $line 1 end]
    set points [expr {max($points, [llength $line] - 1)}]
  }
}
for {set index 0} {$index < $points} {incr index} {
  dict for {port_name values} $loads {
    set_load [lindex $values [expr {min($index, [llength $values] - 1)}]] [get_ports $port_name]
  }
  read_parasitics $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    dict for {port_name values} $loads {
      if {$index >= [llength $values]} continue
      set port [get_ports $port_name]
      foreach clock [all_clocks] {
        set related [get_full_name [lindex [get_property $clock sources] 0]]
        foreach clock_edge {rise fall} {
          set launch [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $clock_edge]]
          foreach edge {rise fall} {
            set ends [find_timing_paths -path_delay $side -${clock_edge}_from $clock -${edge}_to $port]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            if {[get_name [get_property $end startpoint_clock]] ne [get_name $clock]
                || [llength [get_ports -quiet [get_full_name $start]]]} {
              error "write_views: the $side path to $port_name starts at [get_full_name $start], not at a register of [get_name $clock]"
            }
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set slew -
            if {$side eq "max"} {
              set slew [get_property $port slew_${side}_$edge]
              if {$slew eq ""} {
                error "write_views: no $side $edge transition at $port_name"
              }
            }
            puts $measured "output $port_name $edge $related $clock_edge $clock_slew [lindex $values $index] [expr {$arrival - $launch}] $slew"
          }
        }
      }
    }
  }
  puts "write_views: outputs timed at load point [expr {$index + 1}] of $points"
}

# Measure every input check at each pair of transitions
# A check is the data delay from the pin less the capture clock's delay
# from its pin, plus the register's own check, the worst over the clock's
# registers, as write_timing_model has it. One path group for each input
# finds every input's paths in one search. Asked input by input with -from,
# the same 580 values of the partition took 38 s a grid point instead of
# 2.7 s.
set group 0
foreach port $data_ports {
  group_path -name view_input_$group -from $port
  incr group
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -${edge}_from $data_ports -group_path_count 1000000 -endpoint_path_count 1] {
          set port_name [get_full_name [get_property $end startpoint]]
          if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
            error "write_views: $port_name reaches [get_full_name [get_property $end endpoint]] without a register"
          }
          set points [get_property $end points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set related [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
          set key "$port_name $edge $related $clock_edge"
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        dict for {key value} $worst {
          puts $measured "check $check $key $clock_slew $data_slew $value"
        }
      }
    }
  }
  puts "write_views: input checks timed at clock transition $clock_slew ps"
}
close $measured

# Put the measurements into the view's tables
exec python3 $::env(PROJECT_DIR)/flow/scripts/view_tables.py apply $lib $lib.measured >@ stdout
file delete $lib.measured {*}[glob $lib.latency_*]
puts "write_views: $lib from $stage"

# Make the supplies' straps on the bump layer their pins
# pdngen gives the top's supplies pins only where the straps meet the die
# edge, and the chip's bumps land anywhere along the M9 straps. The change
# stays in this session.
if {$corner eq "slow" && $view_mode eq "func" && [info exists ::env(VIEW_SUPPLY_LAYER)]} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          incr straps
        }
      }
    }
    if {$straps == 0} {
      error "write_views: no $name strap on $::env(VIEW_SUPPLY_LAYER)"
    }
    puts "write_views: $name pins on $straps $::env(VIEW_SUPPLY_LAYER) straps"
  }
}

# Write the abstract once, with the slow view
# The south row of the top holds mirrored copies, and write_abstract_lef
# states no symmetry, so the abstract gets X and Y.
if {$corner eq "slow" && $view_mode eq "func"} {
  set lef $view_dir/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "write_views: $lef from $stage"
}
