# Partition views for the top

# One session writes one corner, since with several corners loaded every
# view gets the slow clock-to-output. VIEW_CORNER names the corner and
# VIEW_SOURCE the stage (the routed 6_final unless an earlier one is asked
# for, whose views are estimates).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEW_CORNER)
set stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the parasitics first, so that the port budgets count from the
# built tree's mean arrival
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]

# Read the constraints without driving cells
# write_timing_model counts a clock port's driving cell into every arc.
set ::env(SIGNOFF_MODE) views
read_sdc $::env(CGH_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the timing view, without source latency
set_clock_latency -source 0 [all_clocks]
set view_dir $::env(VIEW_DIR)
set lib $view_dir/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib

# Give the clock-tree arcs the insertion delay to every register
# write_timing_model stops at a block's clock pin and leaves out the tree
# inside it, so the top's views gave core_clk 398.5 to 440.6 ps at slow
# where the registers inside the partitions sit at 658.4 to 798.5 ps
# (runs/handoff.rst). The timer's clock latency report adds each block's
# own clock-tree arcs; its figures replace the model's. The derates are
# taken out for it, as the model's tables are without them (246.9 ps
# against the model's 259.9 ps on the partition otherwise); nothing below
# times with them.
set file [open $lib.clocks w]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "write_views: clock [get_name $clock] has [llength $sources] source pins"
  }
  puts $file "[get_name $clock] [get_full_name [lindex $sources 0]]"
}
close $file
unset_timing_derate
report_clock_latency -include_internal_latency -digits 5 > $lib.latency
exec python3 $::env(PROJECT_DIR)/flow/scripts/view_clock_tree.py $lib $lib.clocks $lib.latency >@ stdout
file delete $lib.clocks $lib.latency

# Give the fast view the early path's output delays
# A view holds one delay an arc, taken from the late path, and the chip
# derates it for hold as one of its own cells. Inside the partition the
# early path to an output is shorter (xchg_out_data[0] at FF: 246.0 ps
# against 254.9 ps), so the top passed hold at 9 ps where flat timing missed
# by 0.7 ps, and at the top s_axi_awready's early path starts at another
# register and is 198.7 ps shorter (runs/handoff.rst). The fast view serves
# hold, so each arc's table is lowered by its late path less its early path.
# The lowered table keeps the model's own error (up to 15.9 ps high on the
# partition), which VIEW_MEASURED_OUTPUTS below avoids.
# write_timing_model leaves the derates out of its tables (the same tables
# came out with 0.95 and 1.05, with 0.8 and 1.3 and with none), so the paths
# are timed without derates too.
if {$corner eq "fast" && [info exists ::env(VIEW_EARLY_OUTPUTS)]} {
  unset_timing_derate
  set file [open $lib.early w]
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      set related [get_full_name [lindex [get_property $clock sources] 0]]
      foreach clock_edge {rise fall} {
        foreach edge {rise fall} {
          set arrival {}
          foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -${clock_edge}_from $clock -${edge}_to $port]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            if {[get_name [get_property $end startpoint_clock]] ne [get_name $clock]
                || [llength [get_ports -quiet [get_full_name $start]]]} {
              error "write_views: the $side path to [get_full_name $port] starts at [get_full_name $start], not at a register of [get_name $clock]"
            }
            lappend arrival [get_property [lindex [get_property $end points] end] arrival]
          }
          if {[llength $arrival] == 1} {
            error "write_views: [get_full_name $port] ($edge) has only one path type from [get_name $clock] ($clock_edge)"
          }
          if {[llength $arrival] == 2} {
            puts $file "[get_full_name $port] $edge $related $clock_edge [expr {[lindex $arrival 0] - [lindex $arrival 1]}]"
          }
        }
      }
    }
  }
  close $file
  exec python3 $::env(PROJECT_DIR)/flow/scripts/view_early_outputs.py $lib $lib.early >@ stdout
  file delete $lib.early
}

