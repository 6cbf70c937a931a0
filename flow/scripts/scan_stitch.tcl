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

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Cut the flops into strips from west to east, one a chain
# Each chain runs north along the west half of its strip and comes back
# south along the east half, so it starts and ends at the pin edge.
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend orders [concat $north $south]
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
# At the top the RTL already joins the partitions' chains in slot order,
# so the top's own segment goes between scan_in and slot 0.
set first_slot [$block findInst u_part0]
# SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach order $orders {
  set net [port_net $block "scan_in\[$chain\]"]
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
  if {$first_slot ne "NULL"} {
    set iterm [$first_slot findITerm "scan_in\[$chain\]"]
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [free_output $block "scan_out\[$chain\]"]
    $bterm connect $net
  }
  incr chain
}
close $report
puts "scan_stitch: $count flops in $chains chains of [expr {$count / $chains}] or more"
