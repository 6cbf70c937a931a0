# Macro clocks off the tree

# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives apart from the registers and costs hold buffers. Their clock pins
# are taken off here and hung on the register tree after it is built.
global sram_clock_pins
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sram_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [llength $sram_clock_pins] macro clock pins taken off the tree"

# Estimate clock wires as M5
# The platform's clock estimate of 51 ohm/um is the thinnest layer's, and
# the tree is routed from M4 up.
set_wire_rc -clock -layer M5

# Put each synchroniser's first stage beside its second
# The placer pulls a reset synchroniser's first stage toward its pin, and
# the tree then reached one first stage 77 um from its buffer, with 70 ps
# of slew at its clock pin against 60. Beside the second stage it shares
# that stage's leaf.
if {[info exists ::env(SYNC_FIRST_STAGES)]} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    set wanted 0
    foreach pattern $::env(SYNC_FIRST_STAGES) {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set next ""
    set nets [list [[$inst findITerm QN] getNet]]
    while {$next eq "" && [llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match DFF* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          set next $load
        } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "pre_cts: no second stage after $name"
    }
    lassign [$next getLocation] x y
    $inst setLocation $x [expr {$y + [[$next getMaster] getHeight]}]
    incr moved
    puts "pre_cts: $name moved beside [$next getName]"
  }
  detailed_placement
  puts "pre_cts: $moved synchroniser first stages moved"
}
