# Scan chains of a level

# Writes the netlist of the database in NETLIST_ODB, then each chain's flop
# count and inversions to SCAN_REPORT. A chain is followed from scan_in
# through buffers and inverters, and at the top through the partitions'
# scan pins.
source [file join [file dirname [info script]] netlist.tcl]

# Find the next chain stop after a net
# Returns {kind object inversions}: kind is flop, block or port.
proc next_stop {net chain} {
  set stops {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq "scan_out\[$chain\]"} {
        lappend stops [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        lappend stops [list block $inst $inversions]
      } elseif {[regexp {^(BUF|HB[0-9]|CKBUF)} $master]} {
        set out [[$inst findITerm Y] getNet]
        lappend pending [list $out $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        lappend pending [list $out [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $stops] != 1} {
    error "chains: chain $chain has [llength $stops] next stops after net [$net getName]"
  }
  return [lindex $stops 0]
}

# Follow every chain
set chain_count $::env(SCAN_CHAINS)
set seen [dict create]
set report [open $::env(SCAN_REPORT) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set blocks {}
  while {1} {
    lassign [next_stop $net $chain] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen [$object getName]]} {
        error "chains: flop [$object getName] is on two chains"
      }
      dict set seen [$object getName] $chain
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      lappend blocks [$object getName]
      set net [[$object findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  puts $report "$chain $flops $inversions $blocks"
  puts "chains: chain $chain has $flops flops, $inversions inversions, [llength $blocks] partitions"
}
close $report

# Check that every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [dict size $seen]} {
  error "chains: [dict size $seen] of $scan_flops scan flops are on the chains"
}
puts "chains: all $scan_flops scan flops are on the $chain_count chains"