# Put the level's own clock-to-output into the output tables
# write_timing_model takes an output's load slope from its driving cell
# alone, without the wire behind it, and times the rest with the reduced
# parasitics that the constraints' 10 fF load left behind. The tables of
# top-route-15's views were off by up to 223 ps (s_axi_rdata[4] at 737 fF,
# slow) and 32 ps at the first load point (runs/handoff.rst). Each output is
# therefore timed at every load point of its tables, the late path in the
# slow and typical views and the early path in the fast one, without
# derates, as write_timing_model leaves them out. The SPEF is read again at
# each point, since a net's reduced parasitics keep the load that they were
# made with.
# The transition tables get the port's transition at the same points.
# write_timing_model gives the driving cell's own, without the wire to the
# pin, which was low at every point of every late view: by 1.1 ps at
# 1.44 fF and up to 846 ps (scan_out[7] at 92.16 fF, slow) on the
# partition, and up to 4.7 ns (s_axi_rdata[6] at 737.28 fF) on the top
# (runs/handoff.rst). The top then timed its loads of the partitions'
# outputs with edges that were too fast. The fast view, which serves hold,
# keeps the driving cell's own transitions, the faster: measured with the
# table's load lumped at the pin, scan_out[7] read 243.6 ps into the top's
# hold buffer, and the top's hold there came out 42.2 ps at FF where flat
# timing of the same databases gives -0.2 ps (18.1 ps with the cell's own;
# runs/handoff.rst).
if {[info exists ::env(VIEW_MEASURED_OUTPUTS)]} {
  if {[info exists ::env(VIEW_EARLY_OUTPUTS)]} {
    error "write_views: VIEW_MEASURED_OUTPUTS already gives the fast view the early path"
  }
  if {![file exists $::env(RESULTS_DIR)/$stage.spef]} {
    error "write_views: measured output tables need $::env(RESULTS_DIR)/$stage.spef"
  }
  unset_timing_derate
  set side [expr {$corner eq "fast" ? "min" : "max"}]
  set loads {}
  set points 0
  foreach line [split [exec python3 $::env(PROJECT_DIR)/flow/scripts/view_output_tables.py loads $lib] "\n"] {
    if {[llength $line]} {
      dict set loads [lindex $line 0] [lrange $line 1 end]
      set points [expr {max($points, [llength $line] - 1)}]
    }
  }
  set file [open $lib.measured w]
  for {set index 0} {$index < $points} {incr index} {
    dict for {name values} $loads {
      set_load [lindex $values [expr {min($index, [llength $values] - 1)}]] [get_ports $name]
    }
    read_spef $::env(RESULTS_DIR)/$stage.spef
    dict for {name values} $loads {
      if {$index >= [llength $values]} continue
      set port [get_ports $name]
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
              error "write_views: the $side path to $name starts at [get_full_name $start], not at a register of [get_name $clock]"
            }
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            set slew -
            if {$side eq "max"} {
              set slew [get_property $port slew_${side}_$edge]
              if {$slew eq ""} {
                error "write_views: no $side $edge transition at $name"
              }
            }
            puts $file "$name $edge $related $clock_edge [lindex $values $index] [expr {$arrival - $launch}] $slew"
          }
        }
      }
    }
    puts "write_views: outputs timed at load point [expr {$index + 1}] of $points"
  }
  close $file
  exec python3 $::env(PROJECT_DIR)/flow/scripts/view_output_tables.py apply $lib $lib.measured >@ stdout
  file delete $lib.measured
}

# Give every input the cells' slew limit
# The view's input checks are scalar, so the top would not see a slow edge
# at a pin, and the input's register beside the pin holds it to the
# library's limit. Without a limit the top's repair left up to 830 ps at
# the partitions' pins (top-route-3).
# The ASAP7 libraries give every pin 320 ps at every corner, and the view is
# in ps too.
set limit 320
set file [open $lib]
set text [read $file]
close $file
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $limit;" text]
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "write_views: $lib from $stage, $inputs inputs limited to $limit"

# Make the supplies' straps on the bump layer their pins
# pdngen gives the top's supplies pins only where the straps meet the die
# edge, and the chip's bumps land anywhere along the M9 straps. The change
# stays in this session.
if {$corner eq "slow" && [info exists ::env(VIEW_SUPPLY_LAYER)]} {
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
if {$corner eq "slow"} {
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
