# Scan flop swap

# scan_replace fails on ASAP7, and no DFFHQN master shares its terminals
# with its SDFH twin, so each flop is rebuilt under its own name.
global scan_excluded
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

# Collect the flops, leaving the synchronisers plain
set excluded_patterns [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set flops {}
set scan_excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master]} {
    continue
  }
  set keep_plain 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern [$inst getName]]} {
      set keep_plain 1
    }
  }
  if {$keep_plain} {
    lappend scan_excluded [$inst getName]
  } else {
    lappend flops $inst
  }
}

# Rebuild each flop as its scan twin
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}
puts "scan_swap: [llength $flops] flops swapped to SDFH, [llength $scan_excluded] kept plain"
