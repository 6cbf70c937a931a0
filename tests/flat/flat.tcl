# Flat timing across the hierarchy

# Read the cells, the macros and the partition's views of one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the partition as its netlist
read_verilog $::env(FLAT_PARTITION_V)
read_verilog $::env(FLAT_TOP_V)
link_design cgh_top

# Annotate every level's wires
read_spef $::env(FLAT_TOP_SPEF)
set slots 0
foreach inst [get_cells -filter "ref_name == cgh_partition" *] {
  read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)
  incr slots
}
if {$slots != 8} {
  error "flat: $slots partitions in the top, not 8"
}

# Constrain as the top after its tree
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report the worst paths and the slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).hold
set unannotated [report_parasitic_annotation]
puts "flat: setup [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps, hold tns [format %.1f [total_negative_slack -min]] ps"
