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
