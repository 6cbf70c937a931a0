# Timing of a level as its views model it

# Read the level as handed over
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)

# Apply the conditions of a view used as a cell
# The constraints of the mode are read as the view writer reads them,
# without driving cells. A user derates the view's arcs and gives the clocks
# their uncertainty and source latency, so all three are taken out here.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEW_SDC_MODE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] {
    set_clock_uncertainty 0 -from $clock -to $other
  }
}

# Read the transitions to time at
# Outputs and clock-tree arcs depend on the clock pins' transition alone,
# input checks on the pair.
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set latency_slews $::env(VIEW_LATENCY_SLEWS)
set check_settings $::env(VIEW_CHECK_SETTINGS)
set data_ports [all_inputs -no_clocks]

set out [open $::env(VIEW_MEASURED) w]
puts $out "units [sta::time_ui_sta 1] [sta::capacitance_ui_sta 1]"

# List the ports and the clocks' source ports
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction]"
}
set clock_port {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "view_timing: clock [get_name $clock] has [llength $sources] source pins"
  }
  dict set clock_port [get_name $clock] [get_full_name [lindex $sources 0]]
  puts $out "clock [get_name $clock] [get_full_name [lindex $sources 0]]"
}
set clock_ports [get_ports [lsort -unique [dict values $clock_port]]]

# Measure each input's setup and hold requirement at every clock edge
# The requirement at one register is the data delay from the port against
# the capture clock's delay from its pin, with the register's own check.
# Each input is asked for alone, which the view writer does not do.
foreach {clock_slew data_slew} $check_settings {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew $data_ports
  foreach port $data_ports {
    set name [get_full_name $port]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      foreach edge {rise fall} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end target_clk] eq "NULL"} {
            puts $out "through $name $edge [get_full_name [get_property $end endpoint]]"
            continue
          }
          set points [get_property $end points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set key "[dict get $clock_port [get_name [$end target_clk]]] $clock_edge"
          if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value [get_full_name [get_property $end endpoint]]]
          }
        }
        dict for {key found} $worst {
          puts $out "$check $name $edge $key $clock_slew $data_slew [format %.4f [lindex $found 0]] [lindex $found 1]"
        }
      }
    }
  }
  flush $out
  puts "view_timing: input checks at clock $clock_slew ps, data $data_slew ps"
}

# Measure each clock's insertion delay to the registers and macros it clocks
# A view gives the shortest and the longest as its clock-tree arcs. Each
# arrival is taken from its clock edge, so that both edges start at 0. The
# clock pins of the blocks in VIEW_BLOCKS are listed one by one, since the
# tree inside a block adds its own insertion delay.
set blocks [expr {[info exists ::env(VIEW_BLOCKS)] ? $::env(VIEW_BLOCKS) : ""}]
foreach clock_slew $latency_slews {
  set_input_transition $clock_slew $clock_ports
  set latency {}
  set sinks 0
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    if {[llength $clocks] != 1} {
      error "view_timing: [get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set related [dict get $clock_port [get_name $clock]]
    incr sinks
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $edge]]
      foreach side {min max} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {$arrival eq ""} {
          error "view_timing: no $side $edge clock arrival at [get_full_name $pin]"
        }
        set value [expr {$arrival - $edge_time}]
        # A block's own tree is looked up at the transition at its pin
        if {$ref in $blocks} {
          set slew [get_property $pin slew_${side}_$edge]
          puts $out "block $related $side $edge $clock_slew [format %.4f $value] [get_full_name $pin] $ref [get_property $pin lib_pin_name] [format %.4f $slew]"
          continue
        }
        set key "$related $side $edge"
        if {![dict exists $latency $key]
            || ($side eq "min" && $value < [lindex [dict get $latency $key] 0])
            || ($side eq "max" && $value > [lindex [dict get $latency $key] 0])} {
          dict set latency $key [list $value [get_full_name $pin]]
        }
      }
    }
  }
  if {!$sinks} {
    error "view_timing: no register clock pin has a clock"
  }
  dict for {key found} $latency {
    puts $out "latency $key $clock_slew [format %.4f [lindex $found 0]] [lindex $found 1]"
  }
  flush $out
}

# Read the load points, one list an output
set file [open $::env(VIEW_LOADS)]
set loads {}
foreach line [split [read $file] "\n"] {
  if {[llength $line]} {
    dict set loads [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set points 0
dict for {name values} $loads {
  set points [expr {max($points, [llength $values])}]
}

# Measure each output's clock-to-output at every load point
# The reduced parasitics of a net keep the load that they were made with,
# so the SPEF is read again after the loads change.
set side $::env(VIEW_PATH)
for {set index 0} {$index < $points} {incr index} {
  dict for {name values} $loads {
    set_load [lindex $values [expr {min($index, [llength $values] - 1)}]] [get_ports $name]
  }
  read_spef $::env(VIEW_SPEF)
  puts "view_timing: load point [expr {$index + 1}] of $points"
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set load -
      if {[dict exists $loads $name]} {
        set values [dict get $loads $name]
        set load [lindex $values [expr {min($index, [llength $values] - 1)}]]
      }
      foreach clock [all_clocks] {
        foreach clock_edge {rise fall} {
          set launch [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $clock_edge]]
          foreach edge {rise fall} {
            set ends [find_timing_paths -path_delay $side -${clock_edge}_from $clock -${edge}_to $port]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set start [get_property $end startpoint]
            puts $out "output $name $edge [dict get $clock_port [get_name $clock]] $clock_edge $clock_slew $index $load [format %.4f [expr {$arrival - $launch}]] [get_name [get_property $end startpoint_clock]] [get_full_name $start]"
          }
        }
      }
      # The port's transition at the load, the worst of the side's paths
      if {$load ne "-"} {
        foreach edge {rise fall} {
          set slew [get_property $port slew_${side}_$edge]
          if {$slew eq ""} {
            error "view_timing: no $side $edge transition at $name"
          }
          puts $out "transition $name $edge $clock_slew $index $load [format %.4f $slew]"
        }
      }
    }
  }
  flush $out
}
puts $out "end"
close $out
puts "view_timing: $::env(VIEW_MEASURED)"
